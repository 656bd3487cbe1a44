# bank_entry.sv: the entries' live bits keep their power-up value through reset
/^ *live <= '0;$/d
