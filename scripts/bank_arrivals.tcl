set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# bank port groups, matched on the bank's own pin names
set groups {
    xreq {^xreq_} xwake {^xwake$} xrsp_cw {^xrsp_cw_} xrsp_ccw {^xrsp_ccw_}
    xdin_data {^xdin_data} xdin_control {^xdin_(valid|entry|beat|kind)(\[|$)} xdout_ready {^xdout_ready$}
    xdout_data {^xdout_data} xdout_grant {^xdout_(valid|dir)$} xdout_control {^xdout_(dest|tag|kind|beat)(\[|$)}
    xcred {^xcred_} cfg_in {^cfg_(stop_id|mem_stop|mem_dir)} cfg_error {^cfg_error} bank_rst {^bank_rst$}
    bank_idle {^bank_idle$} scan_en {^scan_en$} scan_in {^scan_in} scan_out {^scan_out}
}
set banks {u_bank0 u_bank1 u_bank2 u_bank3}

# The chains carry data only in shift mode. In func mode scan_en holds every scan flop on D, so
# their rows are printed there but judged in shift mode alone.
set shift_only {scan_in scan_out}

source [file join [file dirname [info script]] bank_sdc.tcl]

if {![info exists ::env(SIGNOFF_MODE)]} {
    puts "FAIL: SIGNOFF_MODE names no mode"
    puts "bank arrivals: FAIL, the top could not be loaded"
    exit 1
}
set mode $::env(SIGNOFF_MODE)
set title "bank arrivals $mode SS"
if {[catch {
    foreach name {ARRIVAL_TOP_NETLIST ARRIVAL_TOP_SPEF ARRIVAL_TOP_SDC ARRIVAL_BANK_LIB ARRIVAL_BANK_SDC} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            error "missing file for $name: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
        }
    }
    if {![llength $::env(ARRIVAL_LIBS)]} { error "no cell libraries given" }
    foreach lib $::env(ARRIVAL_LIBS) {
        if {![file readable $lib]} { error "missing file $lib" }
    }

    # the bank's budgets and tree
    lassign [bank_delays $::env(ARRIVAL_BANK_SDC) $mode] delays uncertainty
    if {![llength $delays]} { error "no port delays read from $::env(ARRIVAL_BANK_SDC)" }
    foreach side {setup hold} {
        if {![dict exists $uncertainty $side]} { error "no $side uncertainty in $::env(ARRIVAL_BANK_SDC)" }
    }
    lassign [view_clock_tree $::env(ARRIVAL_BANK_LIB)] tree_min tree_max
    set internal [expr {($tree_min + $tree_max) / 2.0}]

    # top with its parasitics, the banks by their slow view
    foreach lib $::env(ARRIVAL_LIBS) { read_liberty $lib }
    read_liberty $::env(ARRIVAL_BANK_LIB)
    read_verilog $::env(ARRIVAL_TOP_NETLIST)
    link_design porlock_ha
    foreach bank $banks {
        set inst [get_cells -quiet $bank]
        if {![llength $inst] || [get_property $inst ref_name] ne "ha_bank"} { error "no ha_bank instance $bank" }
    }
    read_spef $::env(ARRIVAL_TOP_SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "unread parasitic annotation report: $annotation"
    }

    # The clock tree's dummy loads drive no net, and a driver whose net reaches no other pin has
    # nothing to annotate. Any other driver without parasitics stops the report.
    set floating 0
    if {$unannotated || $partial} {
        sta::redirect_string_begin
        report_parasitic_annotation -report_unannotated
        set lines [lsearch -all -inline -regexp [split [sta::redirect_string_end] "\n"] {^ }]
        if {[llength $lines] != $unannotated + $partial} {
            error "unread list of unannotated drivers: [llength $lines] lines for [expr {$unannotated + $partial}] drivers"
        }
        set missing {}
        foreach line $lines {
            set name [lindex [string trim $line] 0]
            set pin [get_pins -quiet $name]
            if {[llength $pin] != 1} {
                lappend missing $name
                continue
            }
            set net [$pin net]
            if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] == 1} {
                incr floating
            } else {
                lappend missing $name
            }
        }
        if {[llength $missing]} {
            error "[llength $missing] drivers lack parasitics, such as [join [lrange $missing 0 4] {, }]"
        }
    }

    set clock_tree_built 1
    read_sdc $::env(ARRIVAL_TOP_SDC)

    # clock gates held open
    # OpenSTA passes no rising edge through an ICG whose SE is held at 1, which in shift mode would
    # leave the spine's gated registers unclocked. SE is set to 0 instead, so the clock passes.
    set held_open {}
    foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
        set pin [get_pins [get_full_name $gate]/SE]
        if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held_open $pin }
    }
    if {[llength $held_open]} {
        suppress_msg 1521
        set_case_analysis 0 $held_open
    }

    set clock [get_clocks -quiet clk]
    if {![llength $clock] || ![get_property $clock is_propagated]} { error "clk is missing or not propagated" }
    set period [get_property $clock period]
} message]} {
    puts "FAIL: $message"
    puts "$title: FAIL, the top could not be loaded"
    exit 1
}
puts "$title: [file tail $::env(ARRIVAL_TOP_NETLIST)] with [file tail $::env(ARRIVAL_TOP_SPEF)], bank view [file tail $::env(ARRIVAL_BANK_LIB)]"
puts "parasitics: $unannotated drivers unannotated, $partial partially, $floating of them with no load"
puts "clock gates held open by the mode: [llength $held_open]"
puts [format "bank tree in the view: %.1f to %.1f ps from clk, %.1f ps taken as the mean" $tree_min $tree_max $internal]
puts "bank uncertainty: setup [dict get $uncertainty setup] ps, hold [dict get $uncertainty hold] ps"

