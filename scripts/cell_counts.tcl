set level $::env(COUNT_LEVEL)
set title "cell counts $level"

proc fail {message} {
    global title
    puts "FAIL: $message"
    puts "$title: FAIL"
    exit 1
}

proc need_file {path} {
    if {$path eq "" || ![file isfile $path] || [file size $path] == 0} {
        fail "missing or empty file '$path'"
    }
}

proc group {number} {
    set text [format %d $number]
    while {[regsub {^([-]?\d+)(\d{3})} $text {\1,\2} text]} {}
    return $text
}

set netlist_file $::env(COUNT_NETLIST)
set odb_file $::env(COUNT_ODB)
set report_file $::env(COUNT_REPORT)
set units_by [expr {[info exists ::env(COUNT_UNITS_BY)] ? $::env(COUNT_UNITS_BY) : "names"}]
set partitions [expr {[info exists ::env(COUNT_PARTITIONS)] ? $::env(COUNT_PARTITIONS) : ""}]
set flat_file [expr {[info exists ::env(COUNT_FLAT_NETLIST)] ? $::env(COUNT_FLAT_NETLIST) : ""}]
if {$units_by ni {names cones}} {
    fail "COUNT_UNITS_BY must be names or cones, not '$units_by'"
}
need_file $netlist_file
need_file $odb_file
if {$flat_file ne ""} {
    need_file $flat_file
}

proc is_register {master} {
    return [regexp {^(DFF|SDF|DHL|DLL)} $master]
}

# synthesized netlist
# Leaf cells and child instances of every module. A type that no module of the file defines is a
# library cell, except the partitions, which the level below counts.
proc read_netlist {path} {
    set modules [dict create]
    set module ""
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[regexp {^module\s+\\?([^\s(]+)} $line -> name]} {
            set module $name
            dict set modules $module {}
            continue
        }
        if {[regexp {^endmodule} $line]} {
            set module ""
            continue
        }
        if {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type instance]} {
            dict lappend modules $module [list $type $instance]
        }
    }
    close $handle
    return $modules
}

proc count_module {modules module partitions} {
    set cells 0
    set registers 0
    foreach entry [dict get $modules $module] {
        lassign $entry type instance
        if {[dict exists $modules $type]} {
            lassign [count_module $modules $type $partitions] child_cells child_registers
            incr cells $child_cells
            incr registers $child_registers
        } elseif {$type ni $partitions} {
            incr cells
            incr registers [is_register $type]
        }
    }
    return [list $cells $registers]
}

set modules [read_netlist $netlist_file]
if {![dict exists $modules $level]} {
    fail "$netlist_file has no module $level"
}
set synthesized [dict create]
set top_cells 0
set top_registers 0
foreach entry [dict get $modules $level] {
    lassign $entry type instance
    if {[dict exists $modules $type]} {
        dict set synthesized $instance [count_module $modules $type $partitions]
    } elseif {$type ni $partitions} {
        incr top_cells
        incr top_registers [is_register $type]
    }
}
if {![dict size $synthesized]} {
    fail "$netlist_file keeps no unit of $level as a module"
}
dict set synthesized $level [list $top_cells $top_registers]
dict for {unit counts} $synthesized {
    if {$unit ne $level && [lindex $counts 0] == 0} {
        fail "unit $unit has no cells in $netlist_file"
    }
}

# flat netlist, whose total is the one that was placed
if {$flat_file ne ""} {
    set flat_modules [read_netlist $flat_file]
    if {![dict exists $flat_modules $level]} {
        fail "$flat_file has no module $level"
    }
    lassign [count_module $flat_modules $level $partitions] flat_cells flat_registers
    if {$flat_cells == 0} {
        fail "$flat_file has no cells"
    }
}

# placed database
read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    fail "$odb_file holds no block $level"
}

# Cells that the flow adds are told apart by their names: the tree builder's clkbuf_, clkload and
# delaybuf_, the resizer's hold buffers, and its repair and port buffers. Inside a kept module the
# resizer puts the module's path in front of the name.
set flow_kinds {
    tree   {^(clkbuf_|clkload\d|delaybuf_)}
    hold   {^hold\d+$}
    repair {^(place|rebuffer|clone|split|wire|load_slew|max_cap|max_length|fanout|input|output)\d*$|_buffer$}
}
set kind_counts [dict create tree 0 repair 0 hold 0 tap 0 fill 0 other 0]
set other_names {}
set anchors [dict create]
set open [dict create]
set by_name [dict create]
set placed_partitions 0
set hierarchical 0

foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master in $partitions} {
        incr placed_partitions
        dict set anchors $inst $level
        continue
    }
    if {[string match TAPCELL* $master]} {
        dict incr kind_counts tap
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $master]} {
        dict incr kind_counts fill
        continue
    }
    set kind ""
    set leaf [lindex [split $name /] end]
    foreach {flow_kind pattern} $flow_kinds {
        if {[regexp $pattern $name] || [regexp $pattern $leaf]} {
            set kind $flow_kind
            break
        }
    }
    if {$kind eq "tree"} {
        dict incr kind_counts tree
        continue
    }
    if {$kind ne ""} {
        dict incr kind_counts $kind
        dict set open $inst $kind
        continue
    }
    set unit ""
    if {![regexp {^([^/]+)/} $name -> unit] && ![regexp {^([^./$\\\[]+)\.} $name -> unit]} {
        if {[string first {$} $name] >= 0 || [regexp {^_\d+_$} $name]} {
            set unit $level
        }
    }
    if {$unit eq ""} {
        dict incr kind_counts other
        if {[llength $other_names] < 5} { lappend other_names "$name ($master)" }
    } elseif {$units_by eq "cones" && [regexp {^_\d+_$} $leaf]} {
        dict set open $inst logic
        dict set by_name $inst $unit
        if {[string first / $name] >= 0} { set hierarchical 1 }
    } else {
        dict set anchors $inst $unit
    }
}

# Cones. Flow buffers, and in cones mode every unnamed cell, join a unit by the registers, macros
# and ports around them: the nearest upstream and the nearest downstream, each found breadth first
# and taken from the unit that reaches the cell most often in that step. Where the two differ the
# upstream one is taken, unless it is the top module, whose port registers feed every unit.
set driver_of [dict create]
proc driver {net} {
    global driver_of
    if {![dict exists $driver_of $net]} {
        set found ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set found [$iterm getInst]
                break
            }
        }
        dict set driver_of $net $found
    }
    return [dict get $driver_of $net]
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} { return "" }
    return $net
}

proc neighbours {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {$direction eq "up" && [$iterm isOutputSignal]} {
            set net [signal_net $iterm]
            if {$net eq ""} continue
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![$load isClocked]} { lappend found [$load getInst] }
            }
        } elseif {$direction eq "down" && [$iterm isInputSignal] && ![$iterm isClocked]} {
            set net [signal_net $iterm]
            if {$net eq ""} continue
            set source [driver $net]
            if {$source ne ""} { lappend found $source }
        }
    }
    return $found
}

proc nearest {direction} {
    global anchors open block level
    set reached [dict create]
    set reaches [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {$direction eq "down" && [$bterm getIoType] eq "OUTPUT"} {
            set next [driver $net]
            if {$next ne "" && [dict exists $open $next]} { dict set reaches $next $level 1 }
        }
        if {$direction eq "up" && [$bterm getIoType] eq "INPUT"} {
            foreach load [$net getITerms] {
                set next [$load getInst]
                if {[$load isInputSignal] && [dict exists $open $next]} { dict set reaches $next $level 1 }
            }
        }
    }
    set frontier $anchors
    while {[dict size $frontier] || [dict size $reaches]} {
        dict for {inst unit} $frontier {
            foreach next [neighbours $inst $direction] {
                if {![dict exists $open $next] || [dict exists $reached $next]} continue
                dict set reaches $next $unit [expr {[dict exists $reaches $next $unit] ?
                    [dict get $reaches $next $unit] + 1 : 1}]
            }
        }
        set frontier [dict create]
        dict for {next counts} $reaches {
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 -index 0 $counts]] 0]
            dict set reached $next $best
            dict set frontier $next $best
        }
        set reaches [dict create]
    }
    return $reached
}

set upstream [nearest up]
set downstream [nearest down]
set unit_of [dict create]
dict for {inst unit} $anchors {
    if {[[$inst getMaster] getName] ni $partitions} { dict set unit_of $inst $unit }
}
set flow_by_unit [dict create]
set unplaced 0
dict for {inst kind} $open {
    set up [expr {[dict exists $upstream $inst] ? [dict get $upstream $inst] : ""}]
    set down [expr {[dict exists $downstream $inst] ? [dict get $downstream $inst] : ""}]
    set unit $up
    if {$up eq "" || ($up eq $level && $down ne "")} { set unit $down }
    if {$unit eq ""} {
        incr unplaced
        set unit $level
    }
    if {$kind eq "logic"} {
        dict set unit_of $inst $unit
    } else {
        dict incr flow_by_unit $unit,$kind
    }
}

