set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

if {![info exists ::env(CHAIN_ODB)] || ![file readable $::env(CHAIN_ODB)]} {
    puts "FAIL: missing database [expr {[info exists ::env(CHAIN_ODB)] ? $::env(CHAIN_ODB) : {(CHAIN_ODB not set)}}]"
    puts "scan_chains: FAIL, the check could not run"
    exit 1
}
read_db $::env(CHAIN_ODB)
set block [ord::get_db_block]
set design [$block getName]

# Loads of a chain net: scan flop SI pins, block pins and output ports. Buffers that repair or
# hold fixing put in the chain are passed through.
proc chain_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                if {[string match scan_in* [[$iterm getMTerm] getName]]} { lappend found [list block $iterm] }
            } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $iterm]
            } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    return $found
}

set scan_ins {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { lappend scan_ins $chain }
}
if {![llength $scan_ins]} {
    fail "$design has no scan_in port"
}

set total 0
foreach chain [lsort -integer $scan_ins] {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set through {}
    set end ""
    while {$net ne "NULL"} {
        set loads [chain_loads $net]
        if {[llength $loads] != 1} {
            if {[llength $loads] || $length || [llength $through]} {
                fail "chain $chain breaks after $length flops with [llength $loads] scan loads"
            }
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            set end [$load getName]
            break
        }
        if {$kind eq "block"} {
            set inst [$load getInst]
            set pin [string map {scan_in scan_out} [[$load getMTerm] getName]]
            lappend through "[$inst getName] [[$load getMTerm] getName]"
            set net [[$inst findITerm $pin] getNet]
            continue
        }
        incr length
        if {$length > 100000} {
            fail "chain $chain loops"
            break
        }
        set net [[[$load getInst] findITerm QN] getNet]
    }
    incr total $length
    if {$end eq "" && !$length && ![llength $through]} {
        puts "chain $chain: scan_in\[$chain\] drives no chain"
        continue
    }
    puts "chain $chain: $length flops of $design[expr {[llength $through] ? ", through [join $through {, }]" : ""}], scan_in\[$chain\] to [expr {$end eq {} ? {no port} : $end}]"
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [expr {$end eq {} ? {no port} : $end}]"
    }
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
puts "scan_chains $design: $total flops on chains, $scan_flops scan flops"
if {$total != $scan_flops} {
    fail "[expr {$scan_flops - $total}] scan flops of $design are on no chain"
}
if {$failures} {
    puts "scan_chains $design: FAIL, $failures failures"
    exit 1
}
puts "scan_chains $design: PASS"
