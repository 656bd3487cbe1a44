lassign $argv source target pin shift
set channel [open $source]
set lines [split [read $channel] "\n"]
close $channel

set inside 0
set type ""
set shifted 0
set result {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
        set inside [expr {$name eq $pin}]
    }
    regexp {timing_type : (\w+);} $line -> type
    if {$inside && !$shifted && $type eq "setup_rising" && [regexp {^(\s*values\(")([-0-9.]+)("\);)$} $line -> head value tail]} {
        set line [format "%s%.5f%s" $head [expr {$value + $shift}] $tail]
        puts [format "%s setup_rising: %s ps moved to %.5f ps" $pin $value [expr {$value + $shift}]]
        set shifted 1
    }
    lappend result $line
}
if {!$shifted} {
    puts "no setup_rising value of $pin in $source"
    exit 1
}
set channel [open $target w]
puts -nonewline $channel [join $result "\n"]
close $channel
