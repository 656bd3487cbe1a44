set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
puts "mode $mode, [llength [$block getInsts]] instances"

# constraints
# every warning while the SDC is read counts, a name that matches nothing among them
set ::unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
    lappend ::unmatched "STA-$id $message"
    ::sta::sta_warn_reported $id $message
}
read_sdc $::env(CHECK_SDC)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach message $::unmatched {
    fail "SDC: $message"
}

# OpenSTA passes no edge through an ICG whose SE is held at 1, so a mode that
# holds scan_en high leaves the gated registers untimed here; sign-off times them
if {[info exists ::env(CHECK_GATE_HELD_OPEN)] && $::env(CHECK_GATE_HELD_OPEN)} {
    if {![check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks]} {
        fail "check_setup reports unclocked logic"
    }
} elseif {![check_setup -verbose]} {
    fail "check_setup reports unconstrained or unclocked logic"
}

# placement
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}
puts "macros: [llength $macros] checked"

# supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 5} { puts "  [$inst getName]/[[$iterm getMTerm] getName] on no net" }
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins on no net after global_connect"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        fail "check_power_grid -net [$net getName]: $message"
    }
}

if {[llength $failures]} {
    puts "ci checks ($mode): [llength $failures] failed"
    exit 1
}
puts "ci checks ($mode): passed"
