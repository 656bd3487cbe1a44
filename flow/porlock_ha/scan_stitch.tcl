# chains 0 to 7 run inside the banks; the spine's own are 8 and 9
source $::env(ROOT)/scripts/scan_stitch.tcl
scan_stitch_chains {{scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}}
