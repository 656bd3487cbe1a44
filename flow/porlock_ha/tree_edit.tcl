namespace eval tree {}
proc tree::master_name {iterm} {
    return [[[$iterm getInst] getMaster] getName]
}

# the clock gate above a register, through the tree's buffers
proc tree::gate_of {inst} {
    set iterm [$inst findITerm CLK]
    while {$iterm ne "NULL"} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "NULL" }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "NULL" }
        set name [tree::master_name $driver]
        if {[string match ICG* $name]} { return [$driver getInst] }
        if {![string match BUF* $name]} { return "NULL" }
        set iterm [[$driver getInst] findITerm A]
    }
    return "NULL"
}

# the database keeps a name's brackets escaped, as get_pins wants them
proc tree::arrival {inst pin} {
    return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# move a gate's clock input up the tree, one buffer at a time, while it gains no more than
# shift ps, so that its registers come no earlier than the budget needs
proc tree::move_up {gate shift} {
    set iterm [$gate findITerm CLK]
    set start [tree::arrival $gate CLK]
    set moved 0
    while {1} {
        set net [$iterm getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [tree::master_name $driver]]} break
        $iterm disconnect
        $iterm connect [[[$driver getInst] findITerm A] getNet]
        estimate_parasitics -placement
        if {$start - [tree::arrival $gate CLK] > $shift} {
            $iterm disconnect
            $iterm connect $net
            estimate_parasitics -placement
            break
        }
        incr moved
    }
    return [list $moved [expr {$start - [tree::arrival $gate CLK]}]]
}

