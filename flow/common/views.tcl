# one corner a session: with both loaded, the fast view takes the slow corner's clock-to-output
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(PRE_FINAL_REPORT_TCL)] && $::env(PRE_FINAL_REPORT_TCL) ne ""} {
    source $::env(PRE_FINAL_REPORT_TCL)
}
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
set ::views_without_driver 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# the parent's tree drives the clock pin, so the model starts at it
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_DIR)
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
