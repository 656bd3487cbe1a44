source $::env(ROOT)/flow/porlock_ha/outline.tcl

set block [ord::get_db_block]
set bank [[ord::get_db] findMaster ha_bank]
set outline [top_outline [ord::dbu_to_microns [$bank getWidth]] [ord::dbu_to_microns [$bank getHeight]] \
    $::env(TOP_CHANNEL) $::env(TOP_SPINE_ROWS)]
set east [dict get $outline east_x]
set north [dict get $outline spine_top]

# every bank faces the spine with its crossbar edge; the east pair is mirrored in x
set plan [dict create \
    u_bank0 [list 0 $north R0] \
    u_bank1 [list $east $north MY] \
    u_bank2 [list 0 0 MX] \
    u_bank3 [list $east 0 R180]]

set banks {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $bank} { lappend banks [$inst getName] }
}
if {[lsort $banks] ne [lsort [dict keys $plan]]} {
    utl::error FLW 811 "expected ha_bank instances [dict keys $plan], found $banks"
}

dict for {name place} $plan {
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}

# The rows on the south and north edges go. Their outer rails would lie on the die edge, where pdngen
# drops the vias to the straps (PDN-0195) and leaves the rail and the cells in the channels floating.
set die [$block getDieArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [$die yMin] || [$box yMax] == [$die yMax]} {
        odb::dbRow_destroy $row
    }
}

# signal pins must land on the top's M5 tracks in every orientation
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$grid getGridPatternX 0] origin lines step
foreach name [dict keys $plan] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        if {($centre - $origin) % $step != 0} {
            utl::error FLW 812 "$name/[[$iterm getMTerm] getName] is off the M5 tracks at x [ord::dbu_to_microns $centre]"
        }
    }
}
