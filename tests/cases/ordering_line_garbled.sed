s/ ordered_per_kcycle .*$/ ordered_per_kc/
