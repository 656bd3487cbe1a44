s/ no_line [0-9]* / no_line 5 /
