source $::env(ROOT)/flow/porlock_ha/tree_edit.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# designed tree: gates to their taps and the spine to the banks
if {$::env(TOP_CLOCK_TREE) eq "designed"} {
    source $::env(ROOT)/flow/porlock_ha/tree_balance.tcl
}

# spine scan chains follow the clock leaves, so that neighbours on a chain share a leaf driver
if {$::env(TOP_CHAIN_BY_LEAF)} {
    source $::env(ROOT)/scripts/scan_stitch.tcl
    scan_stitch_chains {{scan_in[8] scan_out[8]} {scan_in[9] scan_out[9]}} 5.4 leaf
}

# Ring inputs come with no minimum delay, and the registers that take them sit under the lanes'
# clock gates, one gate and two levels of buffers below the mean arrival that the budget counts
# from. Their gates move up the tree until the registers see the clock before that mean, so that
# hold at the ring inputs is met by the skew and not by buffers.
if {$::env(TOP_RING_EARLY) >= 0} {
    set gates [dict create]
    foreach path_end [find_timing_paths -path_delay min -from [get_ports {ring_cw_in_* ring_ccw_in_*}] \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set pin [get_property $path_end endpoint]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
        set gate [tree::gate_of $inst]
        if {$gate eq "NULL"} continue
        set slack [get_property $path_end slack]
        if {![dict exists $gates $gate] || [dict get $gates $gate] > $slack} {
            dict set gates $gate $slack
        }
    }
    dict for {gate slack} $gates {
        lassign [tree::move_up $gate [expr {-$slack + $::env(TOP_RING_EARLY)}]] levels gained
        utl::info FLW 931 [format "tree: %s up %d levels, %.1f ps earlier (worst ring input hold %.1f ps)" \
            [$gate getName] $levels $gained $slack]
    }
}

# a gate driver that a moved gate left without loads goes
if {$::env(TOP_CLOCK_TREE) eq "designed"} {
    tree::drop_idle_drivers
    estimate_parasitics -placement
}

source $::env(ROOT)/flow/porlock_ha/tree_hold.tcl
source $::env(ROOT)/flow/common/post_cts.tcl
