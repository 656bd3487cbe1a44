# targets
set bank_utilization 53.0
set utilization_tolerance 2.0
set max_channel 12.0
set aspect_range {1.0 1.2}
set max_slvt_share 28.0
set bank_pairs {{u_bank0 u_bank1} {u_bank2 u_bank3}}

set misses 0
proc miss {message} {
    global misses
    incr misses
    puts "MISS: $message"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc area_um2 {box} { return [expr {[microns [$box dx]] * [microns [$box dy]]}] }

set level [$block getName]
if {$level ni {ha_bank porlock_ha}} {
    error "$::env(CHECK_ODB) holds $level, neither ha_bank nor porlock_ha"
}
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "%s: die %.3f x %.3f um, core %.3f x %.3f um" $level [microns [$die dx]] [microns [$die dy]] \
    [microns [$core dx]] [microns [$core dy]]]

# cells by kind and threshold voltage
# fill and decap are CORE SPACER in the kit's LEF; they count neither for area nor for the SLVT share
set logic_area 0.0
set tap_area 0.0
set macro_area 0.0
set unplaced 0
set banks {}
set by_vt [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {![$inst isPlaced]} { incr unplaced }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq "ha_bank"} { dict set banks [$inst getName] $inst }
        continue
    }
    switch [$master getType] {
        CORE_SPACER { continue }
        CORE_WELLTAP {
            set tap_area [expr {$tap_area + $area}]
            continue
        }
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        miss "[$inst getName] is a [$master getName], which has no threshold voltage in its name"
        continue
    }
    dict incr by_vt $vt
    set logic_area [expr {$logic_area + $area}]
}
if {$unplaced} {
    miss "$unplaced instances are not placed"
}

# SLVT share
set cells [tcl::mathop::+ {*}[dict values $by_vt]]
if {$cells == 0} {
    error "$::env(CHECK_ODB) has no standard cells"
}
set slvt [expr {100.0 * [dict get $by_vt SL] / $cells}]
puts [format "slvt share %.1f%% of %d cells (LVT %d, RVT %d, SLVT %d), at most %.0f%%" $slvt $cells \
    [dict get $by_vt L] [dict get $by_vt R] [dict get $by_vt SL] $max_slvt_share]
if {$slvt > $max_slvt_share} {
    miss [format "SLVT share %.1f%% is over %.0f%%" $slvt $max_slvt_share]
}

# bank utilization
if {$level eq "ha_bank"} {
    set core_area [area_um2 $core]
    set utilization [expr {100.0 * ($logic_area + $tap_area + $macro_area) / $core_area}]
    puts [format "utilization %.1f%% (cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2), target %.0f +- %.0f%%" \
        $utilization $logic_area $tap_area $macro_area $core_area $bank_utilization $utilization_tolerance]
    if {abs($utilization - $bank_utilization) > $utilization_tolerance} {
        miss [format "utilization %.1f%% is outside %.0f +- %.0f%%" $utilization $bank_utilization $utilization_tolerance]
    }
}

# top aspect
if {$level eq "porlock_ha"} {
    set aspect [expr {double([$die dx]) / [$die dy]}]
    lassign $aspect_range low high
    puts [format "aspect %.3f (width over height), %.1f to %.1f" $aspect $low $high]
    if {$aspect < $low || $aspect > $high} {
        miss [format "aspect %.3f is outside %.1f to %.1f" $aspect $low $high]
    }
}

# channels between the banks of a pair
# the banks of a pair must stand level, so that the gap between them is one plain channel
if {$level eq "porlock_ha"} {
    set expected [lsort [concat {*}$bank_pairs]]
    if {[lsort [dict keys $banks]] ne $expected} {
        error "expected ha_bank instances $expected, found [lsort [dict keys $banks]]"
    }
    foreach pair $bank_pairs {
        lassign [lmap name $pair { [dict get $banks $name] getBBox }] first second
        if {[$first xMin] > [$second xMin]} {
            lassign [list $second $first] first second
        }
        set gap [microns [expr {[$second xMin] - [$first xMax]}]]
        set offset [microns [expr {[$second yMin] - [$first yMin]}]]
        puts [format "channel %s %.3f um (bottom edges %.3f um apart), at most %.0f um" [join $pair " to "] \
            $gap $offset $max_channel]
        if {[$first yMin] != [$second yMin] || [$first yMax] != [$second yMax]} {
            miss [format "%s do not stand level (%.3f um)" [join $pair " and "] $offset]
        }
        if {$gap < 0} {
            miss "[join $pair { and }] overlap"
        } elseif {$gap > $max_channel} {
            miss [format "channel between %s is %.3f um wide" [join $pair " and "] $gap]
        }
    }
}

if {$misses} {
    puts "check_layout $level: FAIL, $misses misses"
    exit 1
}
puts "check_layout $level: PASS"
