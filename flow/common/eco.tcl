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

proc eco_setting {name {default 0}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set threads $::env(NUM_CORES)
set_thread_count $threads
set start [clock seconds]

proc eco_extract {tag} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/eco_$tag.spef
    write_spef $spef
    eco_parasitics $spef
}

proc eco_parasitics {spef} {
    # Without estimates the resizer times every net it changes with no wire at all (EST-0027),
    # and setup sizing read -58 ps as met. The extracted parasitics replace the estimates on
    # every other net.
    if {$::incremental} {
        estimate_parasitics -placement
    }
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
    # Port budgets count from the tree's mean arrival, which the SDC measures as it is read.
    # Read before the parasitics, the top's hold at stop_id[3] came out 3 ps better than sign-off's.
    if {$::incremental} {
        read_sdc $::env(FLOW_SDC)
        set_propagated_clock [all_clocks]
    }
}

# After swaps and path queries the worst-slack call read required times that the edits had
# invalidated (-1155.6 ps on the release top, where report_checks gave +8.1), so the required
# times are searched again first.
proc eco_report {tag} {
    sta::find_requireds
    puts [format "eco %s: worst setup %.1f ps, worst hold %.1f ps" $tag \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    report_tns -digits 1
}

proc eco_time {step} {
    puts [format "eco: %s after %.1f min" $step [expr {([clock seconds] - $::start) / 60.0}]]
}

# outline and pin shapes of a master, to tell a swap of threshold voltage from a resize
proc pin_shapes {master} {
    global shapes_of
    set name [$master getName]
    if {![info exists shapes_of($name)]} {
        set shapes [list [list [$master getWidth] [$master getHeight]]]
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend shapes [list [$mterm getName] [$box getTechLayer] [$box xMin] [$box yMin] \
                        [$box xMax] [$box yMax]]
                }
            }
        }
        set shapes_of($name) [lsort $shapes]
    }
    return $shapes_of($name)
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc routed_nets {block} {
    set nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
    return $nets
}

proc destroy_wire {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    odb::dbWire_destroy $wire
    return 1
}

# guides of the nets that keep their wires, set aside for a second route
proc keep_guides {net} {
    global kept_guides
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend kept_guides([$net getName]) [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm]]
    }
    $net clearGuides
}

# clock rules (CTS_NDR_*) of the nets that keep their wires, set aside while the router runs
proc keep_rule {net} {
    global kept_rules
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        set kept_rules([$net getName]) $rule
        $net setNonDefaultRule NULL
    }
}

proc restore_rule {net} {
    global kept_rules
    set name [$net getName]
    if {[info exists kept_rules($name)]} {
        $net setNonDefaultRule $kept_rules($name)
        unset kept_rules($name)
    }
}

proc restore_guides {net} {
    global kept_guides
    set name [$net getName]
    if {![info exists kept_guides($name)]} {
        return
    }
    set tech [[ord::get_db] getTech]
    foreach guide $kept_guides($name) {
        lassign $guide layer via_layer x1 y1 x2 y2 congested to_term
        set box [odb::Rect]
        $box init $x1 $y1 $x2 $y2
        set restored [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box $congested]
        $restored setIsConnectedToTerm $to_term
    }
    unset kept_guides($name)
}

# With ECO_INCREMENTAL at 1, only the nets whose pins changed or moved lose their wires, and the
# repair times the nets it changes by placement estimates, the rest by the input's SPEF.
set incremental [eco_setting ECO_INCREMENTAL]

# cells before the repair: master and place of each
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {$incremental} {
    array set pins_before {}
    foreach net [routed_nets $block] {
        set pins_before([$net getName]) [net_pins $net]
    }
}

# Fillers are removed and the incremental global route opened ahead of the estimates: in the
# other order nets were left pending estimation, and the repair stopped (EST-0104).
remove_fillers
global_route -start_incremental

