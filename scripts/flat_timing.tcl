set mode $::env(SIGNOFF_MODE)
set corner $::env(FLAT_CORNER)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

set title "flat timing $mode $corner"
source [file join [file dirname [info script]] flat_load.tcl]

if {![check_setup -verbose]} {
    fail "check_setup reports unconstrained or unclocked logic"
}

# whole design
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "setup: worst slack %.3f ns, total negative %.3f ns" [expr {$setup * 1e9}] \
    [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts [format "hold: worst slack %.3f ns, total negative %.3f ns" [expr {$hold * 1e9}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
if {$setup < 0} { fail "setup slack is negative" }
if {$hold < 0} { fail "hold slack is negative" }

# the worst endpoints of the whole design, so that a miss names its path
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "no $check path found"
        continue
    }
    puts "$check, worst endpoints of the design:"
    sta::set_report_path_format end
    sta::report_path_ends $ends
}

# paths that cross a bank's edge
set edge_pins [get_pins [lmap bank $banks { string cat $bank /* }]]
foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $edge_pins -path_delay $side -group_path_count $path_count \
        -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        fail "no $check path crosses a bank's edge"
        continue
    }
    puts [format "%s across a bank edge: worst slack %.3f ns" $check [expr {[[lindex $ends 0] slack] * 1e9}]]
    sta::set_report_path_format end
    sta::report_path_ends $ends
    sta::set_report_path_format full
    sta::set_report_path_fields 0 0 0 1 1 1 0 0
    sta::report_path_ends [lrange $ends 0 0]
}

puts "note: paths through the SRAMs use their typical-only views, so their figures are estimates"
if {[llength $failures]} {
    puts "flat timing $mode $corner: FAIL, [llength $failures] failures"
    exit 1
}
puts "flat timing $mode $corner: PASS"
