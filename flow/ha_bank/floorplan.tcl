source $::env(BANK_ROOT)/flow/common/floorplan_util.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set die_width [microns [$die dx]]

# line SRAM
# it sits in the outer (west) corner, mirrored so that its pins face east. A
# 10.8 um channel (40 rows) below it holds the data port registers and lets the
# pins under it leave on M2 to M4, which the macro blocks. With 5.4 um the data
# nets overflowed the channel's mouth at the SRAM's east edge once the output
# buffer had three places. Its lower edge is on the M4 pin grid (0.048 um).
set line_sram [insts_of_master fakeram7_64x256]
set line_bottom [expr {ceil(($core_bottom + 10.8) / 0.048) * 0.048}]
place_macro -macro_name [$line_sram getName] -location [list $core_left $line_bottom] -orientation MY

# header SRAM
# it sits on the inner (east) edge a quarter of the way up, with its pins
# facing west to the CAM and the request registers
set header_sram [insts_of_master fakeregfile_32x46]
set header_width [microns [[$header_sram getMaster] getWidth]]
set header_left [expr {floor(($core_right - $header_width) / 0.054) * 0.054}]
set header_bottom [expr {round(20.0 / 0.048) * 0.048}]
place_macro -macro_name [$header_sram getName] -location [list $header_left $header_bottom] -orientation R0

# keep-outs for hold buffers
# soft, so that the placer keeps logic out while repair can still use them; a
# fakeram input needs about five hold buffers, 1,320 for the line SRAM's 264 inputs
create_blockage -soft -region [pin_edge_strip $line_sram 5.0]
create_blockage -soft -region [pin_edge_strip $header_sram 3.0]

# data pins
# every second M5 track from the outer corner, a bit of xdin_data and then the
# same bit of xdout_data
set data_pins {}
foreach in_bit [ports_by_bit xdin_data*] out_bit [ports_by_bit xdout_data*] {
    lappend data_pins $in_bit $out_bit
}
set data_end [place_edge_pins $data_pins south M5 1.104 0.096]

# control pins
# the inner half, in groups from the data towards clk in the inner corner
set control_pins {}
foreach pattern {xdout_valid xdout_ready xdout_dest* xdout_tag* xdout_kind* xdout_beat xdout_dir
                 xdin_valid xdin_entry* xdin_beat xdin_kind*
                 xcred_valid xcred_entry* xreq_valid xreq_entry* xreq_kind* xreq_dir xreq_source* xreq_tag* xreq_line*
                 xrsp_cw_valid xrsp_cw_entry* xrsp_cw_codes* xrsp_ccw_valid xrsp_ccw_entry* xrsp_ccw_codes*
                 cfg_stop_id* cfg_mem_stop* cfg_mem_dir cfg_error* bank_idle bank_rst xwake scan_en scan_in* scan_out*} {
    lappend control_pins {*}[ports_by_bit $pattern]
}
set control_start [expr {max($data_end, $die_width / 2) + 1.0}]
set clk_position [expr {$die_width - 1.104}]
set control_step [expr {floor(($clk_position - 1.0 - $control_start) / [llength $control_pins] / 0.048) * 0.048}]
place_edge_pins $control_pins south M5 $control_start $control_step
place_edge_pins clk south M5 $clk_position 0

# every port must have a place in the plan above
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 911 "port [$bterm getName] has no place in the pin plan"
    }
}
