#!/usr/bin/env tclsh
# usage: check_ring_pins.tcl ORDER LEF

set misses 0
proc miss {message} {
    global misses
    incr misses
    puts "MISS: $message"
}
proc give_up {message} {
    puts "FAIL: $message"
    puts "check_ring_pins: FAIL, the check could not run"
    exit 1
}
proc read_text {file} {
    if {![file readable $file]} { give_up "missing file $file" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

lassign $argv order_file lef_file
if {$lef_file eq ""} { give_up "usage: check_ring_pins.tcl ORDER LEF" }

# committed order
set expected [dict create]
set rows 0
set bands {}
foreach line [split [read_text $order_file] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 4 || ![regexp {^M[0-9]+$} [lindex $line 0]]
        || ![string is double -strict [lindex $line 1]]} {
        give_up "unread line in $order_file: $line"
    }
    lassign $line layer height west east
    foreach {pin edge} [list $west west $east east] {
        if {[dict exists $expected $pin]} { give_up "$pin is listed twice in $order_file" }
        dict set expected $pin [list $edge $layer $height]
    }
    incr rows

    # bands of one field, south to north
    if {![regexp {^ring_cw_in_(\w+)\[(\d+)\]$} $west -> field bit]
        && ![regexp {^ring_ccw_out_(\w+)\[(\d+)\]$} $west -> field bit]} {
        give_up "unread pin name $west in $order_file"
    }
    if {![info exists band] || [dict get $band field] ne $field} {
        if {[info exists band]} { lappend bands $band }
        set band [dict create field $field low_bit $bit high_bit $bit bottom $height top $height M4 0 M6 0]
    }
    dict set band low_bit [expr {min([dict get $band low_bit], $bit)}]
    dict set band high_bit [expr {max([dict get $band high_bit], $bit)}]
    dict set band top $height
    dict incr band $layer 2
}
if {!$rows} { give_up "no pins in $order_file" }
lappend bands $band

# pins of the abstract
set width ""
set found [dict create]
set pin ""
foreach line [split [read_text $lef_file] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE {
            if {$width eq ""} { lassign $words - width - height }
        }
        PIN {
            set pin [lindex $words 1]
            set layer ""
            if {[string match ring_* $pin]} { dict set found $pin {} }
        }
        LAYER {
            set layer [lindex $words 1]
        }
        RECT {
            if {[string match ring_* $pin]} { dict lappend found $pin [list $layer {*}[lrange $words 1 4]] }
        }
        END {
            if {[lindex $words 1] eq $pin} { set pin "" }
        }
    }
}
if {![string is double -strict $width] || ![string is double -strict $height]} {
    give_up "no SIZE in $lef_file"
}
if {![dict size $found]} { give_up "no ring pins in $lef_file" }

# every ring pin on its edge, layer and height
set tolerance 0.0005
dict for {pin place} $expected {
    lassign $place edge layer centre
    if {![dict exists $found $pin]} {
        miss "$pin is missing from the abstract"
        continue
    }
    set shapes [dict get $found $pin]
    if {[llength $shapes] != 1} {
        miss "$pin has [llength $shapes] shapes, not one"
        continue
    }
    lassign [lindex $shapes 0] shape_layer x1 y1 x2 y2
    set shape_edge [expr {abs($x1) < $tolerance ? "west" : (abs($x2 - $width) < $tolerance ? "east" : "inside")}]
    set shape_centre [expr {($y1 + $y2) / 2.0}]
    if {$shape_edge ne $edge || $shape_layer ne $layer || abs($shape_centre - $centre) > $tolerance} {
        miss [format "%s is on %s at %.3f um on the %s edge, listed on %s at %.3f um on the %s edge" \
            $pin $shape_layer $shape_centre $shape_edge $layer $centre $edge]
    }
}
dict for {pin shapes} $found {
    if {![dict exists $expected $pin]} { miss "$pin is in the abstract but not in the order" }
}

puts "ring pin bands of the order, south to north (um above the south edge, pins on both edges):"
puts [format "  %-10s %-8s %8s %8s %5s %5s" field bits bottom top M4 M6]
foreach band $bands {
    puts [format "  %-10s %-8s %8.3f %8.3f %5d %5d" [dict get $band field] \
        "[dict get $band low_bit]-[dict get $band high_bit]" [dict get $band bottom] [dict get $band top] \
        [dict get $band M4] [dict get $band M6]]
}
puts "check_ring_pins: [dict size $expected] pins in the order, [dict size $found] ring pins in the abstract, $width x $height um"
if {$misses} {
    puts "check_ring_pins: FAIL, $misses misses"
    exit 1
}
puts "check_ring_pins: PASS"
