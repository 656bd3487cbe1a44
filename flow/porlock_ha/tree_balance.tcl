set block [ord::get_db_block]
set corners $::env(TOP_TREE_CORNERS)
set corner [lindex $corners 0]

# bank insertion
# The bank's port registers see the edge later than its clock pin by the mean of the view's
# min_clock_tree_path and max_clock_tree_path, at each corner.
set bank_master ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set bank_master [[$inst getMaster] getName]
        break
    }
}
set insertion [dict create]
foreach name $corners {
    set values {}
    foreach file $::env([string toupper $name]_LIB_FILES) {
        if {[file extension $file] eq ".gz"} continue
        set text [read [set channel [open $file]]]
        close $channel
        if {![regexp "cell *\\(\"?$bank_master\"?\\)" $text]} continue
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set pattern [format {timing_type *: *%s;\s*cell_rise\(\w+\) *\{\s*(?:index_1\("\s*0(?:\.0*)?\s*,[^"]*"\);\s*)?values\("\s*([0-9.]+)} $type]
            if {[regexp $pattern $text -> value]} {
                lappend values $value
            }
        }
    }
    if {[llength $values] != 2} {
        utl::error FLW 951 "tree: no clock tree path of $bank_master for the $name corner"
    }
    dict set insertion $name [tree::mean $values]
}

# sinks
set bank_pins {}
set ungated {}
set gates [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend bank_pins $iterm }
        }
    } elseif {[string match ICG* [$master getName]]} {
        dict set gates $inst [tree::registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[$inst findITerm CLK] ne "NULL" && [tree::gate_of $inst] eq "NULL"} {
        lappend ungated [$inst findITerm CLK]
    }
}

# delay stages: the ungated registers go to the bank's port registers at the first corner
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set target [expr {[tree::mean_arrival $bank_pins $corner] + [dict get $insertion $corner]}]
    set ungated_arrival [tree::mean_arrival $ungated $corner]
    set stage [[$tree::delay_end getFirstOutput] getInst]
    set stage_delay $::env(TOP_TREE_STAGE)
    if {[string match clk_delay_* [$stage getName]]} {
        set stage_delay [expr {[tree::output_arrival $tree::delay_end $corner] \
            - [tree::corner_arrival [$stage findITerm A] $corner]}]
    }
    set stages [expr {round(($target - $ungated_arrival) / $stage_delay)}]
    utl::info FLW 952 [format "tree: ungated registers at %.1f ps, target %.1f ps (bank pins plus %.1f), %+d delay stages" \
        $ungated_arrival $target [dict get $insertion $corner] $stages]
    if {$stages == 0} break
    for {set i 0} {$i < abs($stages)} {incr i} {
        if {$stages > 0} {
            tree::add_delay_stage
        } elseif {[string match clk_delay_* [[[$tree::delay_end getFirstOutput] getInst] getName]]} {
            tree::remove_delay_stage
        }
    }
}

