set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

set title "ring joint"
if {[catch {
    set mode $::env(SIGNOFF_MODE)
    set corner $::env(JOINT_CORNER)
    set title "ring joint $mode $corner"
    set cycle [dict get {func 1111 shift 10000} $mode]
    set skews $::env(JOINT_SKEW_PS)
    if {![llength $skews]} { error "JOINT_SKEW_PS gives no skew" }
    foreach skew $skews {
        if {![string is double -strict $skew]} { error "JOINT_SKEW_PS holds $skew, which is no skew in ps" }
    }
    foreach name {JOINT_TOP_NETLIST JOINT_TOP_SPEF JOINT_BANK_LIB} {
        if {![info exists ::env($name)] || ![file readable $::env($name)]} {
            error "missing file for $name: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}]"
        }
    }
    if {![llength $::env(JOINT_LIBS)]} { error "no cell libraries given" }
    foreach lib $::env(JOINT_LIBS) {
        if {![file readable $lib]} { error "missing file $lib" }
    }
    set work $::env(JOINT_WORK)
    file mkdir $work

    # libraries
    # The banks are read as their Liberty views. The ring lanes are spine logic, so no path across
    # the joint and no clock path to its registers enters a bank, and the flat load of two slices
    # (about 300,000 instances) would only add paths that flat timing of one slice covers. Every path
    # across the joint is checked for bank pins below.
    foreach lib $::env(JOINT_LIBS) {
        read_liberty $lib
    }
    read_liberty $::env(JOINT_BANK_LIB)

    # ports of one slice
    read_verilog $::env(JOINT_TOP_NETLIST)
    link_design porlock_ha
    set widths [dict create]
    set directions [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {![regexp {^([A-Za-z_][A-Za-z0-9_]*)(?:\[([0-9]+)\])?$} $name -> bus bit]} {
            error "unexpected port name $name"
        }
        dict lappend widths $bus $bit
        dict set directions $bus [get_property $port direction]
    }

    # The cw lane leaves A on the east edge and enters B on the west edge, and the ccw lane runs back.
    set joined [dict create]
    foreach {lane out in} {cw ring_cw_out_ ring_cw_in_ ccw ring_ccw_out_ ring_ccw_in_} {
        foreach bus [dict keys $widths] {
            if {![string match $out* $bus]} continue
            set field [string range $bus [string length $out] end]
            if {![dict exists $widths $in$field]} { error "$bus has no partner $in$field" }
            if {[llength [dict get $widths $bus]] != [llength [dict get $widths $in$field]]} {
                error "$bus and $in$field differ in width"
            }
            dict set joined $lane $field 1
        }
        if {![dict exists $joined $lane]} { error "the slice has no $out ports" }
    }
    proc net_of {slice bus} {
        global joined
        foreach {lane pattern driver} {cw {^ring_cw_(out|in)_(.*)$} a ccw {^ring_ccw_(out|in)_(.*)$} b} {
            if {[regexp $pattern $bus -> side field] && [dict exists $joined $lane $field]
                && ($side eq "out") == ($slice eq $driver)} {
                return ${lane}_$field
            }
        }
        return ${slice}_$bus
    }

    # wrapper with two slices
    set range {}
    foreach bus [dict keys $widths] {
        set bits [dict get $widths $bus]
        dict set range $bus [expr {[lindex $bits 0] eq "" ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
    }
    set ports {}
    set declarations {}
    set wires {}
    foreach slice {a b} {
        set connections {}
        foreach bus [lsort [dict keys $widths]] {
            set net [net_of $slice $bus]
            lappend connections ".$bus\($net\)"
            if {[string match ${slice}_* $net]} {
                lappend ports $net
                lappend declarations "[dict get $directions $bus] [dict get $range $bus]$net;"
            } elseif {$slice eq "a"} {
                lappend wires "wire [dict get $range $bus]$net;"
            }
        }
        dict set instances $slice $connections
    }
    set wrapper [file join $work ring_joint.v]
    set handle [open $wrapper w]
    puts $handle "module ring_joint ([join $ports {, }]);"
    puts $handle [join [concat $declarations $wires] "\n"]
    foreach slice {a b} {
        puts $handle "porlock_ha slice_$slice ([join [dict get $instances $slice] {, }]);"
    }
    puts $handle endmodule
    close $handle

    # Every wire of the wrapper gets a 1 mOhm resistor between its two pins and no capacitance. The
    # slices abut, so both ends of a joint are one point, and the resistor joins the two slices'
    # parasitics into one network. Without it OpenSTA keeps the receiving side apart and drops its load.
    set parasitics [file join $work ring_joint.spef]
    set handle [open $parasitics w]
    puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"ring_joint\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"ring_joint.tcl\""
    puts $handle "*VERSION \"1\"\n*DESIGN_FLOW \"\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]"
    puts $handle "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    set wire_count 0
    foreach bus [lsort [dict keys $widths]] {
        set direction [dict get {input I output O} [dict get $directions $bus]]
        foreach bit [dict get $widths $bus] {
            set index [expr {$bit eq "" ? "" : "\[$bit\]"}]
            foreach slice {a b} {
                set net [net_of $slice $bus]$index
                if {[string match ${slice}_* $net]} {
                    set nodes [list "*P $net $direction" "*I slice_$slice:$bus$index $direction"]
                } elseif {$direction eq "O"} {
                    set other [expr {$slice eq "a" ? "b" : "a"}]
                    set partner [string map {_out_ _in_} $bus]
                    set nodes [list "*I slice_$slice:$bus$index O" "*I slice_$other:$partner$index I"]
                } else {
                    continue
                }
                set ends [lmap node $nodes { lindex $node 1 }]
                puts $handle "*D_NET $net 0\n*CONN\n[join $nodes \n]\n*RES\n1 [join $ends { }] 0.001\n*END\n"
                incr wire_count
            }
        }
    }
    close $handle

    # joined design
    # OpenSTA drops the slice's module once it is linked, so the netlist is read again.
    read_verilog $::env(JOINT_TOP_NETLIST)
    read_verilog $wrapper
    link_design ring_joint
    set banks [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == ha_bank" *] { get_full_name $inst }]]
    set expected [lsort [concat {*}[lmap slice {a b} { lmap bank {0 1 2 3} { string cat slice_$slice/u_bank $bank } }]]]
    if {$banks ne $expected} { error "expected the ha_bank instances u_bank0 to u_bank3 in each slice, found [join $banks { }]" }
    puts "$title: [file tail $::env(JOINT_TOP_NETLIST)] twice with [file tail $::env(JOINT_TOP_SPEF)],\
        banks by [file tail $::env(JOINT_BANK_LIB)], [llength [get_cells -hierarchical *]] instances"
    puts "joint: [dict size [dict get $joined cw]] cw and [dict size [dict get $joined ccw]] ccw buses,\
        $wire_count wrapper wires"

    # parasitics
    # The wrapper's own file goes first, since a top-level read replaces any network already on a net.
    read_spef $parasitics
    foreach slice {a b} {
        read_spef -path slice_$slice $::env(JOINT_TOP_SPEF)
    }
} message]} {
    puts "FAIL: $message"
    puts "$title: FAIL, the joined slices could not be loaded"
    exit 1
}

# annotation
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL: unread parasitic annotation report: $annotation"
    puts "$title: FAIL, the parasitics could not be checked"
    exit 1
}
set floating 0
if {$unannotated || $partial} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    # drivers are indented by one space and their unannotated loads by two
    set lines [lsearch -all -inline -regexp [split [sta::redirect_string_end] "\n"] {^ [^ ]}]
    if {[llength $lines] != $unannotated + $partial} {
        fail "unread list of unannotated drivers: [llength $lines] lines for [expr {$unannotated + $partial}] drivers"
        set lines {}
    }

    # The clock tree's dummy loads and unused outputs drive nets that reach no load. Loads are
    # counted through the hierarchy, since a joint's load is in the other slice.
    set missing {}
    foreach line $lines {
        set name [lindex [string trim $line] 0]
        set pin [get_pins -quiet $name]
        if {![llength $pin] && [llength [get_ports -quiet $name]] == 1} {
            set pin [sta::get_port_pin [get_ports $name]]
        }
        if {[llength $pin] != 1} {
            lappend missing $name
            continue
        }
        set loads 0
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            if {[[$connected next] is_load]} { incr loads }
        }
        $connected finish
        if {$loads} {
            lappend missing $name
        } else {
            incr floating
        }
    }
    if {[llength $missing]} {
        fail "[llength $missing] drivers with loads lack parasitics, such as [join [lrange $missing 0 4] {, }]"
    }
}
puts "parasitics: $unannotated drivers unannotated, $partial partially, $floating of them with no load"