# Extraction rewrites the wires it reads: a 30 by 40 um window of the routed top showed 33,805
# violations after it (shorts, minimum area, spacing) against 1 before. The incremental mode keeps
# most wires, so it reads the SPEF that came with the input database (ECO_IN_SPEF).
if {$incremental} {
    eco_parasitics $::env(ECO_IN_SPEF)
} else {
    eco_extract before
}
eco_report before
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
eco_time "parasitics"

# The stage runs outside the flow's steps, which each set the dont-use list themselves. Without it
# hold repair took the platform's HB delay cells, and on the top one HB4xp67 of 174 ps on a ring
# input fixed a hold miss and broke a setup path from the same input by 65 ps.
set_dont_use $::env(DONT_USE_CELLS)

# A register clocked from a leaf driver far away gets a buffer of its own beside it, fed from the
# net that feeds that leaf driver: on one clean build of the top the tree builder left
# u_lane_cw/beat_header[0] 135 um from its leaf driver, with 104.5 ps of clock slew at TT against
# sign-off's 60. Fed from the leaf net itself, the buffer cleared the slew but put the register
# 61.4 ps after the port registers' mean arrival at SS (sign-off's port skew allows 55.6); one
# driver earlier, placement estimates put it 14 ps before its old arrival, not 45 ps after.
# ECO_CLOCK_REACH is the reach in um, measured from the driver's centre to the register's.
if {[eco_setting ECO_CLOCK_REACH ""] ne ""} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
    set far {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set box [[$driver getInst] getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] dx0 dy0 dx1 dy1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
                continue
            }
            set box [$inst getBBox]
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            set distance [expr {abs(($x0 + $x1 - $dx0 - $dx1) / 2) + abs(($y0 + $y1 - $dy0 - $dy1) / 2)}]
            if {$distance > $reach} {
                lappend far [list [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]" \
                    [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {$distance / $dbu}]]
            }
        }
    }
    set count 0
    foreach entry $far {
        lassign $entry net pin x y distance
        incr count
        puts [format "eco: clock reach, %s %.1f um from its driver on %s" $pin $distance $net]
        insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net [get_nets $net] -load_pins [get_pins $pin] \
            -location [list $x $y] -buffer_name eco_clk_$count -net_name eco_clk_${count}_net
        # the buffer's output net is a clock net too; insert_buffer may add a number to the names
        set buffer [[ord::get_db_block] findInst eco_clk_$count]
        if {$buffer eq "NULL"} {
            set buffer [lindex [lsearch -all -inline -glob [lmap i [[ord::get_db_block] getInsts] { $i getName }] eco_clk_${count}*] 0]
            set buffer [[ord::get_db_block] findInst $buffer]
        }
        [[$buffer findITerm Y] getNet] setSigType CLOCK
        # insert_buffer with one load pin buffers that pin's own net: move the input one driver up
        set leaf_driver [[[ord::get_db_block] findNet $net] getFirstOutput]
        set feed [[[$leaf_driver getInst] findITerm A] getNet]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $feed
        puts [format "eco: clock reach, %s fed from %s" [$buffer getName] [$feed getName]]
    }
    puts "eco: $count registers out of their clock driver's reach"
}

# slew and load, in percent of the limits
if {[eco_setting ECO_SLEW_MARGIN ""] ne ""} {
    log_cmd repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
}

# a functional patch, from the script that ECO_PATCH_TCL names
if {[eco_setting ECO_PATCH_TCL ""] ne ""} {
    source $::env(ECO_PATCH_TCL)
}

# Rebuffering and buffer removal need whole global routes, which a reloaded routed database
# lacks (RSZ-0074), so setup is repaired by sizing and pin swaps, or by the moves that
# ECO_SETUP_MOVES lists.
if {[eco_setting ECO_SETUP_MARGIN ""] eq ""} {
    puts "eco: no setup repair"
} elseif {[eco_setting ECO_SETUP_MOVES ""] ne ""} {
    log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence $::env(ECO_SETUP_MOVES) -verbose
} else {
    log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
        -skip_gate_cloning -verbose
}
if {[eco_setting ECO_HOLD_MARGIN ""] ne ""} {
    log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}
