add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels; the slice takes its supply on the M9 straps
# M5 nets alternate every 2.7 um, so no cell is more than 2.7 um along its rail from a strap of its net
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 2.64

# M6 straps leave the ring pins' tracks free (scripts/ring_pin_order.tcl)
lassign $::env(TOP_M6_STRAP) m6_width m6_step m6_first
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr {$m6_step - $m6_width}] \
    -pitch [expr {2 * $m6_step}] -offset [expr {$m6_first - $m6_width / 2}]

# M7 runs over the banks and crosses all their M6 supply pins; the nets alternate every 5.4 um
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.428

# mesh under the bumps: seven straps of each rail every 50 um, 2 um wide (the layers' widest), so
# that every bump of the 50 um grid (VSS 25 um from VDD) lies on a strap of its net. With one strap
# of each rail every 50 um, 1.6 um wide, the banks' current taken at their crossings with the M7
# straps dropped 6.4% on VDD at the banks' outer corners, where no M8 strap of that net passed.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.5714 -pitch 7.1428 -offset 2.771
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.5714 -pitch 7.1428 -offset 2.771

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# default V6 arrays stand 34 nm apart and the deck wants 45
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# default V8 arrays break the deck's cut spacing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks: the M7 straps drop onto their M6 supply pins
define_pdn_grid -name bank -voltage_domains CORE -macro -cells ha_bank -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078
