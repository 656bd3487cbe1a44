s/ ordered [0-9]* ordered_per_kcycle [0-9]* / ordered 2967 ordered_per_kcycle 989 /
