s/ ordered [0-9]* ordered_per_kcycle [0-9]* / ordered 3000 ordered_per_kcycle 1000 /
