# the bank's SDC with bank_idle left without an output delay and a name that matches nothing
/^set_output_delay/s/\[all_outputs\]/[get_ports {xdout_valid xdout_dest* xdout_tag* xdout_kind* xdout_beat xdout_dir xdout_data* xcred_* cfg_error* scan_out*}]/
$a\
set_input_delay {*}$outside -max 350 [get_ports xreq_address*]
