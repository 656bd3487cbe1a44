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

proc tree::arrival {inst pin} {
    set name [string map {[ \\[ ] \\]} "[$inst getName]/$pin"]
    return [get_property [get_pins $name] arrival_max_rise]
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