# clock
# The slice's SDC names the slice's own ports, which are pins of slice_a and slice_b here, so its
# clock, modes, derates and port budgets are set again below for each slice. One clock starts at
# both slices' clk pins, and the skew between them is a source latency at B's.
create_clock -name clk -period $cycle [get_ports {a_clk b_clk}]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# modes
set scan_value [dict get {func 0 shift 1} $mode]
set_case_analysis $scan_value [get_ports {a_scan_en b_scan_en a_scan_mode b_scan_mode}]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads of the ports left open
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the register nearest the mean clock arrival, found as the slice's SDC
# finds it. The two slices are the same until the skew is applied, so the register is taken in
# both at once.
source /opt/signoff/sdc.tcl
set reference [lindex [at_mean_arrival clk] end]
regsub {^slice_[ab]/} [get_full_name $reference] {} reference
foreach slice {a b} {
    set pin [get_pins -quiet slice_$slice/$reference]
    if {[llength $pin] != 1} {
        puts "FAIL: no mean arrival register slice_$slice/$reference"
        puts "$title: FAIL, the port budgets could not be set"
        exit 1
    }
    set outside [list -clock clk -reference_pin $pin]

    # outer ring ports
    set ring_inputs [get_ports -quiet [list ${slice}_ring_cw_in_* ${slice}_ring_ccw_in_*]]
    set ring_outputs [get_ports -quiet [list ${slice}_ring_cw_out_* ${slice}_ring_ccw_out_*]]
    set_input_delay {*}$outside -max 500 $ring_inputs
    set_input_delay {*}$outside -min 0 $ring_inputs
    set_output_delay {*}$outside -max 500 $ring_outputs
    set_output_delay {*}$outside -min 0 $ring_outputs

    # south edge
    set south_inputs [get_ports [list ${slice}_stop_id\[*\] ${slice}_scan_en ${slice}_scan_mode ${slice}_scan_in\[*\]]]
    set south_outputs [get_ports [list ${slice}_scan_out\[*\] ${slice}_pwr_idle]]
    set_input_delay {*}$outside -max 610 $south_inputs
    set_input_delay {*}$outside -min 0 $south_inputs
    set_output_delay {*}$outside -max 610 $south_outputs
    set_output_delay {*}$outside -min 0 $south_outputs

    # rst_n is asynchronous and enters through a synchronizer, so it is bounded to one period and
    # has no hold check, as in the slice's SDC
    set_input_delay {*}$outside 0 [get_ports ${slice}_rst_n]
    set_max_delay $cycle -ignore_clock_latency -from [get_ports ${slice}_rst_n]
    set_false_path -hold -from [get_ports ${slice}_rst_n]
}
puts "port budgets from [get_full_name [get_pins slice_a/$reference]] and its twin in slice_b"