# gates
# The delay through a gate and its own tree does not depend on where the gate hangs. A gate is off
# by the larger of its errors at the corners of TOP_TREE_CORNERS, each scaled to the first by the
# ratio of their targets. Each gate first goes to the node and option whose arrival at its clock pin
# plus that delay comes nearest the target: direct on the node's branch (one stage below the node)
# or on a gate driver there (two).
estimate_parasitics -placement
set state [tree::gate_state $gates $bank_pins $insertion $corners]
set targets [dict get $state targets]
set driven [dict create]
foreach name $corners {
    set offsets {}
    dict for {gate entry} [dict get $state gates] {
        set clock_pin [$gate findITerm CLK]
        set node [lindex [tree::hung_at $clock_pin] 0]
        lappend offsets [expr {[dict get $entry $name now] - [tree::output_arrival [lindex $node 0] $name]}]
    }
    dict set driven $name [tree::mean $offsets]
}
set candidates [tree::candidates $corners]
set order [lsort -integer -index 1 [lmap gate [dict keys $gates] { list $gate [lindex [tree::centre_of $gate] 0] }]]
foreach entry $order {
    set gate [lindex $entry 0]
    set best {}
    set best_score {}
    foreach node [tree::nearest_by_level $gate $candidates] {
        foreach option {direct driven} {
            set net [lindex [dict get $node record] 0]
            if {$option eq "direct" && [dict exists $tree::branches $net] \
                    && [tree::gate_count [dict get $tree::branches $net]] >= $::env(TOP_GATE_DIRECT)} continue
            set errors {}
            foreach name $corners {
                set offset [expr {[dict get $driven $name] * ($option eq "direct" ? 0.5 : 1.0)}]
                set now [dict get $state gates $gate $name now]
                lappend errors $name [expr {[dict get $state gates $gate $name error] \
                    + [dict get $node arrival $name] + $offset - $now}]
            }
            set score [tree::score $errors $targets $corners]
            if {$best eq "" || $score < $best_score} {
                set best [list [dict get $node record] $option]
                set best_score $score
            }
        }
    }
    tree::hang_gate [$gate findITerm CLK] {*}$best
}
tree::drop_idle_drivers
utl::info FLW 953 [format "tree: gates placed by their own delay, targets %s ps" \
    [join [lmap name $corners { format "%.1f" [dict get $targets $name] }] " and "]]

# Every gate loads its branch, so the gate furthest off then moves one at a time, judged by the
# arrival at the gates already on the branch or gate driver where it would go. A move that leaves the
# worst gate further off than before is taken back, and that gate stays. Only the nets that a move
# touched get new parasitics.
set fixed {}
set start [clock seconds]
estimate_parasitics -placement
set tree::touched {}
for {set step 0} {$step < $::env(TOP_GATE_MOVES)} {incr step} {
    tree::refresh
    set state [tree::gate_state $gates $bank_pins $insertion $corners]
    set targets [dict get $state targets]
    set ranked {}
    dict for {gate entry} [dict get $state gates] {
        lappend ranked [list $gate [tree::score [lmap name $corners { list $name [dict get $entry $name error] }] \
            $targets $corners]]
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    set worst [lindex $ranked 0 1]
    if {[info exists undo]} {
        if {$worst > $before + 0.5} {
            lassign $undo clock_pin net
            lappend tree::touched [[$clock_pin getNet] getName] [$net getName]
            $clock_pin disconnect
            $clock_pin connect $net
            tree::drop_idle_drivers
            unset undo
            continue
        }
        unset undo
    }
    set mover {}
    foreach entry $ranked {
        if {[lindex $entry 0] ni $fixed} {
            set mover $entry
            break
        }
    }
    if {$mover eq "" || [lindex $mover 1] <= $::env(TOP_GATE_TOLERANCE)} break
    lassign $mover gate score
    lappend fixed $gate
    set at_net [dict get $state at_net]
    set best {}
    set best_score [expr {$score - $::env(TOP_GATE_TOLERANCE) / 2.0}]
    foreach node [tree::nearest_by_level $gate [tree::candidates $corners]] {
        foreach option {direct driven} {
            set errors {}
            foreach name $corners {
                set arrival [tree::expected_arrival [dict get $node record] $option $gate [dict get $at_net $name] \
                    [dict get $node arrival $name]]
                if {$arrival eq ""} break
                lappend errors $name [expr {[dict get $state gates $gate $name error] + $arrival \
                    - [dict get $state gates $gate $name now]}]
            }
            if {[llength $errors] != 2 * [llength $corners]} continue
            set moved_score [tree::score $errors $targets $corners]
            if {$moved_score < $best_score} {
                set best [list [dict get $node record] $option]
                set best_score $moved_score
            }
        }
    }
    if {$best eq ""} continue
    set clock_pin [$gate findITerm CLK]
    set undo [list $clock_pin [$clock_pin getNet]]
    set before $worst
    tree::hang_gate $clock_pin {*}$best
}
tree::drop_idle_drivers
estimate_parasitics -placement
utl::info FLW 954 [format "tree: %d gate steps in %d s, worst gate %.1f ps off" $step [expr {[clock seconds] - $start}] $worst]

detailed_placement
estimate_parasitics -placement
