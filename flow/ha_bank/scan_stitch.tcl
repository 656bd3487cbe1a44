source $::env(BANK_ROOT)/scripts/scan_stitch.tcl
scan_stitch_chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
