# ECO stage on a routed database: timing repair against extracted parasitics, then
# incremental global and detailed routing of the nets whose cells changed or moved.
# Reads ECO_IN_ODB (the flow's 6_final.odb) and writes 6_1_fill.odb into this
# variant's results, from which the flow's final report and GDS stages run unchanged.
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN are in ps.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_IN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PRE_FINAL_REPORT_TCL)] && $::env(PRE_FINAL_REPORT_TCL) ne ""} {
    # the top gives M8 and M9 their resistance there
    source $::env(PRE_FINAL_REPORT_TCL)
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set threads $::env(NUM_CORES)
set_thread_count $threads

proc eco_extract {tag} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/eco_$tag.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_report {tag} {
    puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps" $tag \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    report_tns -digits 1
}

# cells before the repair: master and place of each
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

eco_extract before
eco_report before
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1

remove_fillers
global_route -start_incremental
# rebuffering and buffer removal need whole global routes, which a reloaded routed database
# lacks (RSZ-0074), so setup is repaired by sizing and pin swaps
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -verbose
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
detailed_placement
check_placement -verbose

# cells new, resized or moved
set changed_insts 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![info exists before($name)] || $before($name) ne $now} {
        incr changed_insts
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Detailed routing starts again from the guides with every signal wire removed. With only the
# touched nets' wires removed, its first pass read 753,388 violations on the bank.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "eco: $changed_insts cells new, resized or moved; wires of $destroyed nets removed"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
set drc [drt::detailed_route_num_drvs]
puts "eco: detailed routing left $drc violations"
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.log

if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
    filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

# extraction drops the router's patches, so the database is written ahead of it
write_db $::env(RESULTS_DIR)/6_1_fill.odb

eco_extract after
eco_report after
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

if {$drc > 0} {
    puts "eco: written with $drc routing violations"
}
