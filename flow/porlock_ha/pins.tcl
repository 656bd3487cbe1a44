source $::env(ROOT)/flow/porlock_ha/outline.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set bank [[ord::get_db] findMaster ha_bank]
set outline [top_outline [ord::dbu_to_microns [$bank getWidth]] [ord::dbu_to_microns [$bank getHeight]] \
    $::env(TOP_CHANNEL) $::env(TOP_SPINE_ROWS)]
if {abs([dict get $outline die_width] - $die_width) > 0.0005 ||
    abs([dict get $outline die_height] - [ord::dbu_to_microns [$die yMax]]) > 0.0005} {
    utl::error FLW 801 "DIE_AREA does not match the outline from the bank abstract: [dict values $outline]"
}
set spine_bottom [dict get $outline spine_bottom]
set spine_top [dict get $outline spine_top]

# ring pins at the heights of the ring pin order
set width {M4 0.024 M6 0.032}
set handle [open $::env(TOP_RING_PINS)]
set count 0
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign $line layer y west east
    if {$y < $spine_bottom || $y > $spine_top} {
        utl::error FLW 802 "ring pin $west at $y um lies outside the spine ($spine_bottom to $spine_top um)"
    }
    set size [list 0.3 [dict get $width $layer]]
    place_pin -pin_name $west -layer $layer -location [list 0 $y] -pin_size $size -force_to_die_boundary
    place_pin -pin_name $east -layer $layer -location [list $die_width $y] -pin_size $size -force_to_die_boundary
    incr count 2
}
close $handle
# 389 bits a lane, in and out, both directions
if {$count != 1556} {
    utl::error FLW 803 "the ring pin order names $count pins, not 1556"
}

# south edge, in the channel between u_bank2 and u_bank3
# The 30 pins take every fourth M5 track, 6 um of the 10 um channel. clk sits at the centre with one
# empty place each side, and the chains of each bank pair lie on that pair's side.
set west_side {rst_n scan_en scan_mode}
set east_side {pwr_idle}
foreach chain {0 1 4 5 8 9} { lappend west_side "scan_in\[$chain\]" "scan_out\[$chain\]" }
foreach chain {2 3 6 7} { lappend east_side "scan_in\[$chain\]" "scan_out\[$chain\]" }
for {set bit 0} {$bit < 5} {incr bit} { lappend east_side "stop_id\[$bit\]" }

set centre [expr {0.012 + 0.048 * round(($die_width / 2 - 0.012) / 0.048)}]
set step 0.192
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.3} -force_to_die_boundary
set x [expr {$centre - $step}]
foreach name $west_side {
    set x [expr {$x - $step}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.3} -force_to_die_boundary
}
set x [expr {$centre + $step}]
foreach name $east_side {
    set x [expr {$x + $step}]
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.3} -force_to_die_boundary
}

# every signal port has its pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [llength [$bterm getBPins]] == 0} {
        utl::error FLW 804 "port [$bterm getName] has no pin"
    }
}
