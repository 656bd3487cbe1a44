# flow: the constraints that the flow repaired to; func and shift: the committed SDC as sign-off reads it
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
set mode $::env(TOP_REPORT_MODE)
if {$mode eq "flow"} {
    read_sdc $::env(RESULTS_DIR)/3_place.sdc
} else {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(SDC_FILE)
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(TOP_REPORT_DIR)
set cycle [get_property [get_clocks clk] period]

proc path_points {path_end} {
    set pins {}
    foreach point [get_property $path_end points] {
        lappend pins [list [get_full_name [get_property $point pin]] [get_property $point arrival]]
    }
    return $pins
}

# cell stages along a path, and those that are not buffers or inverters
proc path_depth {path_end} {
    set stages 0
    set logic 0
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {![$pin is_driver] || [$pin is_top_level_port]} continue
        incr stages
        set cell [[[$pin instance] cell] name]
        if {![regexp {^(BUF|INV|HB)} $cell]} { incr logic }
    }
    return [list $stages $logic]
}

# setup at SS
set violating [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
set tns 0.0
foreach path_end $violating { set tns [expr {$tns + [get_property $path_end slack]}] }
set worst [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
set wns [get_property $worst slack]

set handle [open $out/place_timing_$mode.rpt w]
puts $handle [format "$mode mode, setup at SS after placement: WNS %.1f ps, TNS %.1f ps, %d violating endpoints" \
    $wns $tns [llength $violating]]
set block [ord::get_db_block]
set cells 0
set flavors [dict create L 0 R 0 SL 0]
set cell_area 0.0
set free_area [expr {[[$block getDieArea] area] / 1e6}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
    if {[[$inst getMaster] isBlock]} {
        set free_area [expr {$free_area - $area}]
        continue
    }
    if {[string match TAPCELL* $master]} continue
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} { dict incr flavors $flavor }
}
puts $handle [format "placed cells %d (taps and banks aside): LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    {*}[lmap flavor {L R SL} { expr {100.0 * [dict get $flavors $flavor] / $cells} }]]
puts $handle [format "cell area %.0f um2, %.1f%% of the spine and channels (%.0f um2)" \
    $cell_area [expr {100 * $cell_area / $free_area}] $free_area]
puts $handle ""
puts $handle [format "%-8s %-6s %-6s %s" slack stages logic "start -> end"]
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    lassign [path_depth $path_end] stages logic
    puts $handle [format "%-8.1f %-6d %-6d %s -> %s" [get_property $path_end slack] $stages $logic \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}
close $handle
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 >> $out/place_timing_$mode.rpt

# bank port budgets come from the func mode alone
if {$mode eq "func"} {
    # Bank port budgets at SS. An input's share is the latest arrival at the bank pin, an output's is
    # the cycle less the earliest required time at the bank pin, both against the ideal clock edge.
    set groups {
        xreq {^xreq_} xwake {^xwake$} xrsp_cw {^xrsp_cw_} xrsp_ccw {^xrsp_ccw_}
        xdin_data {^xdin_data} xdin_control {^xdin_(valid|entry|beat|kind)} xdout_ready {^xdout_ready$}
        xdout_data {^xdout_data} xdout_control {^xdout_(valid|dest|tag|kind|beat|dir)$}
        xcred {^xcred_} cfg_in {^cfg_(stop_id|mem_stop|mem_dir)} cfg_error {^cfg_error}
        bank_rst {^bank_rst$} bank_idle {^bank_idle$} scan_en {^scan_en$} scan_in {^scan_in} scan_out {^scan_out}
    }
    set handle [open $out/bank_budgets.rpt w]
    puts $handle [format "cycle %.0f ps; share of the cycle that the spine uses outside each bank port group" $cycle]
    puts $handle [format "%-14s %-4s %8s %8s %8s %8s %8s" group dir u_bank0 u_bank1 u_bank2 u_bank3 worst]
    foreach {group pattern} $groups {
        set row {}
        set direction ""
        set worst_share ""
        foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
            set share ""
            foreach pin [get_pins $bank/*] {
                set name [get_property $pin lib_pin_name]
                if {![regexp $pattern $name] || $name eq "clk"} continue
                set direction [get_property $pin direction]
                if {$direction eq "input"} {
                    set path_end [lindex [find_timing_paths -to $pin -path_delay max -scenes slow -sort_by_slack] 0]
                    if {$path_end eq ""} continue
                    set value [lindex [lindex [path_points $path_end] end] 1]
                } else {
                    set path_end [lindex [find_timing_paths -from $pin -path_delay max -scenes slow -sort_by_slack] 0]
                    if {$path_end eq ""} continue
                    set at_pin [dict get [concat {*}[path_points $path_end]] [get_full_name $pin]]
                    set value [expr {$cycle - ($at_pin + [get_property $path_end slack])}]
                }
                if {$share eq "" || $value > $share} { set share $value }
            }
            lappend row [expr {$share eq "" ? "-" : [format %.0f $share]}]
            if {$share ne "" && ($worst_share eq "" || $share > $worst_share)} { set worst_share $share }
        }
        set worst_text [expr {$worst_share eq "" ? "-" : [format "%.0f (%.0f%%)" $worst_share [expr {100 * $worst_share / $cycle}]]}]
        puts $handle [format "%-14s %-4s %8s %8s %8s %8s %s" $group [string range $direction 0 2] {*}$row $worst_text]
    }
    close $handle
}
