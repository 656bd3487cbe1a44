/^ *ha_bank u_bank3 (/,/);/s/\.clk([^)]*)/.clk(1'b0)/
