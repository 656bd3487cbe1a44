set total_limit_pct 3.0
set nets {VDD VSS}

proc fail {message} {
    puts "ir_spread: FAIL, $message"
    exit 1
}

proc read_file {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

# only the settings lines of the sign-off script are evaluated, in a safe interpreter, so that
# its own read_db and analyze_power_grid never run here
proc read_settings {path net} {
    set reader [interp create -safe]
    $reader eval {namespace eval ::so {}}
    foreach line [split [read_file $path] "\n"] {
        if {[regexp {^set ::so::(net|volts|watts|ohms|sources) } $line]} {
            $reader eval $line
        }
    }
    set settings {}
    foreach name {net volts watts ohms sources} {
        if {![$reader eval [list info exists ::so::$name]]} {
            interp delete $reader
            error "$path sets no ::so::$name"
        }
        dict set settings $name [$reader eval [list set ::so::$name]]
    }
    interp delete $reader

    if {[dict get $settings net] ne $net} {
        error "$path is for net [dict get $settings net], not $net"
    }
    if {![string is double -strict [dict get $settings volts]] || [dict get $settings volts] <= 0} {
        error "$path: supply [dict get $settings volts] V is not a voltage"
    }
    foreach name {watts ohms} {
        set pairs [dict get $settings $name]
        if {[llength $pairs] == 0 || [llength $pairs] % 2} {
            error "$path: ::so::$name is not a list of names and values"
        }
        foreach {key value} $pairs {
            if {![string is double -strict $value] || $value < 0} {
                error "$path: ::so::$name gives $key the value $value"
            }
        }
    }
    if {[llength [dict get $settings sources]] == 0} {
        error "$path: ::so::sources is empty"
    }
    foreach source [dict get $settings sources] {
        if {[llength $source] != 2 || [llength [lindex $source 1]] != 4} {
            error "$path: source $source is not a layer and a box"
        }
    }
    return $settings
}

proc bank_drop_pct {path net} {
    set pattern "\"name\": *\"drop/$net\",\[^\}\]*\"text\": *\"(\[0-9.\]+) %"
    if {![regexp $pattern [read_file $path] -> percent]} {
        error "$path: no drop/$net item that starts with a percentage"
    }
    return $percent
}

proc overlap {first second} {
    lassign $first ax1 ay1 ax2 ay2
    lassign $second bx1 by1 bx2 by2
    set x1 [expr {max($ax1, $bx1)}]
    set y1 [expr {max($ay1, $by1)}]
    set x2 [expr {min($ax2, $bx2)}]
    set y2 [expr {min($ay2, $by2)}]
    if {$x1 >= $x2 || $y1 >= $y2} {
        return {}
    }
    return [list $x1 $y1 $x2 $y2]
}

proc placed_box {inst box} {
    lassign $box x1 y1 x2 y2
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    if {$orient ni {R0 MX MY R180}} {
        error "[$inst getName] is placed $orient, which this check does not transform"
    }
    lassign [$inst getLocation] x y
    return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
}

if {[catch {

# inputs
foreach name {TOP_SIGNOFF_OUT BANK_IR_REPORT IR_SPREAD_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set out $::env(TOP_SIGNOFF_OUT)
set work $::env(IR_SPREAD_WORK)
file mkdir $work

set limits_file [file join [file dirname [info script]] .. signoff porlock_ha.limits.toml]
if {![regexp -line {^ir_drop_pct *= *([0-9.]+)} [read_file $limits_file] -> top_limit_pct]} {
    error "$limits_file gives no ir_drop_pct"
}

foreach net $nets {
    dict set settings $net [read_settings [file join $out ir $net.tcl] $net]
    dict set bank_pct $net [bank_drop_pct $::env(BANK_IR_REPORT) $net]
}

read_db [file join $out layout final.odb]
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]

# banks and their pin shapes
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend banks $inst
    }
}
if {[llength $banks] == 0} {
    error "the top holds no hardened partition"
}

foreach inst $banks {
    set bank [$inst getName]
    foreach net $nets {
        set iterm [$inst findITerm $net]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
            error "$bank pin $net is not on net $net"
        }
        set boxes {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m6} {
                    lappend boxes [placed_box $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                }
            }
        }
        if {[llength $boxes] == 0} {
            error "$bank has no $net pin shape on M6"
        }
        dict set pin_boxes $bank $net $boxes
    }
}

