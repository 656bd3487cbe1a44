set timing_mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}

# clk
set cycle [dict get {flow 1111 func 1111 shift 10000} $timing_mode]
create_clock -name clk -period $cycle [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is left free in the flow, so that it repairs the func and the shift paths together
if {$timing_mode eq "flow"} {
    # the flow times the synchronized reset: scan_mode only switches between test sessions, and with
    # it free the bypass from rst_n to every bank register missed by 311 ps
    set_case_analysis 0 [get_ports scan_mode]
    # scan_en stays free for hold repair on the shift paths. Its setup is cut here because it changes
    # only at the 10 ns test cycle, against which sign-off's shift mode times it; at the func cycle its
    # 7,000 loads missed by 230 ps
    set_false_path -setup -from [get_ports scan_en]
} elseif {$timing_mode eq "func"} {
    # func mode: scan shift and the scan reset bypass are off
    set_case_analysis 0 [get_ports scan_en]
    # func mode: the synchronized reset is selected
    set_case_analysis 0 [get_ports scan_mode]
} elseif {$timing_mode eq "shift"} {
    # test mode at the 10 ns cycle: rst_n drives the internal reset directly, and scan_en stays free,
    # so that shift and capture are both timed with the transitions of scan_en
    set_case_analysis 1 [get_ports scan_mode]
}

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set typical_only [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_32x46}]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
}

# drivers and loads
# the hand-off timing views are written without the driver, which write_timing_model
# would count into every arc
if {![info exists ::views_without_driver]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ring ports, west and east edges
set ring_inputs [get_ports {ring_cw_in_* ring_ccw_in_*}]
set ring_outputs [get_ports {ring_cw_out_* ring_ccw_out_*}]
set_input_delay {*}$outside -max 500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# south edge
set south_inputs [get_ports {stop_id[*] scan_en scan_mode scan_in[*]}]
set south_outputs [get_ports {scan_out[*] pwr_idle}]
set_input_delay {*}$outside -max 610 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 610 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# reset
if {$timing_mode eq "shift"} {
    # with scan_mode at 1 the tester moves rst_n as a south-edge input
    set_input_delay {*}$outside -max 610 [get_ports rst_n]
    set_input_delay {*}$outside -min 0 [get_ports rst_n]
} else {
    # rst_n is asynchronous and enters through sync_2ff in reset_ctl, so it gets no south-edge budget.
    # It is timed from the pin and bounded to one period of the clock.
    set_input_delay {*}$outside 0 [get_ports rst_n]
    set_max_delay $cycle -ignore_clock_latency -from [get_ports rst_n]
}
# asynchronous in func mode: a hold check against clk has no meaning for it. The flow keeps the
# check, so that it repairs the hold that shift mode asks from the pin to the synchronizer's first
# stage (a trial top missed it by 58 ps)
if {$timing_mode eq "func"} {
    set_false_path -hold -from [get_ports rst_n]
}
