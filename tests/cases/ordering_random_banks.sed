s/ random_banks 0$/ random_banks 1/