# crossings with the top's M7 straps
set crossings_by_bank {}
foreach net $nets {
    set straps {}
    set vias {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq "M7"} {
                    lappend straps $rect
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
                lappend vias $rect
            }
        }
    }
    if {[llength $straps] == 0} {
        error "net $net has no strap on M7"
    }

    foreach inst $banks {
        set bank [$inst getName]
        set crossings {}
        foreach pin [dict get $pin_boxes $bank $net] {
            foreach strap $straps {
                set crossing [overlap $pin $strap]
                if {$crossing ne ""} {
                    dict set crossings $crossing 1
                }
            }
        }
        set bank_outline [placed_box $inst [list 0 0 [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]]
        set bank_vias {}
        foreach via $vias {
            if {[overlap $via $bank_outline] ne ""} {
                lappend bank_vias $via
            }
        }
        set connected {}
        set unconnected 0
        foreach crossing [dict keys $crossings] {
            set found 0
            foreach via $bank_vias {
                if {[overlap $via $crossing] ne ""} {
                    set found 1
                    break
                }
            }
            if {$found} {
                lappend connected $crossing
            } else {
                incr unconnected
            }
        }
        if {[llength $connected] == 0} {
            error "$bank takes no $net current from the top, no M6 to M7 via at any crossing"
        }
        dict set crossings_by_bank $net $bank $connected
        dict set unconnected_crossings $net $bank $unconnected
    }
}

# the bank's pins leave the net and their shapes stay in the grid as plain wires, because PSM
# would tie all pin shapes to one instance node through 1 mOhm each and so short them together
foreach inst $banks {
    foreach net $nets {
        set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
        foreach box [dict get $pin_boxes [$inst getName] $net] {
            odb::dbSBox_create $wire $m6 {*}$box STRIPE
        }
        [$inst findITerm $net] disconnect
    }
}

