# Port delays of an SDC in one mode, as {direction side value kind pattern} in the order set, where
# kind is "name" or, for all_inputs and all_outputs, the direction, with the clock uncertainty as
# {setup value hold value}, the design-wide cell derates as {early value late value} and the clock
# periods. The SDC is run in an interpreter of its own whose commands only record, since no design
# is loaded here.
proc bank_delays {file mode} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set sdc [interp create]
    $sdc eval [list set ::env(SIGNOFF_MODE) $mode]
    $sdc eval {
        set ::delays {}
        set ::uncertainty {}
        set ::derates {}
        set ::period {}
        proc get_ports {args} {
            set found {}
            foreach word $args {
                if {![string match -* $word]} { foreach pattern $word { lappend found [list name $pattern] } }
            }
            return $found
        }
        proc all_inputs {} { return {{input *}} }
        proc all_outputs {} { return {{output *}} }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        proc source {file} {}
        proc record {direction arguments} {
            set sides {max min}
            set values {}
            for {set i 0} {$i < [llength $arguments]} {incr i} {
                set word [lindex $arguments $i]
                switch -- $word {
                    -max - -min { set sides [list [string range $word 1 end]] }
                    -clock - -reference_pin { incr i }
                    -add_delay {}
                    default { lappend values $word }
                }
            }
            lassign $values value ports
            foreach port $ports {
                foreach side $sides { lappend ::delays [list $direction $side $value {*}$port] }
            }
        }
        proc set_clock_uncertainty {args} {
            set sides {setup hold}
            set values {}
            foreach word $args {
                switch -- $word {
                    -setup - -hold { set sides [list [string range $word 1 end]] }
                    default { if {[string is double -strict $word]} { lappend values $word } }
                }
            }
            if {[llength $values] != 1} { error "unread set_clock_uncertainty $args" }
            foreach side $sides { dict set ::uncertainty $side [lindex $values 0] }
        }
        proc set_timing_derate {args} {
            set sides {early late}
            set kinds {}
            set values {}
            foreach word $args {
                switch -- $word {
                    -early - -late { set sides [list [string range $word 1 end]] }
                    -cell_delay - -net_delay - -cell_check { lappend kinds [string range $word 1 end] }
                    default { lappend values $word }
                }
            }
            # only the design-wide cell derate is kept; one on named cells applies to them alone
            if {[llength $values] != 1 || "cell_delay" ni $kinds} return
            foreach side $sides { dict set ::derates $side [lindex $values 0] }
        }
        proc create_clock {args} {
            set at [lsearch -exact $args -period]
            if {$at >= 0} { lappend ::period [lindex $args $at+1] }
        }
        proc set_input_delay {args} { record input $args }
        proc set_output_delay {args} { record output $args }
        proc unknown {args} { return {} }
    }
    $sdc eval $text
    set delays [$sdc eval {set ::delays}]
    set uncertainty [$sdc eval {set ::uncertainty}]
    set derates [$sdc eval {set ::derates}]
    set period [$sdc eval {set ::period}]
    interp delete $sdc
    return [list $delays $uncertainty $derates $period]
}

# the bank's tree from its clk pin, from the view's clock tree paths for an ideal edge (ps)
proc view_clock_tree {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
        error "$file does not state its times in ps"
    }
    set found {}
    foreach side {min max} {
        set pattern [string cat {pin\("?clk"?\)\s*\{.*?timing_type\s*:\s*} $side \
            {_clock_tree_path\s*;\s*cell_rise\(\w+\)\s*\{\s*(?:index_1\("\s*0(?:\.0*)?\s*,[^"]*"\);\s*)?values\("\s*([0-9.]+)}]
        if {![regexp $pattern $text -> value]} {
            error "no ${side}_clock_tree_path for clk in $file"
        }
        lappend found $value
    }
    return $found
}

# budget of a bank pin: the last delay that the bank's SDC sets on it for each side
proc budget {delays name direction side} {
    set found ""
    foreach delay $delays {
        lassign $delay delay_direction delay_side value kind pattern
        if {$delay_side ne $side || $delay_direction ne $direction} continue
        if {$kind eq $direction || ($kind eq "name" && [string match $pattern $name])} { set found $value }
    }
    return $found
}
