# a final database of either level with one fault for each figure that check_layout judges
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]

# two of every three logic cells swapped to their SLVT twins
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[incr count] % 3 == 0} continue
    set twin [$db findMaster [regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL}]]
    if {$twin ne "NULL" && $twin ne $master} { $inst swapMaster $twin }
}

# bank: the core cut to its lower three quarters
if {[$block getName] eq "ha_bank"} {
    set core [$block getCoreArea]
    $block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + 3 * [$core dy] / 4}]]
}

# top: u_bank1 moved 3 um east and one row up, and the die made 30% wider
if {[$block getName] eq "porlock_ha"} {
    set bank [$block findInst u_bank1]
    lassign [$bank getLocation] x y
    $bank setPlacementStatus PLACED
    $bank setLocation [expr {$x + 3000}] [expr {$y + 270}]
    $bank setPlacementStatus FIRM
    $block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMin] + 13 * [$die dx] / 10}] [$die yMax]]
}

write_db $::env(BAD_ODB)