eco_time "repair"

# Unchanged cells and those swapped in place are locked while the new and resized ones
# are legalized, so that no neighbour moves and loses its wires.
set locked {}
if {$incremental} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![info exists before($name)]} {
            continue
        }
        set master [[ord::get_db] findMaster [lindex $before($name) 0]]
        if {[pin_shapes $master] eq [pin_shapes [$inst getMaster]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# cells new, resized or moved
set changed_insts 0
set swapped 0
set reroute [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[info exists before($name)] && $before($name) eq $now} {
        continue
    }
    incr changed_insts
    if {!$incremental} {
        continue
    }
    # a swap of threshold voltage in place leaves every pin where it was
    if {[info exists before($name)] && [lrange $before($name) 1 2] eq [lrange $now 1 2]} {
        set master [[ord::get_db] findMaster [lindex $before($name) 0]]
        if {[pin_shapes $master] eq [pin_shapes [$inst getMaster]]} {
            incr swapped
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set reroute [$net getName] $net
        }
    }
}

# wires of the nets whose pins changed or moved
if {$incremental} {
    foreach net [routed_nets $block] {
        set name [$net getName]
        if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
            dict set reroute $name $net
        }
    }
    set destroyed 0
    dict for {name net} $reroute {
        incr destroyed [destroy_wire $net]
    }
    puts "eco: $changed_insts cells new, resized or moved, $swapped of them swapped in place;\
        wires of $destroyed of [dict size $reroute] touched nets removed"
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
eco_time "global route"

if {$incremental} {
    # Only the nets without wires keep their guides, so that track assignment takes up the
    # touched nets alone (5,800 track wires on the top, against 301,000 with every guide). The
    # global router has removed the wires of every net it marked dirty, swaps in place included.
    #
    # The kept nets also lose their clock rules until routing ends. The router relaxes a rule's
    # double spacing at the pins only on wires that it lays itself, and the database does not keep
    # that mark: on the kept clock roots it read about 900 spacing markers against the M1 and M2
    # rails at their pins, which no pass could clear.
    array set kept_rules {}
    set unrouted 0
    foreach net [routed_nets $block] {
        if {[$net getWire] ne "NULL"} {
            keep_guides $net
            keep_rule $net
        } elseif {[llength [net_pins $net]] > 1} {
            incr unrouted
        }
    }
    puts "eco: $unrouted nets to route, clock rules of [array size kept_rules] kept nets set aside"
} else {
    # Detailed routing starts again from the guides with every signal wire removed. With only the
    # touched nets' wires removed, its first pass read 753,388 violations on the bank, because the
    # extraction ahead of the repair had rewritten the wires kept.
    set destroyed 0
    foreach net [routed_nets $block] {
        incr destroyed [destroy_wire $net]
    }
    puts "eco: $changed_insts cells new, resized or moved; wires of $destroyed nets removed"
}

# A moved cell can leave a pin of an untouched net without access (DRT-1231), which stops
# the router. The wires of such nets are removed as well and the route is run again.
# The command is built as a list: tee runs it without substitution, and a braced command handed
# the router the text $::env(REPORTS_DIR) as its report, which it failed to open after its last pass.
set route [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
set attempts 0
while {[catch {tee -variable route_log $route} message]} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {!$incremental || ![string match *DRT-1231* $message] || ![llength $pins] || [incr attempts] > 3} {
        error $message
    }
    foreach {line pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        puts "eco: $pin has no access point; wires of [$net getName] removed"
        destroy_wire $net
        restore_guides $net
        restore_rule $net
    }
}
unset route_log
if {$incremental} {
    foreach name [array names kept_rules] {
        restore_rule [$block findNet $name]
    }
}
set drc [drt::detailed_route_num_drvs]
puts "eco: detailed routing left $drc violations"
eco_time "detailed route"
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
report_check_types -max_slew -max_capacitance -violators -digits 1
eco_time "done"

if {$drc > 0} {
    puts "eco: written with $drc routing violations"
}
