# writes a picture of a database: openroad -gui layout_picture.tcl with PICTURE_ODB, PICTURE_PNG and PICTURE_RESOLUTION (um per pixel) set
read_db $::env(PICTURE_ODB)

# routed pictures keep their wires (PICTURE_NETS=1)
if {![info exists ::env(PICTURE_NETS)]} {
    gui::set_display_controls "Nets/*" visible false
}
# the top's supply mesh covers its signal wires (PICTURE_SUPPLY=0)
if {[info exists ::env(PICTURE_SUPPLY)] && !$::env(PICTURE_SUPPLY)} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible false

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
exit