set placed [dict create]
dict for {inst unit} $unit_of {
    set master [[$inst getMaster] getName]
    if {![dict exists $placed $unit]} { dict set placed $unit {0 0} }
    lassign [dict get $placed $unit] cells registers
    dict set placed $unit [list [incr cells] [expr {$registers + [is_register $master]}]]
}
if {![dict size $placed]} {
    fail "$odb_file has no cells of any unit"
}
foreach unit [dict keys $placed] {
    if {![dict exists $synthesized $unit]} {
        fail "unit $unit of $odb_file is not in $netlist_file"
    }
}
foreach unit [dict keys $synthesized] {
    if {$unit ne $level && ![dict exists $placed $unit]} {
        fail "unit $unit of $netlist_file has no cells in $odb_file"
    }
}
if {![dict exists $placed $level]} { dict set placed $level {0 0} }

# attribution against the names, where a database still has them
if {!$hierarchical} { set by_name [dict create] }
set named_count [dict size $by_name]
set named_right 0
set named_units [dict create]
dict for {inst unit} $by_name {
    if {[dict get $unit_of $inst] eq $unit} { incr named_right }
    dict incr named_units $unit
}

# table
set lines {}
lappend lines "$title"
lappend lines "netlist  $netlist_file"
if {$flat_file ne ""} {
    lappend lines "placed netlist  $flat_file"
}
lappend lines "database  $odb_file"
lappend lines "units by  $units_by"
set row "%-24s %12s %10s %8s %10s %6s %7s"
lappend lines [format $row unit synthesized registers placed registers hold repair]
set units [lsort [dict keys $synthesized]]
set units [concat [lsearch -all -inline -not -exact $units $level] [list $level]]
set totals [dict create]
foreach unit $units {
    lassign [dict get $synthesized $unit] cells registers
    lassign [dict get $placed $unit] placed_cells placed_registers
    set hold [expr {[dict exists $flow_by_unit $unit,hold] ? [dict get $flow_by_unit $unit,hold] : 0}]
    set repair [expr {[dict exists $flow_by_unit $unit,repair] ? [dict get $flow_by_unit $unit,repair] : 0}]
    foreach {key value} [list cells $cells registers $registers placed $placed_cells \
                             placed_registers $placed_registers hold $hold repair $repair] {
        dict incr totals $key $value
    }
    set label [expr {$unit eq $level ? "$level (top module)" : $unit}]
    lappend lines [format $row $label [group $cells] [group $registers] [group $placed_cells] \
        [group $placed_registers] [group $hold] [group $repair]]
}
lappend lines [format $row units {*}[lmap key {cells registers placed placed_registers hold repair} {
    group [dict get $totals $key]
}]]
if {$flat_file ne ""} {
    lappend lines [format "%-24s %12s %10s" "placed netlist" [group $flat_cells] [group $flat_registers]]
}
set placed_total [dict get $totals placed]
foreach kind {tree repair hold tap fill other} {
    set count [dict get $kind_counts $kind]
    if {$kind eq "other" && $count == 0} continue
    lappend lines [format "%-24s %12s %10s %8s" $kind "" "" [group $count]]
    if {$kind ni {tap fill}} { incr placed_total $count }
}
lappend lines [format "%-24s %12s %10s %8s" "placed without tap, fill" "" "" [group $placed_total]]
if {$partitions ne ""} {
    lappend lines [format "%-24s %12s %10s %8s" "partitions" "" "" $placed_partitions]
}
set logic_count [llength [lsearch -all [dict values $open] logic]]
if {$units_by eq "cones"} {
    lappend lines "[group $logic_count] unnamed cells joined a unit by their cones"
}
if {$unplaced} {
    lappend lines "[group $unplaced] cells or flow buffers reach no register or port and count in the top module"
}
if {$named_count} {
    lappend lines "[group $named_right] of [group $named_count] unnamed cells joined the unit of their own name"
    foreach unit $units {
        set truth [expr {[dict exists $named_units $unit] ? [dict get $named_units $unit] : 0}]
        set found 0
        dict for {inst named} $by_name {
            if {[dict get $unit_of $inst] eq $unit} { incr found }
        }
        lappend lines [format "  %-22s by name %6s by cones %6s" $unit [group $truth] [group $found]]
    }
}
foreach note $other_names {
    lappend lines "other: $note"
}
lappend lines "$title: [group [dict get $totals cells]] synthesized, [group $placed_total] placed"

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
