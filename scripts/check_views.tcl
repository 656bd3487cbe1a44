set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# A view may differ from flat timing by 5 ps at any pin, less than the 8 ps hold uncertainty that
# the chip's own timing of a ring joint carries.
set tolerance 5.0

set title "check views"
if {[catch {
    set mode $::env(SIGNOFF_MODE)
    set corner $::env(FLAT_CORNER)
    set title "check views $mode $corner"
    set view_file $::env(VIEW_LIB)
    set channel [open $view_file]
    set text [read $channel]
    close $channel
} message]} {
    puts "FAIL: $message"
    puts "$title: FAIL, the view could not be read"
    exit 1
}
puts "$title: view $view_file, tolerance $tolerance ps"

# view
# The writer puts every pin in its own pin group and every arc in a timing group with scalar
# checks and load tables. Anything else inside a group is refused rather than skipped.
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*fF\s*\)} $text]} {
    fail "$view_file does not state its times in ps and its loads in fF"
}
set view [dict create]
set depth 0
set pin ""
set pin_depth -1
set group ""
set group_depth -1
set table ""
set number 0
foreach line [split $text "\n"] {
    incr number
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> name]} {
        set pin $name
        set pin_depth $depth
        dict set view $pin {}
    } elseif {$pin ne "" && [regexp {^\s*timing\(\)\s*\{\s*$} $line]} {
        set group [dict create related "" type "" sense ""]
        set group_depth $depth
    } elseif {$group_depth >= 0} {
        if {[regexp {^\s*related_pin\s*:\s*"([^"]+)";\s*$} $line -> value]} {
            dict set group related $value
        } elseif {[regexp {^\s*timing_(type|sense)\s*:\s*(\w+);\s*$} $line -> key value]} {
            dict set group $key $value
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(\w+\)\s*\{\s*$} $line -> name]} {
            set table $name
        } elseif {$table ne "" && [regexp {^\s*(index_1|values)\((.*)\);\s*$} $line -> key body]} {
            set rows [regexp -all -inline {"[^"]*"} $body]
            set values [lmap value [split [string trim [lindex $rows 0] {"}] ,] { string trim $value }]
            if {[llength $rows] != 1 || [lsearch -not -regexp $values {^-?[0-9.]+(e[-+]?[0-9]+)?$}] >= 0} {
                fail "$view_file line $number: unread table row of $pin"
            }
            dict set group $table $key $values
        } elseif {![regexp {^\s*\}?\s*$} $line]} {
            fail "$view_file line $number: unread line in a timing group of $pin"
        }
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$table ne "" && $depth <= $group_depth + 1} {
        set table ""
    }
    if {$group_depth >= 0 && $depth <= $group_depth} {
        dict lappend view $pin $group
        set group_depth -1
    }
    if {$pin ne "" && $depth <= $pin_depth} {
        set pin ""
    }
}
if {$depth != 0} {
    fail "$view_file: braces do not balance"
}
puts "view: [dict size $view] pins"

# a value of one timing group on a pin, at the load for a table
proc view_value {pin related type sense table {load ""}} {
    global view view_file
    if {![dict exists $view $pin]} {
        error "$pin is not in $view_file"
    }
    set found {}
    foreach group [dict get $view $pin] {
        if {[dict get $group related] eq $related && [dict get $group type] eq $type
            && ([dict get $group sense] eq $sense || $sense eq "")} {
            lappend found $group
        }
    }
    if {[llength $found] != 1 || ![dict exists [lindex $found 0] $table values]} {
        error "$pin has [llength $found] $type groups[expr {$related ne "" ? " from $related" : ""}] with $table in $view_file"
    }
    set values [dict get [lindex $found 0] $table values]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    if {$load eq "" || ![dict exists [lindex $found 0] $table index_1]} {
        error "$pin: $type $table is a table without a load to read it at"
    }

    # linear between the two nearest points of the load axis, and beyond its ends
    set axis [dict get [lindex $found 0] $table index_1]
    if {[llength $axis] != [llength $values] || [llength $axis] < 2} {
        error "$pin: $type $table has [llength $values] values on [llength $axis] loads"
    }
    set index 0
    while {$index < [llength $axis] - 2 && $load > [lindex $axis [expr {$index + 1}]]} {
        incr index
    }
    lassign [lrange $axis $index [expr {$index + 1}]] load_low load_high
    lassign [lrange $values $index [expr {$index + 1}]] value_low value_high
    return [expr {$value_low + ($value_high - $value_low) * ($load - $load_low) / ($load_high - $load_low)}]
}

# flat design
# The view is written without the input driver, so the flat design is read without it too.
if {[catch {
    set views_without_driver 1
    source [file join [file dirname [info script]] flat_load.tcl]
} message]} {
    puts "FAIL: $message"
    puts "$title: FAIL, the flat design could not be loaded"
    exit 1
}

# timing as the writer sees it
# write_timing_model sets the derates aside and counts neither uncertainty nor reconvergence
# pessimism in its arcs, so the flat design is timed without them as well.
unset_timing_derate
set sta_crpr_enabled 0
set clock [get_clocks -quiet clk]
if {![llength $clock] || ![get_property $clock is_propagated]} {
    puts "FAIL: clk is missing or not propagated"
    puts "$title: FAIL, no propagated clock"
    exit 1
}
set_clock_uncertainty 0 $clock
set period [get_property $clock period]

# figures of a flat pin property, refused when the pin has none
proc flat_value {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "[get_full_name $pin] has no $property"
    }
    return $value
}

# comparisons
set rows [dict create]
proc compare {group pin edge view_figure flat_figure} {
    global rows tolerance
    set difference [expr {$view_figure - $flat_figure}]
    dict lappend rows $group [list $pin $edge $view_figure $flat_figure $difference]
    if {abs($difference) > $tolerance} {
        fail [format "%s %s %s: view %.1f ps, flat %.1f ps, %+.1f ps" $group $pin $edge $view_figure $flat_figure $difference]
    }
}

# ring inputs
# With uncertainty and derates off, a setup arc is the period less the pin's slack and arrival,
# and a hold arc is the pin's arrival less its slack, whatever the input delay's reference.
set ring_inputs [get_ports -quiet {ring_cw_in_* ring_ccw_in_*}]
if {![llength $ring_inputs]} {
    fail "no ring input in the flat design"
}
foreach port $ring_inputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    if {[catch {
        foreach edge {rise fall} {
            set flat_setup [expr {$period - [flat_value $pin slack_max_$edge] - [flat_value $pin arrival_max_$edge]}]
            compare setup $name $edge [view_value $name clk setup_rising "" ${edge}_constraint] $flat_setup
            set flat_hold [expr {[flat_value $pin arrival_min_$edge] - [flat_value $pin slack_min_$edge]}]
            compare hold $name $edge [view_value $name clk hold_rising "" ${edge}_constraint] $flat_hold
        }
        foreach group [dict get $view $name] {
            if {[dict get $group type] ni {setup_rising hold_rising}} {
                error "$name has a [dict get $group type] group in the view, which is not compared"
            }
        }
    } message]} {
        fail $message
    }
}

# ring outputs
# the view's tables are read at the port's load in the SDC
set ring_outputs [get_ports -quiet {ring_cw_out_* ring_ccw_out_*}]
if {![llength $ring_outputs]} {
    fail "no ring output in the flat design"
}
foreach port $ring_outputs {
    set name [get_full_name $port]
    set pin [sta::get_port_pin $port]
    set load [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
    if {[catch {
        foreach edge {rise fall} {
            compare "clock to output" $name $edge [view_value $name clk rising_edge "" cell_$edge $load] \
                [flat_value $pin arrival_max_$edge]
            dict lappend rows "clock to output, early" [list $name $edge {} [flat_value $pin arrival_min_$edge] {}]
        }
        foreach group [dict get $view $name] {
            if {[dict get $group type] ne "rising_edge"} {
                error "$name has a [dict get $group type] group in the view, which is not compared"
            }
        }
    } message]} {
        fail $message
    }
}
set ring_count [expr {[llength $ring_inputs] + [llength $ring_outputs]}]
set view_ring [lsearch -all -inline -regexp [dict keys $view] {^ring_c?cw_(in|out)_}]
if {[llength $view_ring] != $ring_count} {
    fail "the view has [llength $view_ring] ring pins and the flat design $ring_count"
}

# clock-tree paths
# The view stands for every register and SRAM clock pin of the spine and the banks, which are
# the pins that all_registers finds. Clock gates are no sinks. Each path counts from its own
# edge at clk, so the falling edge's time is taken off.
set earliest {}
set latest {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[catch {
        foreach edge {rise fall} {
            set edge_time [sta::time_sta_ui [$clock time $edge]]
            set early [expr {[flat_value $pin arrival_min_$edge] - $edge_time}]
            set late [expr {[flat_value $pin arrival_max_$edge] - $edge_time}]
            if {![dict exists $earliest $edge] || $early < [lindex [dict get $earliest $edge] 0]} {
                dict set earliest $edge [list $early [get_full_name $pin]]
            }
            if {![dict exists $latest $edge] || $late > [lindex [dict get $latest $edge] 0]} {
                dict set latest $edge [list $late [get_full_name $pin]]
            }
        }
    }]} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins have no arrival of clk, such as [join [lrange $unclocked 0 4] {, }]"
}
foreach {side extremes} [list min $earliest max $latest] {
    dict for {edge extreme} $extremes {
        lassign $extreme figure register
        if {[catch {
            compare "${side}_clock_tree_path" clk $edge \
                [view_value clk "" ${side}_clock_tree_path positive_unate cell_$edge 0] $figure
            puts [format "%s_clock_tree_path %s: flat %.1f ps at %s" $side $edge $figure $register]
        } message]} {
            fail $message
        }
    }
}
foreach group [dict get $view clk] {
    if {[dict get $group sense] ne "positive_unate"} {
        fail "clk has a [dict get $group sense] [dict get $group type] group in the view, which is not compared"
    }
}

# summary
puts [format "%-24s %5s %19s %19s %17s  %s" group pins "view (ps)" "flat (ps)" "view - flat (ps)" "worst pin"]
dict for {group entries} $rows {
    set pins [llength [lsort -unique [lmap entry $entries { lindex $entry 0 }]]]
    set flat [lmap entry $entries { lindex $entry 3 }]
    set flat_range [format "%.1f to %.1f" [tcl::mathfunc::min {*}$flat] [tcl::mathfunc::max {*}$flat]]
    if {[lindex $entries 0 2] eq ""} {
        puts [format "%-24s %5d %19s %19s %17s" $group $pins - $flat_range -]
        continue
    }
    set view_figures [lmap entry $entries { lindex $entry 2 }]
    set differences [lmap entry $entries { lindex $entry 4 }]
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry $entries { list [expr {abs([lindex $entry 4])}] [lindex $entry 0] [lindex $entry 1] }]] 0]
    puts [format "%-24s %5d %19s %19s %17s  %s %s" $group $pins \
        [format "%.1f to %.1f" [tcl::mathfunc::min {*}$view_figures] [tcl::mathfunc::max {*}$view_figures]] $flat_range \
        [format "%+.1f to %+.1f" [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]] \
        [lindex $worst 1] [lindex $worst 2]]
}

if {[llength $failures]} {
    puts "$title: FAIL, [llength $failures] failures"
    exit 1
}
puts "$title: PASS"
