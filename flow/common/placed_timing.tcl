foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# cells by Vt
set block [ord::get_db_block]
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} { dict incr counts $flavor }
}

puts "placed timing"
puts [format "cells %d (taps and macros aside): LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
    [expr {100.0 * [dict get $counts SL] / $cells}]]
puts [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

proc path_summary {path_end} {
    set pins [lreverse [[$path_end path] pins]]
    set start [[[$path_end path] start_path] pin]
    # the launching register's output is no level of logic
    set depth 0
    foreach pin [lrange $pins [expr {[lsearch -exact $pins $start] + 1}] end] {
        if {[$pin is_driver] && ![$pin is_top_level_port]} { incr depth }
    }
    return [format "%7.1f ps  depth %2d  %s -> %s" [expr {[$path_end slack] * 1e12}] $depth \
        [get_full_name $start] [get_full_name [lindex $pins end]]]
}

# the worst endpoints, with the number of cells between start and end
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts "  [path_summary $path_end]"
}

# the worst path of each kind
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
set macro_inputs [get_pins -of_objects [get_cells $macros] -filter "direction == input"]
foreach {kind from to} [list \
        "input to register" [all_inputs] [all_registers -data_pins] \
        "register to register" [all_registers -clock_pins] [all_registers -data_pins] \
        "register to output" [all_registers -clock_pins] [all_outputs] \
        "register to macro" [all_registers -clock_pins] $macro_inputs] {
    set path_end [lindex [find_timing_paths -path_delay max -from $from -to $to -group_path_count 1] 0]
    if {$path_end ne ""} {
        puts [format "worst %-20s %s" $kind [path_summary $path_end]]
    }
}
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {fanout cap slew} -digits 1
