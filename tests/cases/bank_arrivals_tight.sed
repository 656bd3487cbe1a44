# xwake's budget cut to 100 ps and bank_rst's minimum raised to 350 ps, which the top's arrivals miss
$a\
set_input_delay {*}$outside -max 100 [get_ports xwake]\
set_input_delay {*}$outside -min 350 [get_ports bank_rst]