# clock gates held open
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so in shift mode SE is set to
# 0 instead and the clock passes whatever ENA does.
set held_open {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set pin [get_pins [get_full_name $gate]/SE]
    if {[sta::pin_sim_logic_value $pin] eq "1"} { lappend held_open $pin }
}
if {[llength $held_open]} {
    suppress_msg 1521
    set_case_analysis 0 $held_open
}
puts "clock gates held open by the mode: [llength $held_open]"

if {![check_setup -verbose]} {
    fail "check_setup reports unconstrained or unclocked logic"
}

# joint pins, taken at the receiving slice
set joints [dict create]
dict set joints cw [get_pins slice_b/ring_cw_in_*]
dict set joints ccw [get_pins slice_a/ring_ccw_in_*]
set checks [dict get {SS {setup max hold min} FF {hold min}} $corner]
set path_count [expr {[info exists ::env(JOINT_PATHS)] ? $::env(JOINT_PATHS) : 10}]

foreach skew $skews {
    set_clock_latency -source 0 [get_ports a_clk]
    set_clock_latency -source $skew [get_ports b_clk]
    puts [format "skew %+.1f ps, B's clock less A's" $skew]
    set worst [dict create]

    foreach {lane pins} $joints {
        foreach {check side} $checks {
            set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                fail "no $check path crosses the $lane joint"
                continue
            }

            # a bank on the path would need the flat load
            set in_bank {}
            foreach end $ends {
                foreach point [get_property $end points] {
                    set inst [[get_property $point pin] instance]
                    if {[get_property $inst ref_name] eq "ha_bank"} { lappend in_bank [get_full_name $inst] }
                }
            }
            if {[llength $in_bank]} {
                fail "$lane $check paths pass through the bank views [join [lsort -unique $in_bank] {, }]"
            }

            set slack [expr {[[lindex $ends 0] slack] * 1e12}]
            dict set worst $lane $check $slack
            puts [format "%s %s: worst slack %.1f ps over %d endpoints" $lane $check $slack [llength $ends]]
            if {$slack < 0} { fail [format "%s %s slack is %.1f ps at a skew of %.1f ps" $lane $check $slack $skew] }
            sta::set_report_path_format end
            sta::report_path_ends [lrange $ends 0 [expr {$path_count - 1}]]
            sta::set_report_path_format full
            sta::set_report_path_fields 0 0 0 1 1 1 0 0
            sta::report_path_ends [lrange $ends 0 0]
        }
    }

    # B later helps cw setup and ccw hold and costs cw hold and ccw setup, one for one
    foreach {limit reducers sign} {late {cw hold ccw setup} 1 early {cw setup ccw hold} -1} {
        set found {}
        foreach {lane check} $reducers {
            if {![dict exists $worst $lane $check]} continue
            set value [expr {[dict get $worst $lane $check] + $sign * $skew}]
            if {$found eq "" || $value < [lindex $found 0]} { set found [list $value "$lane $check"] }
        }
        if {$found eq ""} {
            fail "no path limits the $limit skew"
            continue
        }
        puts [format "skew limit %s: %.3f ps, set by %s" $limit {*}$found]
    }
}

# whole design
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "whole design: setup worst slack %.1f ps, hold worst slack %.1f ps" $setup $hold]
if {$corner eq "SS" && $setup < 0} { fail [format "setup slack of the joined design is %.1f ps" $setup] }
if {$hold < 0} { fail [format "hold slack of the joined design is %.1f ps" $hold] }

if {[llength $failures]} {
    puts "$title: FAIL, [llength $failures] failures"
    exit 1
}
puts "$title: PASS"
