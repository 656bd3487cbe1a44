set kinds [dict create]
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set start [get_full_name [get_property $path_end startpoint]]
    if {[string match */SI $pin]} {
        set kind scan_in
    } elseif {[string match ring_* $start]} {
        set kind ring_input
    } elseif {[string match ring_* $pin] || [string match scan_out* $pin]} {
        set kind output
    } else {
        set kind other
    }
    dict lappend kinds $kind [get_property $path_end slack]
}
dict for {kind slacks} $kinds {
    puts [format "tree hold %-10s %5d endpoints  worst %7.1f ps" $kind [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
