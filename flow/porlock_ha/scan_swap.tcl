source $::env(ROOT)/scripts/scan_stitch.tcl
scan_replace_flops scan_en
