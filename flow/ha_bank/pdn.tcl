# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# rails on M1 and M2, M5 straps down to the rails and M6 straps on top, whose
# shapes are the block's supply pins for the top level
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# M5 straps cross the macros' M4 supply bars and join the M6 straps above. The
# header SRAM draws its current through 6 um bars, and with two pairs of straps
# its far end dropped 1.25% at sign-off, so it gets a pair every 1.35 um.
define_pdn_grid -name line_sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid line_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid line_sram -layers {M4 M5}
add_pdn_connect -grid line_sram -layers {M5 M6}

define_pdn_grid -name header_sram -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid header_sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
add_pdn_connect -grid header_sram -layers {M4 M5}
add_pdn_connect -grid header_sram -layers {M5 M6}
