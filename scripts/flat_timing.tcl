set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# libraries
# the SRAM views are typical only, so every corner reads the same ones
foreach lib [concat $::env(FLAT_LIBS) $::env(FLAT_SRAM_LIBS)] {
    read_liberty $lib
}

# netlists of both levels
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design porlock_ha
set banks {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq "ha_bank"} { lappend banks [get_full_name $inst] }
}
set banks [lsort $banks]
if {$banks ne {u_bank0 u_bank1 u_bank2 u_bank3}} {
    error "expected the ha_bank instances u_bank0 to u_bank3, found [join $banks { }]"
}
puts "flat timing $mode $corner: [llength [get_cells -hierarchical *]] instances, banks [join $banks { }]"

# parasitics of both levels
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unread parasitic annotation report: $annotation"
}
puts "parasitics: $unannotated drivers unannotated, $partial partially"
if {$unannotated || $partial} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set lines [lsearch -all -inline -regexp [split [sta::redirect_string_end] "\n"] {^ }]
    if {[llength $lines] != $unannotated + $partial} {
        error "unread list of unannotated drivers: [llength $lines] lines for [expr {$unannotated + $partial}] drivers"
    }

    # The clock tree's dummy loads drive no net, and the header SRAM's unused read bits drive nets
    # that reach no other pin, so neither has anything to annotate or time.
    set floating 0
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
    puts "parasitics: $floating of them drive no load"
    if {[llength $missing]} {
        fail "[llength $missing] drivers lack parasitics, such as [join [lrange $missing 0 4] {, }]"
    }
}

# constraints
# the SDC takes the mode from SIGNOFF_MODE; with the tree built it propagates the clock and
# measures port budgets from the mean arrival over every register of both levels
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)

# clock gates held open
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so shift would leave every
# register behind such a gate untimed. Its SE is set to 0 instead: the clock then passes whatever
# ENA does, and ENA gets a gating check that the open gate does not need.
set held_open {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set pin [get_pins [get_full_name $gate]/SE]
    if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held_open $pin }
}
if {[llength $held_open]} {
    suppress_msg 1521
    set_case_analysis 0 $held_open
}
puts "clock gates held open by the mode: [llength $held_open]"

if {![check_setup -verbose]} {
    fail "check_setup reports unconstrained or unclocked logic"
}

# whole design
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "setup: worst slack %.3f ns, total negative %.3f ns" [expr {$setup * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts [format "hold: worst slack %.3f ns, total negative %.3f ns" [expr {$hold * 1e9}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
if {$setup < 0} { fail "setup slack is negative" }
if {$hold < 0} { fail "hold slack is negative" }

# paths that cross a bank's edge
set edge_pins [get_pins [lmap bank $banks { string cat $bank /* }]]
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $edge_pins -path_delay $side -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "no $check path crosses a bank's edge"
        continue
    }
    puts [format "%s across a bank edge: worst slack %.3f ns" $check [expr {[[lindex $ends 0] slack] * 1e9}]]
    sta::set_report_path_format end
    sta::report_path_ends $ends
    sta::set_report_path_format full
    sta::set_report_path_fields 0 0 0 1 1 1 0 0
    sta::report_path_ends [lrange $ends 0 0]
}

puts "note: paths through the SRAMs use their typical-only views, so their figures are estimates"
if {[llength $failures]} {
    puts "flat timing $mode $corner: FAIL, [llength $failures] failures"
    exit 1
}
puts "flat timing $mode $corner: PASS"
