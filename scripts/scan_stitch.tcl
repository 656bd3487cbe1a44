namespace eval scan {
    variable flop_pattern {^DFFHQNx([0-9])_ASAP7_75t_(.*)$}
    variable sync_first_stage {*sync*stage1*}
}

proc scan::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 901 "scan: no master $name"
    }
    return $master
}

proc scan::port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 902 "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc scan::is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc scan::is_buffer {inst} {
    return [regexp {^BUFx} [[$inst getMaster] getName]]
}

proc scan::signal_iterms {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        lappend found $iterm
    }
    return $found
}

proc scan::replace_one {block inst master scan_enable} {
    set name [$inst getName]
    set connections {}
    foreach iterm [scan::signal_iterms $inst] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]

    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    if {$status ne "NONE"} {
        $scan_inst setPlacementStatus $status
    }
    odb::dbInst_destroy $inst
}

# swap DFFHQNxN for SDFHxN of the same Vt, with SE on the scan enable port
proc scan_replace_flops {scan_enable_port} {
    set block [ord::get_db_block]
    set scan_enable [scan::port_net $scan_enable_port]

    set swapped 0
    set refused {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        # a scan flop from synthesis would have its SE and SI tied
        if {[scan::is_scan_flop $inst]} {
            utl::error FLW 907 "scan: [$inst getName] is a scan flop before the swap"
        }
        if {[regexp $::scan::flop_pattern $master_name -> drive flavor]} {
            set drive [expr {min($drive, 4)}]
            scan::replace_one $block $inst [scan::master SDFHx${drive}_ASAP7_75t_$flavor] $scan_enable
            incr swapped
        } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master_name]} {
            lappend refused "[$inst getName] ($master_name)"
        }
    }

    # a flop with a reset or a Q output has no scan twin in the kit
    if {[llength $refused]} {
        utl::error FLW 903 "scan: [llength $refused] flops have no scan twin: [lrange $refused 0 9]"
    }
    utl::info FLW 904 "scan: $swapped flops replaced by scan flops"
    return $swapped
}

# the net a chain starts from: the port's own net, or the output of the port's input buffer
proc scan::chain_source {port} {
    set net [scan::port_net $port]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1 && [scan::is_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [scan::signal_iterms $buffer] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
        }
    }
    return $net
}

# drive the port from net, through its output buffer where there is one
proc scan::chain_sink {port net location} {
    set block [ord::get_db_block]
    set port_net [scan::port_net $port]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [scan::is_buffer [$driver getInst]]} {
        set input [[$driver getInst] findITerm A]
        set constant [$input getNet]
        $input disconnect
        $input connect $net
        scan::remove_tie $constant
        return
    }

    # the port leaves the constant that synthesis gave it
    set bterm [$block findBTerm $port]
    $bterm disconnect
    scan::remove_tie $port_net
    set label [string map {[ _ ] {}} $port]
    set port_net [odb::dbNet_create $block "${label}_net"]
    $bterm connect $port_net

    set flavor [lindex [split $::env(HOLD_BUF_CELL) _] end]
    set buffer [odb::dbInst_create $block [scan::master BUFx2_ASAP7_75t_$flavor] "${label}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
}

# a tie cell and its net go once nothing reads them
proc scan::remove_tie {net} {
    if {$net eq "NULL"} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    if {[llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}

proc scan::center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order one group of flops in columns, up the first, down the next, so that a
# chain with an even number of columns ends on the edge where it started
proc scan::column_order {flops columns} {
    set xs {}
    foreach inst $flops { lappend xs [lindex [scan::center $inst] 0] }
    set left [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left + 1)}]

    set keyed {}
    foreach inst $flops {
        lassign [scan::center $inst] x y
        set column [expr {min($columns - 1, int(double($x - $left) * $columns / $width))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# after the clock tree: the flops of one clock leaf net follow each other, the leaves in the
# order in which their members come in the column order
proc scan::leaf_order {flops columns} {
    set rank [dict create]
    set index 0
    foreach inst [scan::column_order $flops $columns] {
        dict set rank $inst $index
        incr index
    }
    set leaves [dict create]
    foreach inst $flops {
        set net [[$inst findITerm CLK] getNet]
        dict lappend leaves [expr {$net eq "NULL" ? "" : [$net getName]}] $inst
    }
    set keyed {}
    dict for {leaf members} $leaves {
        set sum 0
        foreach inst $members { incr sum [dict get $rank $inst] }
        lappend keyed [list [expr {double($sum) / [llength $members]}] [scan::column_order $members 2]]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend ordered {*}[lindex $entry 1]
    }
    return $ordered
}

# chains is a list of {scan_in_port scan_out_port}; the flops are split by x in
# equal shares, west to east. The kit's scan flop has only QN, so every stage
# of a chain inverts.
proc scan_stitch_chains {chains {column_pitch 5.4} {order column}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {[scan::is_scan_flop $inst]} {
            lappend flops [list [lindex [scan::center $inst] 0] $inst]
        }
    }
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    set count [llength $chains]
    if {$total < $count} {
        utl::error FLW 905 "scan: $total scan flops for $count chains"
    }

    set first 0
    set lengths {}
    foreach chain $chains {
        lassign $chain scan_in scan_out
        set index [llength $lengths]
        set last [expr {($index + 1) * $total / $count - 1}]
        set members {}
        foreach entry [lrange $flops $first $last] { lappend members [lindex $entry 1] }
        set first [expr {$last + 1}]

        set xs {}
        foreach inst $members { lappend xs [lindex [scan::center $inst] 0] }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set columns [expr {max(2, 2 * int(ceil($span / $column_pitch / 2)))}]
        set ordered [scan::${order}_order $members $columns]

        # a synchroniser's first stage must not drive the scan output
        set tail [lindex $ordered end]
        if {[string match $::scan::sync_first_stage [$tail getName]] && [llength $ordered] > 1} {
            set ordered [linsert [lrange $ordered 0 end-1] end-1 $tail]
        }

        set previous [scan::chain_source $scan_in]
        foreach inst $ordered {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} { $si disconnect }
            $si connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]__scan_qn"]
                $qn connect $previous
            }
        }
        scan::chain_sink $scan_out $previous [[lindex $ordered end] getLocation]
        lappend lengths [llength $ordered]
    }
    utl::info FLW 906 "scan: $total flops stitched in $count chains of [join $lengths {, }]"
    return $lengths
}
