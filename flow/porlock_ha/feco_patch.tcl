# Functional patch of release 1.2 (DR-32), sourced by the ECO stage (flow/common/eco.tcl) after it
# has removed the fill: pwr_idle and the quiet count of u_idle load 0 while either rsp_assoc holds a
# response slot. The patch gates the D input of each u_idle register with "no slot held", formed
# from the QN outputs of both held_count registers, so that each register loads its old next state
# ANDed with "no slot held", which is the fixed RTL's next state. New cells go into free sites
# beside the registers they join, and no start cell moves.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/feco.rpt w]
proc note {text} {
    puts "feco: $text"
    puts $::report $text
}

# start state: every cell with its master and place
array set patch_before {}
foreach inst [$block getInsts] {
    set patch_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# registers by their RTL names (yosys appends the flop kind after a $)
proc registers {name count} {
    set found {}
    foreach inst [$::block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {[regexp "^${name}(\\\[(\\d+)\\\])?\\\$" $plain -> - bit]} {
            lappend found [list [expr {$bit eq "" ? 0 : $bit}] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "feco: $name has [llength $found] registers, $count expected"
    }
    return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "feco: [$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

proc centre {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]]
}

# a new cell at the centre of the cells it joins; legalized below
proc add_cell {name master inputs output at} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "feco: $name could not be created"
    }
    foreach {pin net} $inputs {
        [$cell findITerm $pin] connect $net
    }
    [$cell findITerm Y] connect $output
    $cell setLocation {*}[centre $at]
    $cell setPlacementStatus PLACED
    lappend ::added $cell
    return $cell
}

proc add_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "feco: net $name could not be created"
    }
    $net setSigType SIGNAL
    return $net
}

set idle [concat [registers u_idle/pwr_idle 1] [registers u_idle/quiet_cycles 8]]
set held(cw) [registers u_rsa_cw/held_count 6]
set held(ccw) [registers u_rsa_ccw/held_count 6]
foreach lane {cw ccw} {
    foreach reg $held($lane) {
        if {[$reg findITerm QN] eq "NULL"} {
            error "feco: [$reg getName] has no QN output"
        }
    }
}

# no slot held: all twelve held_count bits 0
set added {}
set terms {}
foreach lane {cw ccw} {
    foreach part {0 1} {
        set regs [lrange $held($lane) [expr {3 * $part}] [expr {3 * $part + 2}]]
        set out [add_net feco_${lane}_free_${part}_out]
        add_cell feco_${lane}_free_$part AND3x1_ASAP7_75t_R \
            [list A [net_of [lindex $regs 0] QN] B [net_of [lindex $regs 1] QN] C [net_of [lindex $regs 2] QN]] \
            $out $regs
        lappend terms $out
    }
}
set free [add_net feco_slots_free_out]
add_cell feco_slots_free AND4x2_ASAP7_75t_R [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2] \
    D [lindex $terms 3]] $free $idle

# each u_idle register loads its old next state only with no slot held
foreach reg $idle {
    set d [$reg findITerm D]
    set old [$d getNet]
    set name feco_idle_d[lsearch $idle $reg]
    set out [add_net ${name}_out]
    $d disconnect
    $d connect $out
    add_cell $name AND2x2_ASAP7_75t_R [list A $old B $free] $out [list $reg]
}
note "cells added: [llength $added]"
foreach cell $added {
    note "  [$cell getName] [[$cell getMaster] getName]"
}

# legalize the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach cell $added {
    lassign [$cell getLocation] x y
    note [format "  %s placed at (%.3f, %.3f) um" [$cell getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# no start cell may have moved or changed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists patch_before($name)] && $patch_before($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        note "  moved or changed: $name"
        incr moved
    }
}
note "start cells moved or changed: $moved"
if {$moved > 0} {
    error "feco: $moved start cells moved or changed"
}

close $report
