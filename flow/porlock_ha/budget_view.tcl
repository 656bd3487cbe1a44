# The top's flow times the banks with this copy of the bank's slow view, in which every port that
# the bank's SDC budgets takes its budget where that is later than the bank's own path. An input's
# setup then asks for the pin within its budget after the bank's mean clock arrival, and an output's
# clock-to-output gives the latest arrival that its budget allows, so that the flow repairs the
# spine's side of each budget. The mean clock arrival is the view's mid clock-tree path, as in the
# bank arrivals report, and the output tables are divided by the top's late cell derate, which the
# timer applies to them again. The scan ports keep their own arcs, since their budget is a
# shift-mode one and the flow times the func cycle. The output minimum is left to the bank's
# promise and to the fast view, because one table serves both the latest and the earliest arrival.
source [file join [file dirname [file normalize [info script]]] .. .. scripts bank_sdc.tcl]

lassign $argv view_file bank_sdc top_sdc
lassign [bank_delays $bank_sdc func] delays bank_uncertainty unused bank_period
lassign [bank_delays $top_sdc func] unused top_uncertainty top_derates top_period
foreach {level figures key} [list bank $bank_uncertainty setup top $top_uncertainty setup top $top_derates late] {
    if {![dict exists $figures $key]} { error "budget view: the $level SDC gives no $key figure" }
}
if {[llength $bank_period] != 1 || $bank_period != $top_period} {
    error "budget view: the bank's period ($bank_period) is not the top's ($top_period)"
}
lassign [view_clock_tree $view_file] tree_min tree_max
set mean [expr {($tree_min + $tree_max) / 2.0}]

set handle [open $view_file]
set text [read $handle]
close $handle
set lines {}
set pin ""
set direction ""
set type ""
set floor ""
set raised [dict create input 0 output 0]
set budgeted [dict create]
foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
        set direction ""
        set type ""
    }
    regexp {^\s*direction : (\w+);} $line -> direction
    if {[regexp {^\s*timing\(\)} $line]} { set type "" }
    regexp {^\s*timing_type : (\w+);} $line -> type

    # floor of the arc's values from the port's budget
    set floor ""
    set budgets_port [expr {$pin ni {"" clk VDD VSS} && ![string match scan_* $pin]}]
    if {$budgets_port && $direction eq "input" && $type eq "setup_rising"} {
        set latest [budget $delays $pin input max]
        if {$latest eq ""} { error "budget view: input $pin has no budget in $bank_sdc" }
        set floor [expr {$bank_period - [dict get $top_uncertainty setup] - $mean - $latest}]
    } elseif {$budgets_port && $direction eq "output" && $type eq "rising_edge"} {
        set latest [budget $delays $pin output max]
        if {$latest eq ""} { error "budget view: output $pin has no budget in $bank_sdc" }
        set floor [expr {($mean + $bank_period - [dict get $bank_uncertainty setup] - $latest) \
            / [dict get $top_derates late]}]
    }
    if {$floor ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(} $line -> table]} {
        set current $table
    }
    if {$floor ne "" && [info exists current] && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head body tail]} {
        set values [lmap value [split $body ,] { format %.5f [expr {max([string trim $value], $floor)}] }]
        set line "$head[join $values ,]$tail"
        dict set budgeted $pin $direction
        unset current
    }
    if {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} { catch {unset current} }
    lappend lines $line
}
if {![dict size $budgeted]} { error "budget view: no port of $view_file was budgeted" }
puts [join $lines "\n"]
set inputs [llength [lsearch -all [dict values $budgeted] input]]
puts stderr [format "budget view: %d inputs and %d outputs budgeted, bank mean clock arrival %.1f ps after clk" \
    $inputs [expr {[dict size $budgeted] - $inputs}] $mean]
