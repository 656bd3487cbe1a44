set failures {}
proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# flat design
set title "clock skew"
if {[catch {
    set mode $::env(SIGNOFF_MODE)
    set corner $::env(FLAT_CORNER)
    set title "clock skew $mode $corner"
    source [file join [file dirname [info script]] flat_load.tcl]
} message]} {
    puts "FAIL: $message"
    puts "$title: FAIL, the flat design could not be loaded"
    exit 1
}

# clock arrivals
# An ideal clock would give every register the same arrival and pass any tree, so it fails.
set clock [get_clocks -quiet clk]
if {![llength $clock] || ![get_property $clock is_propagated]} {
    fail "clk is missing or not propagated"
}

# Every register is read at the late arrival of the rising edge, with the SDC's derates, so that
# the spread between two registers is that of one timing view.
set arrivals [dict create]
set clock_pin_of [dict create]
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e6 || $arrival > 1e6} {
        lappend unclocked $name
        continue
    }
    dict set arrivals $name $arrival
    dict set clock_pin_of [string range $name 0 [expr {[string last / $name] - 1}]] $name
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins have no arrival of clk, such as [join [lrange $unclocked 0 4] {, }]"
}

# spine registers
set spine {}
foreach name [dict keys $arrivals] {
    if {[lsearch -exact $banks [lindex [split $name /] 0]] < 0} { lappend spine $name }
}

# port registers of the banks
# A bank input reaches a register's D through combinational logic only, and a register's output
# reaches a bank output the same way. Scan data enters on SI and scan_en is held at 0, so neither
# adds a register.
set bank_ports [dict create]
foreach bank $banks {
    set inputs {}
    foreach pin [get_pins -filter "direction == input" $bank/*] {
        if {[get_full_name $pin] ne "$bank/clk"} { lappend inputs $pin }
    }
    set outputs [get_pins -filter "direction == output" $bank/*]
    set registers [dict create]
    foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
        set name [get_full_name $pin]
        set cell [string range $name 0 [expr {[string last / $name] - 1}]]
        if {[string range $name end-1 end] eq "/D" && [dict exists $clock_pin_of $cell]} {
            dict set registers [dict get $clock_pin_of $cell] 1
        }
    }
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $arrivals $name]} { dict set registers $name 1 }
    }
    dict set bank_ports $bank [dict keys $registers]
}
set ports [concat {*}[dict values $bank_ports]]

# figures of a group, in ps
proc summarize {pins} {
    global arrivals
    set sorted [lsort -real -index 1 [lmap pin $pins { list $pin [dict get $arrivals $pin] }]]
    set total 0.0
    foreach entry $sorted { set total [expr {$total + [lindex $entry 1]}] }
    set earliest [lindex $sorted 0 1]
    set latest [lindex $sorted end 1]
    return [dict create count [llength $sorted] min $earliest max $latest \
        mean [expr {$total / [llength $sorted]}] skew [expr {$latest - $earliest}] sorted $sorted]
}

set groups [list spine $spine "bank ports" $ports together [concat $spine $ports]]
foreach bank $banks {
    lappend groups $bank [dict get $bank_ports $bank]
}
set figures [dict create]
foreach {group pins} $groups {
    if {![llength $pins]} {
        fail "no registers found in group '$group'"
        continue
    }
    dict set figures $group [summarize $pins]
}

puts "late clock arrival from port clk at $corner (ps):"
puts [format "  %-14s %6s %8s %8s %8s %8s" group count min max mean skew]
dict for {group figure} $figures {
    puts [format "  %-14s %6d %8.1f %8.1f %8.1f %8.1f" $group [dict get $figure count] [dict get $figure min] \
        [dict get $figure max] [dict get $figure mean] [dict get $figure skew]]
}

# bank clock pins
# the bank's clk pin is hierarchical and has no arrival of its own, so its loads inside stand in
puts "bank clk pins, at their loads inside the bank:"
foreach bank $banks {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $bank/clk]]
    if {![llength $loads]} {
        fail "$bank/clk drives no load inside the bank"
        continue
    }
    foreach load $loads {
        puts [format "  %-40s %8.1f" [get_full_name $load] [get_property $load arrival_max_rise]]
    }
}

foreach group {spine "bank ports"} {
    if {![dict exists $figures $group]} { continue }
    set sorted [dict get $figures $group sorted]
    puts "earliest in $group:"
    foreach entry [lrange $sorted 0 4] { puts [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]] }
    puts "latest in $group:"
    foreach entry [lrange $sorted end-4 end] { puts [format "  %8.1f  %s" [lindex $entry 1] [lindex $entry 0]] }
}

# The new top tree aims at 50 ps across both groups. It is judged at FF, where hold at the
# port registers is tightest; the other corners are reported only.
set skew_limit 50.0
if {$corner eq "FF" && [dict exists $figures together]} {
    set skew [dict get $figures together skew]
    if {$skew > $skew_limit} {
        fail [format "skew across the spine and the port registers is %.1f ps, over %.0f ps" $skew $skew_limit]
    }
}

if {[llength $failures]} {
    puts "$title: FAIL, [llength $failures] failures"
    exit 1
}
puts "$title: PASS"
