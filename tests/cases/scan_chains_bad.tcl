# a routed database with the scan input of one flop cut, which breaks its chain
read_db $::env(CHAIN_ODB)
set cut ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set cut $inst
        break
    }
}
if {$cut eq ""} {
    error "no scan flop in $::env(CHAIN_ODB)"
}
[$cut findITerm SI] disconnect
puts "scan input of [$cut getName] cut"
write_db $::env(BAD_ODB)