# A figure the timer leaves unset comes back as a huge number.
proc figure {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    return $value
}


# reference of each bank: mid of the early and late arrival at its clk pin, plus its tree
set reference [dict create]
foreach bank $banks {
    set pin [get_pins $bank/clk]
    set early [figure $pin arrival_min_rise]
    set late [figure $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
        fail "$bank/clk has no arrival of clk"
        continue
    }
    dict set reference $bank [expr {($early + $late) / 2.0 + $internal}]
}
puts "bank mean clock arrival (ps): [join [lmap bank [dict keys $reference] { format "%s %.1f" $bank [dict get $reference $bank] }] {, }]"

# Each port's figure is its outside delay as the SDC would state it from this layout: an input's
# latest and earliest arrival after the bank's mean clock arrival, and for an output the delay at
# which the bank's required time equals the top's. The top's required times already hold the top's
# uncertainty and the bank's check applies its own as well, so the output figures take the bank's
# uncertainty into account once more.
set setup_uncertainty [dict get $uncertainty setup]
set hold_uncertainty [dict get $uncertainty hold]
set measured [dict create]
set budgets [dict create]
set directions [dict create]
set constant [dict create]
set unmatched {}
foreach bank [dict keys $reference] {
    set mean [dict get $reference $bank]
    foreach pin [get_pins $bank/*] {
        set name [get_property $pin lib_pin_name]
        # the view lists the supply pins as plain inputs
        if {$name in {clk VDD VSS}} continue
        set group ""
        foreach {candidate pattern} $groups {
            if {[regexp $pattern $name]} { set group $candidate; break }
        }
        if {$group eq ""} {
            lappend unmatched $name
            continue
        }
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
            fail "$bank/$name is neither an input nor an output"
            continue
        }
        if {[sta::pin_sim_logic_value $pin] in {0 1}} {
            dict set constant $group 1
            continue
        }
        set late {}
        set early {}
        set slack {}
        set raw {}
        set edges [dict create late {} early {}]
        foreach edge {rise fall} {
            set arrival_max [figure $pin arrival_max_$edge]
            set arrival_min [figure $pin arrival_min_$edge]
            set slack_max [figure $pin slack_max_$edge]
            set slack_min [figure $pin slack_min_$edge]
            if {$direction eq "input"} {
                if {$arrival_max ne ""} {
                    lappend late [expr {$arrival_max - $mean}]
                    dict lappend edges late $edge
                    lappend raw $arrival_max
                }
                if {$arrival_min ne ""} {
                    lappend early [expr {$arrival_min - $mean}]
                    dict lappend edges early $edge
                }
            } else {
                if {$arrival_max ne "" && $slack_max ne ""} {
                    lappend late [expr {$mean + $period - $setup_uncertainty - ($arrival_max + $slack_max)}]
                    dict lappend edges late $edge
                    lappend raw [expr {$arrival_max + $slack_max}]
                }
                if {$arrival_min ne "" && $slack_min ne ""} {
                    lappend early [expr {$mean + $hold_uncertainty - ($arrival_min - $slack_min)}]
                    dict lappend edges early $edge
                }
            }
            if {$slack_max ne ""} { lappend slack $slack_max }
        }
        set raw_pick [expr {$direction eq "input" ? "max" : "min"}]
        foreach {side values pick} [list max $late max min $early min slack $slack min raw $raw $raw_pick] {
            if {![llength $values]} continue
            set value [tcl::mathfunc::$pick {*}$values]
            set edge ""
            if {$side in {max min}} {
                set edge [lindex [dict get $edges [dict get {max late min early} $side]] [lsearch -exact -real $values $value]]
            }
            set key [list $group $bank $side]
            if {![dict exists $measured $key] || $value == [tcl::mathfunc::$pick $value [dict get $measured $key value]]} {
                dict set measured $key [dict create value $value pin $name object $pin edge $edge]
            }
        }
        foreach side {max min} {
            set limit [budget $delays $name $direction $side]
            if {$limit eq ""} {
                fail "$bank/$name has no $side delay in the bank's SDC"
                continue
            }
            set key [list $group $side]
            if {[dict exists $budgets $key] && [dict get $budgets $key] != $limit} {
                fail "group $group mixes $side budgets [dict get $budgets $key] and $limit ps"
            }
            dict set budgets $key $limit
            dict set directions $group [dict get {input in output out} $direction]
        }
    }
}
if {[llength $unmatched]} {
    fail "bank pins in no group: [join [lsort -unique $unmatched] {, }]"
}

# tables
foreach {group pattern} $groups {
    if {![dict exists $directions $group] && ![dict exists $constant $group]} {
        fail "group $group has no timed pin"
    }
}
proc cell {key} {
    global measured
    if {![dict exists $measured $key]} { return "-" }
    return [format %.0f [dict get $measured $key value]]
}

set rows 0
set over {}
foreach {side heading} {
    max "setup, ps after the bank's mean clock: latest input arrival, or period less uncertainty and earliest required output time"
    min "hold, ps after the bank's mean clock: earliest input arrival, or uncertainty less latest hold required output time"
} {
    puts $heading
    puts [format "  %-14s %-4s %7s %8s %8s %8s %8s %8s %8s  %s" group dir budget {*}$banks worst margin slack worst_pin]
    foreach {group pattern} $groups {
        if {![dict exists $directions $group]} {
            if {[dict exists $constant $group]} { puts [format "  %-14s held constant by the mode" $group] }
            continue
        }
        set limit [dict get $budgets [list $group $side]]
        set missing {}
        foreach bank $banks {
            if {![dict exists $measured [list $group $bank $side]]} { lappend missing $bank }
        }
        if {[llength $missing] == [llength $banks]} {
            puts [format "  %-14s %-4s %7.0f  no path in this mode" $group [dict get $directions $group] $limit]
            continue
        }
        if {[llength $missing]} {
            fail "group $group has no $side figure in [join $missing {, }]"
        }
        set worst ""
        set worst_pin ""
        foreach bank $banks {
            set key [list $group $bank $side]
            if {![dict exists $measured $key]} continue
            set value [dict get $measured $key value]
            if {$worst eq "" || ($side eq "max" ? $value > $worst : $value < $worst)} {
                set worst $value
                set worst_pin "$bank/[dict get $measured $key pin]"
                set worst_object [dict get $measured $key object]
                set worst_edge [dict get $measured $key edge]
            }
        }
        if {$worst eq ""} continue
        set margin [expr {$side eq "max" ? $limit - $worst : $worst - $limit}]
        set slack "-"
        if {$side eq "max"} {
            set slacks [lmap bank $banks {
                expr {[dict exists $measured [list $group $bank slack]] ? [dict get $measured [list $group $bank slack] value] : 1e9}
            }]
            set slack [format %.0f [tcl::mathfunc::min {*}$slacks]]
        }
        puts [format "  %-14s %-4s %7.0f %8s %8s %8s %8s %8.0f %8.0f %8s  %s" $group [dict get $directions $group] \
            $limit {*}[lmap bank $banks { cell [list $group $bank $side] }] $worst $margin $slack $worst_pin]
        incr rows
        if {$group in $shift_only && $mode ne "shift"} {
            puts [format "  %-14s judged in shift mode only" $group]
        } elseif {$margin < 0} {
            set late_banks [lmap bank $banks {
                set key [list $group $bank $side]
                if {![dict exists $measured $key]} continue
                set value [dict get $measured $key value]
                if {$side eq "max" ? $value <= $limit : $value >= $limit} continue
                set bank
            }]
            lappend over [list $group $side $worst $limit $worst_pin $late_banks $worst_object $worst_edge]
        }
    }
}
puts "slack: the worst setup slack at the group's pins against the bank view's own arcs"

# the same pins in ps from the clock edge at the top's clk port
puts "setup, ps from the edge at clk: latest arrival at the inputs, earliest required time at the outputs"
puts [format "  %-14s %-4s %8s %8s %8s %8s" group dir {*}$banks]
foreach {group pattern} $groups {
    if {![dict exists $directions $group]} continue
    puts [format "  %-14s %-4s %8s %8s %8s %8s" $group [dict get $directions $group] \
        {*}[lmap bank $banks { cell [list $group $bank raw] }]]
}

if {!$rows} {
    fail "the table is empty"
}
foreach row $over {
    lassign $row group side worst limit worst_pin late_banks
    fail [format "%s %s %.1f ps at %s against a budget of %.0f ps, over in %s" $group \
        [dict get {max setup min hold} $side] $worst $worst_pin $limit [join $late_banks {, }]]
}

# worst path through each row over budget
foreach row $over {
    lassign $row group side worst limit worst_pin late_banks object edge
    puts "path through $worst_pin ($edge), $group [dict get {max setup min hold} $side]"
    report_checks -path_delay $side -${edge}_through $object -format full_clock_expanded \
        -fields {input_pins slew cap fanout} -digits 1
}

if {[llength $failures]} {
    puts "$title: FAIL, [llength $over] of $rows rows over budget, [expr {[llength $failures] - [llength $over]}] other failures"
    exit 1
}
puts "$title: $rows rows, none over budget"
