# targets
# utilization is planned at 53% after the tree and repair; they added 5% to the
# placed cell area in a trial run, and 10% leaves room for routing repair
set target_utilization 53.0
set utilization_tolerance 2.0
set growth_after_placement 1.10
set keepout_width {fakeram7_64x256 5.0 fakeregfile_32x46 3.0}
set line_sram_orient MY
set line_sram_channel 10.8
set signal_layer M5
set supply_layer M6
set top_layer M6
set chains {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]}}
set sync_first_stage {*sync*stage1*}

set misses 0
proc miss {message} {
    global misses
    incr misses
    puts "MISS: $message"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source [file join [file dirname [info script]] .. flow common floorplan_util.tcl]
proc area_um2 {box} { return [expr {[microns [$box dx]] * [microns [$box dy]]}] }

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "outline %.3f x %.3f um, core %.3f x %.3f um" [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [area_um2 $core]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set projected [expr {100.0 * ($growth_after_placement * $cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% placed (cells %.0f um2, macros %.0f um2, core %.0f um2), %.1f%% projected after tree and repair" \
    $placed $cell_area $macro_area $core_area $projected]
if {abs($projected - $target_utilization) > $utilization_tolerance} {
    miss [format "projected utilization %.1f%% is outside %.0f +- %.0f%%" $projected $target_utilization $utilization_tolerance]
}

# macros and keep-outs
foreach inst $macros {
    set name [[$inst getMaster] getName]
    set box [$inst getBBox]
    set edge [macro_pin_edge $inst]
    puts [format "macro %s (%s) %s at %.3f %.3f, pins %s" [$inst getName] $name [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] $edge]
    if {$name eq "fakeram7_64x256"} {
        if {[$inst getOrient] ne $line_sram_orient} {
            miss "line SRAM [$inst getName] is [$inst getOrient], not $line_sram_orient"
        }
        if {[$box xMin] != [$core xMin] || [microns [expr {[$box yMin] - [$core yMin]}]] > $line_sram_channel + 0.1} {
            miss "line SRAM [$inst getName] is not in the core's south-west corner"
        }
        if {$edge ne "east"} {
            miss "line SRAM [$inst getName] has its pins on the $edge edge"
        }
    }
    if {$name eq "fakeregfile_32x46" && [$box xMin] < ([$die xMin] + [$die xMax]) / 2} {
        miss "header SRAM [$inst getName] is not in the inner (east) half"
    }
    if {![dict exists $keepout_width $name]} continue

    set width [dict get $keepout_width $name]
    lassign [pin_edge_strip $inst $width] x1 y1 x2 y2
    set covered 0
    foreach blockage [$block getBlockages] {
        set shape [$blockage getBBox]
        if {[microns [$shape xMin]] <= $x1 + 0.01 && [microns [$shape yMin]] <= $y1 + 0.01
            && [microns [$shape xMax]] >= $x2 - 0.01 && [microns [$shape yMax]] >= $y2 - 0.01} {
            set covered 1
        }
    }
    set inside 0.0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock] || [string match TAPCELL* [[$other getMaster] getName]]} continue
        set cell [$other getBBox]
        set dx [expr {min([microns [$cell xMax]], $x2) - max([microns [$cell xMin]], $x1)}]
        set dy [expr {min([microns [$cell yMax]], $y2) - max([microns [$cell yMin]], $y1)}]
        if {$dx > 0 && $dy > 0} { set inside [expr {$inside + $dx * $dy}] }
    }
    set share [expr {100.0 * $inside / (($x2 - $x1) * ($y2 - $y1))}]
    puts [format "  keep-out %.1f um on the %s edge: %s, %.0f%% filled" $width $edge \
        [expr {$covered ? "present" : "absent"}] $share]
    if {!$covered} {
        miss "no $width um keep-out on the pin edge of [$inst getName]"
    } elseif {$share > 10.0} {
        miss [format "keep-out of %s is %.0f%% filled" [$inst getName] $share]
    }
}

# pins
set half [expr {([$die xMin] + [$die xMax]) / 2}]
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne $supply_layer} { miss "supply pin $name on $layer" }
                continue
            }
            incr signal_pins
            if {$layer ne $signal_layer} { miss "pin $name on $layer" }
            if {[$box yMin] != [$die yMin]} { miss "pin $name is not on the south edge" }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[string match xd*_data* $name] && $x > $half} { miss "data pin $name in the inner half" }
            if {$name eq "clk" && [microns [expr {[$die xMax] - $x}]] > 5.0} { miss "clk is not at the inner corner" }
        }
    }
    if {!$supply && [llength [$bterm getBPins]] == 0} { miss "port $name has no pin" }
}
puts "pins: $signal_pins signal pins checked"

# routing layers
set configured [expr {[info exists ::env(MAX_ROUTING_LAYER)] ? $::env(MAX_ROUTING_LAYER) : "unset"}]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
puts "routing layers: MAX_ROUTING_LAYER $configured"
if {$configured ne $top_layer} {
    miss "MAX_ROUTING_LAYER is $configured, not $top_layer"
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {[$box isVia]} continue
            if {[$layer getRoutingLevel] > $top_level} { miss "[$net getName] has shapes on [$layer getName]" ; break }
        }
    }
}

# scan chains
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $iterm]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[string match SDFH* [$master getName]]} {
        dict set scan_flops [$inst getName] 0
    } else {
        lappend plain_flops [$inst getName]
    }
}
if {[llength $plain_flops]} {
    miss "[llength $plain_flops] flops are not scan flops, such as [lindex $plain_flops 0]"
}
set lengths {}
foreach chain $chains {
    lassign $chain scan_in scan_out
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set last ""
    while 1 {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            miss "chain $scan_in breaks after [expr {$last eq {} ? $scan_in : $last}] with [llength $loads] scan loads"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            if {[$load getName] ne $scan_out} { miss "chain $scan_in ends at [$load getName]" }
            if {[string match $sync_first_stage $last]} { miss "chain $scan_in ends on synchroniser stage $last" }
            break
        }
        set inst [$load getInst]
        set last [$inst getName]
        if {[dict get $scan_flops $last]} {
            miss "chain $scan_in loops at $last"
            break
        }
        dict set scan_flops $last 1
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
}
set off_chain 0
dict for {name on_chain} $scan_flops {
    if {!$on_chain} { incr off_chain }
}
puts "scan: [dict size $scan_flops] scan flops, chains of [join $lengths {, }], $off_chain on no chain"
if {$off_chain} {
    miss "$off_chain scan flops are on no chain"
}

puts "check_floorplan: $misses misses"
if {$misses} {
    exit 1
}
