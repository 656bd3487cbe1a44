# a placed bank with one fault of each kind that check_floorplan must report
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# line SRAM unmirrored, pins facing west into the die edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus LOCKED
    }
}

# the header SRAM's keep-out removed
foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMin] > [[$block getDieArea] xMax] / 2} {
        odb::dbBlockage_destroy $blockage
    }
}

# xwake moved to the north edge on M4
set bpin [lindex [[$block findBTerm xwake] getBPins] 0]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm xwake]]
set die [$block getDieArea]
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M4] 0 [expr {[$die yMax] - 24}] 240 [$die yMax]
$bpin setPlacementStatus FIRM

# one scan flop off its chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $::env(BAD_ODB)
