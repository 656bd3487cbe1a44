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
puts "$title: [llength [get_cells -hierarchical *]] instances, banks [join $banks { }]"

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