# a placed clock driver at (x, y) in dbu, fed from net; returns its output net
proc tree::add_driver {name x y input kind {level 0}} {
    variable buffer
    variable nodes
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $buffer $name]
    $inst setLocation [expr {$x - [$buffer getWidth] / 2}] [expr {$y - [$buffer getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    lappend tree::touched [$input getName]
    # the net takes a name of its own: a SPEF node such as clk_leaf_60:16 on a net that shares its
    # driver's name reads as a pin of that driver, and 1,542 drivers then lost their parasitics
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    lappend nodes [list $output $x $y $kind $level]
    return $output
}

# split the box in halves along its longer side until it is no larger than size, with a driver at
# the centre of each half; the last drivers are the taps
proc tree::htree {name net box size level} {
    lassign $box x0 y0 x1 y1
    if {max($x1 - $x0, $y1 - $y0) <= $size} {
        return {}
    }
    if {$x1 - $x0 >= $y1 - $y0} {
        set middle [expr {($x0 + $x1) / 2}]
        set halves [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
    } else {
        set middle [expr {($y0 + $y1) / 2}]
        set halves [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
    }
    set taps {}
    foreach half $halves side {0 1} {
        lassign $half hx0 hy0 hx1 hy1
        set child [tree::add_driver ${name}_$side [expr {($hx0 + $hx1) / 2}] [expr {($hy0 + $hy1) / 2}] $net spine $level]
        set below [tree::htree ${name}_$side $child $half $size [expr {$level + 1}]]
        if {![llength $below]} {
            lset tree::nodes end 3 leaf
            lappend taps $child
        } else {
            lappend taps {*}$below
        }
    }
    return $taps
}

proc tree::centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the node of a kind nearest to (x, y)
proc tree::nearest {x y kind} {
    variable nodes
    set best {}
    set best_distance {}
    foreach node $nodes {
        if {[lindex $node 3] ne $kind} continue
        set distance [expr {abs([lindex $node 1] - $x) + abs([lindex $node 2] - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $node
            set best_distance $distance
        }
    }
    return $best
}

# input pin of the driver of a net
proc tree::parent {net} {
    return [[[$net getFirstOutput] getInst] findITerm A]
}

# late arrival of the rising clock edge at one corner, in ps
proc tree::corner_arrival {iterm corner} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    get_property $pin arrival_max_rise
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    set arrival ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [$path tag] 1] eq $corner} {
            set arrival [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return $arrival
}

# register clock pins below a net, through the tree's buffers
proc tree::registers_below {net} {
    set found {}
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            lappend found {*}[tree::registers_below [[$inst findITerm Y] getNet]]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
            lappend found $iterm
        }
    }
    return $found
}

proc tree::mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc tree::mean_arrival {iterms corner} {
    return [tree::mean [lmap iterm $iterms { tree::corner_arrival $iterm $corner }]]
}

proc tree::output_arrival {net corner} {
    return [tree::corner_arrival [$net getFirstOutput] $corner]
}

proc tree::node_of {net} {
    variable nodes
    foreach node $nodes {
        if {[lindex $node 0] eq $net} { return $node }
    }
    return {}
}

# a delay stage more or less between the centre and the spine's root
proc tree::add_delay_stage {} {
    variable delay_end
    variable delay_count
    set root_input [[[ord::get_db_block] findInst clk_spine] findITerm A]
    lassign [tree::centre_of [$root_input getInst]] x y
    set net [tree::add_driver clk_delay_[incr delay_count] $x $y $delay_end delay]
    $root_input disconnect
    $root_input connect $net
    set delay_end $net
}

proc tree::remove_delay_stage {} {
    variable delay_end
    variable nodes
    set root_input [[[ord::get_db_block] findInst clk_spine] findITerm A]
    set stage [[$delay_end getFirstOutput] getInst]
    set input [[$stage findITerm A] getNet]
    $root_input disconnect
    $root_input connect $input
    set index [lsearch -index 0 $nodes $delay_end]
    set nodes [lreplace $nodes $index $index]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $delay_end
    set delay_end $input
}

# Gates hang on a branch of a tree node: a buffer next to the node's driver, so that the H-tree nets
# carry one short extra load each. A gate takes the branch net itself (direct), or a gate driver on
# it placed among its gates (driven), which comes one stage later.
proc tree::branch_of {node} {
    variable branches
    lassign $node net x y
    if {[dict exists $branches $net]} {
        return [dict get $branches $net]
    }
    set name clk_branch_[string range [[[$net getFirstOutput] getInst] getName] 4 end]
    set branch [tree::add_driver $name $x $y $net branch]
    dict set branches $net $branch
    return $branch
}

proc tree::hang_gate {iterm node option} {
    variable gate_drivers
    variable touched
    set branch [tree::branch_of $node]
    if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
    }
    $iterm disconnect
    if {$option eq "direct"} {
        $iterm connect $branch
        lappend touched [$branch getName]
        return
    }
    set reach [expr {$::env(TOP_GATE_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    lassign [tree::centre_of [$iterm getInst]] x y
    foreach load [$branch getITerms] {
        if {![$load isInputSignal]} continue
        set driver [$load getInst]
        if {![string match clk_gates_* [$driver getName]]} continue
        set output [[$driver findITerm Y] getNet]
        lassign [tree::centre_of $driver] driver_x driver_y
        if {[llength [$output getITerms]] - 1 < $::env(TOP_GATE_FANOUT) \
                && abs($driver_x - $x) + abs($driver_y - $y) <= $reach} {
            $iterm connect $output
            lappend touched [$output getName]
            return
        }
    }
    set output [tree::add_driver clk_gates_[incr gate_drivers] $x $y $branch gates]
    $iterm connect $output
    lappend touched [$output getName]
}

# where a gate hangs now: its node and option
proc tree::hung_at {iterm} {
    set driver [[$iterm getNet] getFirstOutput]
    set option direct
    if {[string match clk_gates_* [[$driver getInst] getName]]} {
        set option driven
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    return [list [tree::node_of $feed] $option]
}

# drivers of the tree left without loads go, up to the trunk
proc tree::drop_idle_drivers {} {
    variable nodes
    variable branches
    set dropped 1
    while {$dropped} {
        set dropped 0
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {![string match clk_* $name] || [string match clk_trunk_* $name] || $name eq "clk_centre"} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [llength [$output getITerms]] > 1} continue
            set index [lsearch -index 0 $nodes $output]
            if {$index >= 0} { set nodes [lreplace $nodes $index $index] }
            dict for {net branch} $branches {
                if {$branch eq $output} { dict unset branches $net }
            }
            lappend tree::touched [[[$inst findITerm A] getNet] getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set dropped 1
        }
    }
}

# expected arrival at a gate's clock pin if it hung on a node's branch: that of the gates there now,
# else the node's arrival plus one stage (direct) or two (driven); empty where the branch or the
# gate drivers near the gate are full
proc tree::expected_arrival {node option gate at_net node_arrival} {
    variable branches
    set net [lindex $node 0]
    set stages [expr {$option eq "direct" ? 1 : 2}]
    set estimate [expr {$node_arrival + $stages * $::env(TOP_TREE_STAGE)}]
    if {![dict exists $branches $net]} {
        return $estimate
    }
    set branch [dict get $branches $net]
    set clock_pin [$gate findITerm CLK]
    if {$option eq "direct"} {
        if {[$clock_pin getNet] eq $branch} {
            return [tree::mean [dict get $at_net $branch]]
        }
        if {[tree::gate_count $branch] >= $::env(TOP_GATE_DIRECT)} {
            return {}
        }
        if {[dict exists $at_net $branch]} {
            return [tree::mean [dict get $at_net $branch]]
        }
        return $estimate
    }
    set reach [expr {$::env(TOP_GATE_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
    lassign [tree::centre_of $gate] x y
    foreach load [$branch getITerms] {
        set driver [$load getInst]
        if {![$load isInputSignal] || ![string match clk_gates_* [$driver getName]]} continue
        set output [[$driver findITerm Y] getNet]
        lassign [tree::centre_of $driver] driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
        if {[$clock_pin getNet] ne $output && [tree::gate_count $output] >= $::env(TOP_GATE_FANOUT)} continue
        if {[dict exists $at_net $output]} {
            return [tree::mean [dict get $at_net $output]]
        }
    }
    return $estimate
}

proc tree::gate_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# clusters of at most size pins, by halving along the longer side at the median
proc tree::clusters {pins size} {
    if {[llength $pins] <= $size} {
        return [list $pins]
    }
    set xs [lmap iterm $pins { lindex [tree::centre_of [$iterm getInst]] 0 }]
    set ys [lmap iterm $pins { lindex [tree::centre_of [$iterm getInst]] 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -integer -index 1 [lmap iterm $pins { list $iterm [lindex [tree::centre_of [$iterm getInst]] $axis] }]]
    set half [expr {[llength $sorted] / 2}]
    set low [lmap entry [lrange $sorted 0 [expr {$half - 1}]] { lindex $entry 0 }]
    set high [lmap entry [lrange $sorted $half end] { lindex $entry 0 }]
    return [concat [tree::clusters $low $size] [tree::clusters $high $size]]
}

# the candidate nearest to a gate at each kind and level
proc tree::nearest_by_level {gate candidates} {
    lassign [tree::centre_of $gate] x y
    set nearest [dict create]
    foreach node $candidates {
        lassign [dict get $node record] net node_x node_y kind level
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {![dict exists $nearest $kind,$level] || [lindex [dict get $nearest $kind,$level] 0] > $distance} {
            dict set nearest $kind,$level [list $distance $node]
        }
    }
    return [lmap entry [dict values $nearest] { lindex $entry 1 }]
}

# parasitics again for the tree nets changed since the last call only
proc tree::refresh {} {
    variable touched
    set block [ord::get_db_block]
    foreach name [lsort -unique $touched] {
        if {[$block findNet $name] ne "NULL"} {
            est::estimate_parasitic_net [get_nets $name]
        }
    }
    set touched {}
}

# Gates by corner: the arrival at the clock pin (now) and the error of the mean register arrival
# against the target, the bank pins' mean plus the bank's insertion; with the arrivals at each gate
# net (at_net) and the targets.
proc tree::gate_state {gates bank_pins insertion corners} {
    set targets [dict create]
    foreach name $corners {
        dict set targets $name [expr {[tree::mean_arrival $bank_pins $name] + [dict get $insertion $name]}]
    }
    set state [dict create targets $targets gates {} at_net {}]
    foreach name $corners {
        dict set state at_net $name {}
    }
    dict for {gate registers} $gates {
        set clock_pin [$gate findITerm CLK]
        set net [$clock_pin getNet]
        foreach name $corners {
            set now [tree::corner_arrival $clock_pin $name]
            dict set state gates $gate $name now $now
            dict set state gates $gate $name error [expr {[tree::mean_arrival $registers $name] - [dict get $targets $name]}]
            set list [dict get $state at_net $name]
            dict lappend list $net $now
            dict set state at_net $name $list
        }
    }
    return $state
}

# the larger error over the corners, each scaled to the first corner by the ratio of the targets
proc tree::score {errors targets corners} {
    set first [dict get $targets [lindex $corners 0]]
    set score 0.0
    foreach {name error} [concat {*}$errors] {
        set score [expr {max($score, abs($error) * $first / [dict get $targets $name])}]
    }
    return $score
}

# tree nodes that gates can hang below, with their output arrival at each corner
proc tree::candidates {corners} {
    variable nodes
    set found {}
    foreach node $nodes {
        if {[lindex $node 3] ni {delay spine leaf}} continue
        set arrival [dict create]
        foreach name $corners {
            dict set arrival $name [tree::output_arrival [lindex $node 0] $name]
        }
        lappend found [dict create record $node arrival $arrival]
    }
    return $found
}
