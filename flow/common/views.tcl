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
set view $out/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner $view

# clock-tree paths
# write_timing_model picks the shortest and the longest clock latency with a macro's own
# clock-tree path added, but writes only the arrival at the chosen pin. Where a bank's clk pin is
# chosen, the bank's own tree is lost, so the values are written again from report_clock_latency,
# whose latency includes it. The writer sets the derates aside, and so does the report. The
# writer also gives one value for an ideal edge at clk, while a parent's tree reaches the pin with
# a slew of 30 to 160 ps, so each path becomes a table over the slew at clk, measured at the slews
# below. The first is 0 ps, where the clock tree builder reads a macro's insertion delay.
unset_timing_derate
set tree_slews {0 40 80 160 320}
set latency [dict create]
foreach slew $tree_slews {
    set_input_transition $slew [get_ports clk]
    sta::redirect_string_begin
    report_clock_latency -include_internal_latency -digits 5
    set report [sta::redirect_string_end]
    set pair ""
    set found 0
    foreach line [split $report "\n"] {
        if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
            set pair $from,$to
        } elseif {[regexp {^\s*(\S+)\s+(\S+) source latency$} $line -> early late]} {
            set source [list $early $late]
        } elseif {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
            if {$pair eq "" || ![info exists source]} {
                error "views: unread clock latency report:\n$report"
            }
            dict lappend latency $pair,min [expr {$early - [lindex $source 0]}]
            dict lappend latency $pair,max [expr {$late - [lindex $source 1]}]
            set pair ""
            unset source
            incr found
        }
    }
    if {!$found} {
        error "views: no clock latency in the report at $slew ps:\n$report"
    }
}
set_input_transition 0 [get_ports clk]

# clock-to-output tables
# The writer builds each output's table from its driver's table at the external load alone. That
# leaves out the net's own capacitance and the wire from the driver to the pin, which decide the
# delay where an output buffer sits away from its pin. The tables are measured instead: the design
# is timed at every load of the tables, and each entry becomes the latest arrival or the slew at
# the pin. The parasitics are read again at every load, since the reduced wires keep the old one.
set channel [open $view]
set text [read $channel]
close $channel
set loads {}
foreach {match body} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
    lappend loads {*}[lmap value [split $body ,] { string trim $value }]
}
set loads [lsort -real -unique $loads]
set measured [dict create]
foreach load $loads {
    set_load $load [all_outputs]
    read_spef $::env(RESULTS_DIR)/6_final.spef
    foreach port [all_outputs] {
        set pin [sta::get_port_pin $port]
        foreach edge {rise fall} {
            dict set measured [get_full_name $port] $edge $load \
                [list [get_property $pin arrival_max_$edge] [get_property $pin slew_max_$edge]]
        }
    }
}

set lines {}
set pin ""
set type ""
set table ""
set axis {}
set side ""
set sense ""
set edge ""
set rewritten 0
set templated 0
set replaced 0
set largest 0.0
foreach line [split $text "\n"] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
        set type ""
        set side ""
        set sense ""
        set edge ""
    }
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    if {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> body]} {
        set axis [lmap value [split $body ,] { string trim $value }]
    }
    if {$type eq "rising_edge" && [llength $axis] && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head body tail]} {
        set values [lmap value [split $body ,] { string trim $value }]
        set rise_fall [expr {[string match *rise* $table] ? "rise" : "fall"}]
        set column [expr {[string match cell_* $table] ? 0 : 1}]
        set moved {}
        foreach load $axis before $values {
            if {![dict exists $measured $pin $rise_fall $load]} {
                error "views: $pin was not measured at $load fF"
            }
            set after [lindex [dict get $measured $pin $rise_fall $load] $column]
            if {![string is double -strict $after] || abs($after) > 1e6} {
                error "views: $pin has no $rise_fall arrival at $load fF"
            }
            set largest [expr {max($largest, abs($after - $before))}]
            lappend moved [format %.5f $after]
        }
        set line "$head[join $moved ,]$tail"
        set axis {}
        incr replaced
    }

    # clock-tree paths
    regexp {timing_sense : (\w+);} $line -> sense
    regexp {timing_type : (min|max)_clock_tree_path;} $line -> side
    regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge
    if {$side ne "" && $edge ne "" && [regexp {^(\s*)cell_(rise|fall)\(scalar\)(.*)$} $line -> indent unused rest]} {
        set line "${indent}cell_$edge\(clock_tree_slew\)$rest"
    }
    if {$side ne "" && $edge ne "" && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head old tail]} {
        # a negative-unate path ends on the opposite edge of the one at clk
        set from [expr {$sense eq "negative_unate" ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
        if {![dict exists $latency $from,$edge,$side]
                || [llength [dict get $latency $from,$edge,$side]] != [llength $tree_slews]} {
            error "views: no $side clock latency from $from to $edge for the ${side}_clock_tree_path of $view"
        }
        set values [dict get $latency $from,$edge,$side]
        puts [format "views: %s_clock_tree_path %s %s: written %s, with the macros' own trees %s at %s ps of slew" \
            $side $sense $edge $old [join [lmap value $values { format %.1f $value }] ", "] [join $tree_slews ", "]]
        lappend lines "[regsub {values.*} $head {}]index_1(\"[join [lmap slew $tree_slews { format %.1f $slew }] {, }]\");"
        set line "$head[join [lmap value $values { format %.5f $value }] {, }]$tail"
        set edge ""
        incr rewritten
    }

    # the tables' template, ahead of the first cell
    if {[regexp {^\s*cell\s*\(} $line] && !$templated} {
        lappend lines "  lu_table_template(clock_tree_slew) \{" "    variable_1 : input_net_transition;" \
            "    index_1(\"[join [lmap slew $tree_slews { format %.1f $slew }] {, }]\");" "  \}"
        set templated 1
    }
    lappend lines $line
}
if {!$templated} {
    error "views: $view has no cell group"
}
if {!$rewritten} {
    error "views: $view has no clock-tree path on its clock pin"
}
puts [format "views: %d clock-to-output tables measured at %d loads, %.2f ps from the written ones at most" \
    $replaced [llength $loads] $largest]
set channel [open $view w]
puts -nonewline $channel [join $lines "\n"]
close $channel

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
