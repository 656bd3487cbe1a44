# times in ps, loads in fF
# sign-off names the mode; the flow reads this file with no mode and leaves
# scan_en free, so that the shift paths get hold repair
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# clk
set clk_period 1111
if {$mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so their delays get 10% each way
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# scan_en
# func mode is normal operation, in which scan_en is low. In shift mode it stays free, so that
# shift, capture and its own transitions are timed at the 10 ns test cycle.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# port environment
# the hand-off timing views are written without the driver, because
# write_timing_model would count it into every arc and hide hold at the top
if {![info exists ::views_without_driver]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# port budgets
# the spine launches every bank input from a register and captures every bank
# output in one. Of the 1,076 ps after uncertainty, 350 ps go to the spine's
# register and wires up to an input pin, and 350 ps to the bank from its
# registers to an output pin, which leaves the spine 726 ps for the wires to
# its taps and its insertion logic.

# inputs from spine registers
# the cfg_ inputs are static, and they too come from the spine's configuration
# registers (stop_id is registered there)
set registered [get_ports {bank_rst xwake xreq_* xrsp_* xdin_* cfg_stop_id* cfg_mem_stop* cfg_mem_dir scan_en scan_in*}]
set_input_delay {*}$outside -max 350 $registered
set_input_delay {*}$outside -min 0 $registered

# scan_in comes from the slice's south-edge pins through buffers, and in test mode bank_rst comes
# from rst_n through the reset mux. That gives each 610 ps of south-edge budget,
# 190 ps for up to 170 um of route to the farthest bank and 70 ps for the banks' mean clock
# arrival ahead of the spine's, 870 ps in all. Only shift mode moves them so. In func mode the
# chains' first flops missed 900 ps by 85 ps at SS, so func keeps 350 ps.
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 900 [get_ports {scan_in* bank_rst}]
}

# scan_en reaches every scan flop of the slice, and the top buffers it for slew and hold alone,
# since it changes only at the 10 ns test cycle. A trial top delivered it to the banks 1.5 to 2.3 ns
# after their mean clock arrival, so the bank takes it at 3 ns, which leaves it 6.9 ns of the cycle.
if {$mode eq "shift"} {
    set_input_delay {*}$outside -max 3000 [get_ports scan_en]
}

# xdout_ready is combinational in the spine: the crossbar grants from registered
# lane state and the banks' xdout_valid, and the placed top reached the bank pins
# 569 ps after the clock at the latest. The bank keeps 476 ps for the enable of
# its output registers, which the third buffer place and the beat swap need.
set_input_delay {*}$outside -max 600 [get_ports xdout_ready]
set_input_delay {*}$outside -min 0 [get_ports xdout_ready]

# outputs to spine registers
set_output_delay {*}$outside -max [expr {$clk_period - 350}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# xdout_valid and xdout_dir also start the crossbar's grant, which comes back as xdout_ready in
# the same cycle. The bank keeps 300 ps for them, so that the spine has 300 ps for the grant: with
# 250 ps the trial top of the refused-lane mend missed that loop by 30 ps against the budgets.
set_output_delay {*}$outside -max [expr {$clk_period - 300}] [get_ports {xdout_valid xdout_dir}]

# The lanes capture some outputs in registers beside the bank's pins, behind clock gates whose
# branches reach them after the bank's mean clock arrival, so sign-off holds every output for 35 ps
# past it. The flow still repairs against 0 ps, because the bank's own output paths keep the 35 ps
# without hold buffers.
if {$mode ne "flow"} {
    set_output_delay {*}$outside -min -35 [all_outputs]
}
