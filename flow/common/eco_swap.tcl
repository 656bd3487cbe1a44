# ECO stage by threshold-voltage swaps only: each swap keeps the cell's outline and pins, so
# every wire of the routed database stays valid and nothing is routed again.
# Reads ECO_IN_ODB and ECO_IN_SPEF, writes 6_1_fill.odb into this variant's results.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_IN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(PRE_FINAL_REPORT_TCL)] && $::env(PRE_FINAL_REPORT_TCL) ne ""} {
    source $::env(PRE_FINAL_REPORT_TCL)
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_IN_SPEF)
}
# port budgets count from the tree's mean arrival, which the SDC measures as it is read
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set hold_margin [expr {$::env(ECO_HOLD_MARGIN) * 1e-12}]

# After swaps and path queries the worst-slack call read required times that the edits had
# invalidated (-1155.6 ps on the release top, where report_checks gave +8.1), so the required
# times are searched again first.
proc eco_report {tag} {
    sta::find_requireds
    puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps" $tag \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# the same cell in another threshold voltage, slower (R) or faster (SL), if there is one
proc vt_neighbour {master direction} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
        return "NULL"
    }
    set order {R L SL}
    set index [expr {[lsearch $order $vt] + ($direction eq "slower" ? -1 : 1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return "NULL"
    }
    set other [[ord::get_db] findMaster $stem[lindex $order $index]]
    if {$other eq "NULL" || [$other getWidth] != [$master getWidth]} {
        return "NULL"
    }
    return $other
}

proc worst_setup {inst} {
    set worst 1.0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc worst_hold {inst} {
    set worst 1.0
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# an endpoint's setup slack, a register pin's or an output port's
proc endpoint_slack {name} {
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports $name]
    }
    set path [find_timing_paths -to $endpoint -path_delay max]
    if {![llength $path]} {
        return 1.0
    }
    return [get_property [lindex $path 0] slack]
}

# the data cells of a path, from its start to its end
proc path_cells {path} {
    set insts {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        if {$inst ne "NULL" && ![regexp {^(DFF|SDF|DLL|ICG)} [[$inst getMaster] getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

eco_report before
set swaps 0

# setup: the cells of a failing path go one step faster, slowest first, until its endpoint meets
# the margin; a swap that takes a cell's hold below the hold margin is taken back
set setup_margin [expr {([info exists ::env(ECO_SWAP_SETUP_MARGIN)] ? $::env(ECO_SWAP_SETUP_MARGIN) : 0) * 1e-12}]
for {set round 0} {$round < 10} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 \
        -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    set candidates {}
    foreach path $paths {
        lappend candidates [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
    }
    set progress 0
    foreach candidate $candidates {
        lassign $candidate endpoint insts
        # slower cells first: R, then L
        set ordered {}
        foreach vt {R L} {
            foreach inst $insts {
                if {[string match *_$vt [[$inst getMaster] getName]]} { lappend ordered $inst }
            }
        }
        foreach inst $ordered {
            if {[endpoint_slack $endpoint] >= $setup_margin} {
                break
            }
            set from [$inst getMaster]
            set to [vt_neighbour $from faster]
            if {$to eq "NULL"} {
                continue
            }
            set hold_before [worst_hold $inst]
            $inst swapMaster $to
            set hold_after [worst_hold $inst]
            if {$hold_after < $hold_margin && $hold_after < $hold_before} {
                $inst swapMaster $from
                continue
            }
            incr swaps
            incr progress
            puts "eco: setup, [$inst getName] [$from getName] to [$to getName]"
        }
    }
    if {!$progress} {
        break
    }
}

# hold: the data path's cells go one step slower where their setup slack keeps the setup margin
for {set round 0} {$round < 20} {incr round} {
    set paths [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 \
        -endpoint_path_count 1]
    if {![llength $paths]} {
        break
    }
    # a swap rebuilds the timing graph under the path objects, so their cells are read first
    set candidates {}
    foreach path $paths {
        lappend candidates [path_cells $path]
    }
    set progress 0
    foreach insts $candidates {
        foreach inst $insts {
            set from [$inst getMaster]
            set to [vt_neighbour $from slower]
            if {$to eq "NULL"} {
                continue
            }
            $inst swapMaster $to
            if {[worst_setup $inst] < $setup_margin} {
                $inst swapMaster $from
                continue
            }
            incr swaps
            incr progress
            puts "eco: hold, [$inst getName] [$from getName] to [$to getName]"
            break
        }
    }
    if {!$progress} {
        break
    }
}

# slew: a driver over its limit goes one step faster
set drivers {}
foreach corner $::env(CORNERS) {
    tee -variable report -quiet [list report_check_types -max_slew -violators -corner $corner]
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name limit slew]} {
            lappend drivers $name
        }
    }
}
# a load pin over its limit stands for its net's driver, which a port cannot replace
set driver_pins {}
foreach name [lsort -unique $drivers] {
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    }
    if {[llength $pin] != 1} {
        puts "eco: slew at $name has no driver to swap"
        continue
    }
    lappend driver_pins [get_full_name $pin]
}
foreach name [lsort -unique $driver_pins] {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set from [$inst getMaster]
    set to [vt_neighbour $from faster]
    if {$to eq "NULL"} {
        puts "eco: slew at $name, [$from getName] has no faster twin"
        continue
    }
    # a faster driver takes hold slack from its loads' paths
    sta::find_requireds
    set hold_before [sta::worst_slack_cmd min]
    $inst swapMaster $to
    sta::find_requireds
    set hold_after [sta::worst_slack_cmd min]
    if {$hold_after < 0.0 && $hold_after < $hold_before} {
        $inst swapMaster $from
        puts "eco: slew at $name, [$from getName] kept: the faster twin leaves hold at [format %.1f [expr {$hold_after * 1e12}]] ps"
        continue
    }
    puts "eco: slew, [$inst getName] [$from getName] to [$to getName]"
    incr swaps
}

puts "eco: $swaps cells swapped in place"
eco_report after
report_check_types -max_slew -max_capacitance -violators -digits 1
write_db $::env(RESULTS_DIR)/6_1_fill.odb
