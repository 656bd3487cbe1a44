proc um {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# port names that match pattern, in order of their bit index
proc ports_by_bit {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name]} continue
        set bit 0
        regexp {\[([0-9]+)\]$} $name -> bit
        lappend found [list $bit $name]
    }
    set names {}
    foreach entry [lsort -integer -index 0 $found] { lappend names [lindex $entry 1] }
    return $names
}

# instances whose master matches pattern
proc insts_of_master {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# the centre of the n-th routing track of layer at or after position (um), on
# the axis that crosses the edge
proc track_at {layer axis position} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    set target [um $position]
    foreach track $tracks {
        if {$track >= $target} { return [microns $track] }
    }
    utl::error FLW 910 "no $layer track at or after $position um"
}

# place names in order along a die edge, one every step um from start (um)
proc place_edge_pins {names edge layer start step {length 0.240}} {
    set die [[ord::get_db_block] getDieArea]
    set width [[[ord::get_db_tech] findLayer $layer] getWidth]
    set axis [expr {$edge in {south north} ? "x" : "y"}]
    set position $start
    foreach name $names {
        set centre [track_at $layer $axis $position]
        switch $edge {
            south { set location [list $centre [expr {[microns [$die yMin]] + $length / 2}]] }
            north { set location [list $centre [expr {[microns [$die yMax]] - $length / 2}]] }
            west  { set location [list [expr {[microns [$die xMin]] + $length / 2}] $centre] }
            east  { set location [list [expr {[microns [$die xMax]] - $length / 2}] $centre] }
        }
        set size [expr {$axis eq "x" ? [list [microns $width] $length] : [list $length [microns $width]]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        set position [expr {$centre + $step}]
    }
    return $position
}

# the macro edge that holds its signal pins: west, east, south or north
proc macro_pin_edge {inst} {
    set box [$inst getBBox]
    set sides [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distance [dict create \
            west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
            south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
        dict incr sides $nearest
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

# the strip of width um beside the macro's pin edge, as {x1 y1 x2 y2} in um
proc pin_edge_strip {inst width} {
    set box [$inst getBBox]
    lassign [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] x1 y1 x2 y2
    switch [macro_pin_edge $inst] {
        west  { return [list [expr {$x1 - $width}] $y1 $x1 $y2] }
        east  { return [list $x2 $y1 [expr {$x2 + $width}] $y2] }
        south { return [list $x1 [expr {$y1 - $width}] $x2 $y1] }
        north { return [list $x1 $y2 $x2 [expr {$y2 + $width}]] }
    }
}