# one load instance per crossing
# the load masters are read from a LEF file, because a library made in odb after read_db stays
# unknown to the timing network and PSM then crashes when it looks up the load's cell
set dbu [$block getDbUnitsPerMicron]
set masters {}
foreach net $nets {
    foreach bank [dict keys [dict get $crossings_by_bank $net]] {
        foreach crossing [dict get $crossings_by_bank $net $bank] {
            lassign $crossing x1 y1 x2 y2
            dict set masters ir_spread_load_${net}_[expr {$x2 - $x1}]x[expr {$y2 - $y1}] \
                [list $net [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        }
    }
}
set lef_file [file join $work ir_spread_loads.lef]
set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
dict for {master_name master} $masters {
    lassign $master net width height
    set use [expr {[[$block findNet $net] getSigType] eq "GROUND" ? "GROUND" : "POWER"}]
    set size [format "%.4f BY %.4f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    set rect [format "0 0 %.4f %.4f" [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
    puts $lef "MACRO $master_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $size ;\n  SYMMETRY X Y ;"
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT $rect ;\n    END\n  END $net"
    puts $lef "END $master_name\n"
}
puts $lef "END LIBRARY"
close $lef
read_lef -library $lef_file

set load_names {}
foreach net $nets {
    foreach bank [dict keys [dict get $crossings_by_bank $net]] {
        set index 0
        foreach crossing [dict get $crossings_by_bank $net $bank] {
            lassign $crossing x1 y1 x2 y2
            set master [$db findMaster ir_spread_load_${net}_[expr {$x2 - $x1}]x[expr {$y2 - $y1}]]
            if {$master eq "NULL"} {
                error "$lef_file gave no load master for a $net crossing of $bank"
            }
            set name ir_spread_${bank}_${net}_[incr index]
            set load [odb::dbInst_create $block $master $name]
            $load setLocation $x1 $y1
            $load setPlacementStatus FIRM
            [$load findITerm $net] connect [$block findNet $net]
            dict set load_names $net $name [list $bank $crossing]
        }
    }
}

# analysis per net
set status PASS
foreach net $nets {
    set start [clock seconds]
    set volts [dict get $settings $net volts]
    set watts [dict get $settings $net watts]
    set net_object [$block findNet $net]

    dict for {layer ohms} [dict get $settings $net ohms] {
        set layer_object [$tech findLayer $layer]
        if {$layer_object eq "NULL"} {
            error "layer $layer of the resistance list is not in the technology"
        }
        $layer_object setResistance $ohms
    }
    foreach supply [$block getNets] {
        if {[$supply getSigType] eq "POWER"} {
            set_pdnsim_net_voltage -net [$supply getName] -voltage $volts
        } elseif {[$supply getSigType] eq "GROUND"} {
            set_pdnsim_net_voltage -net [$supply getName] -voltage 0
        }
    }

    set bank_names [lmap inst $banks {$inst getName}]
    set expected_watts 0.0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {$name in $bank_names || ![dict exists $watts $name]} {
            continue
        }
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
        if {[$inst findITerm $net] ne "NULL" && [[$inst findITerm $net] getNet] eq $net_object} {
            set expected_watts [expr {$expected_watts + [dict get $watts $name]}]
        }
    }
    foreach bank $bank_names {
        if {![dict exists $watts $bank]} {
            error "the $net power list has no entry for $bank"
        }
        set crossings [dict get $crossings_by_bank $net $bank]
        set share [expr {[dict get $watts $bank] / [llength $crossings]}]
        for {set index 1} {$index <= [llength $crossings]} {incr index} {
            psm::set_inst_power [$block findInst ir_spread_${bank}_${net}_$index] [sta::cmd_scene] $share
        }
        set expected_watts [expr {$expected_watts + [dict get $watts $bank]}]
        puts [format "%s %s: %d crossings with the M7 straps, %d of them without a via, %.4f mA each (%.5f W)" \
            $net $bank [llength $crossings] [dict get $unconnected_crossings $net $bank] \
            [expr {1000.0 * $share / $volts}] [dict get $watts $bank]]
    }

    # PSM feeds a net through all of its pins, so the pins become wires and the sources the only pin
    set wire [odb::dbSWire_create $net_object ROUTED]
    foreach port [$net_object getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    set port [lindex [$net_object getBTerms] 0]
    if {$port eq ""} {
        set port [odb::dbBTerm_create $net_object ir_spread_source]
    }
    set pin [odb::dbBPin_create $port]
    foreach source [dict get $settings $net sources] {
        odb::dbBox_create $pin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
    }
    $pin setPlacementStatus FIRM

    set voltage_file [file join $work $net.voltage.csv]
    file delete $voltage_file
    tee -variable psm_report [list analyze_power_grid -net $net -voltage_file $voltage_file]
    if {![regexp {Worstcase IR drop: *([-0-9.eE+]+) V} $psm_report -> psm_worst]
        || ![regexp {Total power *: *([-0-9.eE+]+) W} $psm_report -> psm_watts]} {
        error "PSM printed no IR report for $net"
    }
    if {abs($psm_watts - $expected_watts) > 0.01 * $expected_watts} {
        error [format "PSM analyzed %.4g W on %s, the power list gives %.4g W" $psm_watts $net $expected_watts]
    }

    # worst node and the loads in the voltage file
    set lines [split [string trim [read_file $voltage_file]] "\n"]
    if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "$voltage_file does not start with the expected header"
    }
    set worst -1.0
    set found_loads {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            error "$voltage_file: unread line $line"
        }
        lassign $fields instance terminal layer x y voltage
        if {$instance in $bank_names} {
            error "$instance still has a node of its own in $voltage_file"
        }
        set drop [expr {[$net_object getSigType] eq "GROUND" ? $voltage : $volts - $voltage}]
        if {$drop > $worst} {
            set worst $drop
            set worst_place "$instance ($x, $y)"
        }
        if {[dict exists $load_names $net $instance]} {
            lassign [dict get $load_names $net $instance] bank crossing
            lassign $crossing x1 y1 x2 y2
            if {abs($x - ($x1 + $x2) / 2.0 / $dbu) > 0.002 || abs($y - ($y1 + $y2) / 2.0 / $dbu) > 0.002} {
                error "$instance has its node at ($x, $y), not at its crossing"
            }
            dict set found_loads $instance 1
        }
    }
    set load_count [llength [dict keys [dict get $load_names $net]]]
    if {[dict size $found_loads] != $load_count} {
        error "$voltage_file lists [dict size $found_loads] of the $load_count $net loads"
    }

    # the worst node of the whole grid is a loaded node, so the two figures must agree to the
    # three digits that PSM prints
    if {abs($psm_worst - $worst) > 0.006 * $worst + 1e-5} {
        error [format "PSM reports a worst %s drop of %.3g V, the voltage file %.4g V" $net $psm_worst $worst]
    }
    set top_pct [expr {100.0 * $worst / $volts}]
    set sum_pct [expr {$top_pct + [dict get $bank_pct $net]}]
    set verdict [expr {$top_pct <= $top_limit_pct && $sum_pct <= $total_limit_pct ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set status FAIL
    }
    puts [format "%s: %d loads, each at its crossing in %s, %.3g W analyzed" \
        $net $load_count [file tail $voltage_file] $psm_watts]
    puts [format "%s: worst drop %.3f %% (%.2f mV) at %s, solved in %d s" \
        $net $top_pct [expr {1000.0 * $worst}] $worst_place [expr {[clock seconds] - $start}]]
    puts [format "%s: top %.3f %% (at most %s), top and bank %.3f + %.3f = %.3f %% (at most %.0f), %s" \
        $net $top_pct $top_limit_pct $top_pct [dict get $bank_pct $net] $sum_pct $total_limit_pct $verdict]
}

} message]} {
    fail $message
}

puts "ir_spread: $status"
exit [expr {$status eq "PASS" ? 0 : 1}]
