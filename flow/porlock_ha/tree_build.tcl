source $::env(ROOT)/flow/common/pre_cts.tcl
source $::env(ROOT)/flow/porlock_ha/tree_edit.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set tree::buffer [[ord::get_db] findMaster $::env(TOP_TREE_BUFFER)]
if {$tree::buffer eq "NULL"} {
    utl::error FLW 941 "tree: no master $::env(TOP_TREE_BUFFER)"
}

# clock port and its sinks
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]]
set clock_net [$clock_port getNet]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set bank_pins {}
set gate_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        lappend bank_pins $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gate_pins $iterm
    } else {
        lappend register_pins $iterm
    }
}
if {[llength $bank_pins] != 4} {
    utl::error FLW 942 "tree: expected 4 bank clock pins on [$clock_net getName], found [llength $bank_pins]"
}

# spine between the south and north banks
set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top [$die yMax]
foreach iterm $bank_pins {
    set box [[$iterm getInst] getBBox]
    if {[$box yMax] <= $middle} {
        set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
        set spine_top [expr {min($spine_top, [$box yMin])}]
    }
}
set spine [list [$core xMin] $spine_bottom [$core xMax] $spine_top]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]
utl::info FLW 943 [format "tree: spine %.2f to %.2f um, centre (%.2f, %.2f)" [ord::dbu_to_microns $spine_bottom] \
    [ord::dbu_to_microns $spine_top] [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

# every sink leaves clk; the port keeps only the trunk
foreach iterm [concat $bank_pins $gate_pins $register_pins] {
    $iterm disconnect
}

# trunk up the south channel
set tree::nodes {}
set tree::touched {}
set tree::gate_drivers 0
set tree::branches [dict create]
set step [expr {round($::env(TOP_TRUNK_STEP) * $micron)}]
set stages [expr {max(1, round(double($centre_y - $port_y) / $step))}]
set net $clock_net
for {set i 0} {$i < $stages} {incr i} {
    set y [expr {$port_y + $i * ($centre_y - $port_y) / $stages}]
    set net [tree::add_driver clk_trunk_$i $port_x [expr {max($y, $port_y + $micron)}] $net trunk]
}
set centre [tree::add_driver clk_centre $centre_x $centre_y $net trunk]

# banks
# The bank pins of each side lie on the spine's edge, equally far from the centre. One driver a side,
# next to its two pins and fed from the centre, keeps their slew low and both the same: a single
# driver for all four gave 128 ps of slew at FF, and drivers at the centre 95 ps. They come off the
# trunk ahead of the spine's delay stages, because each bank's own tree must see the edge earlier by
# its insertion delay.
foreach side {south north} {
    set pins {}
    set x 0
    set y 0
    foreach iterm $bank_pins {
        set box [$iterm getBBox]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($pin_y < $centre_y) == ($side eq "south")} {
            lappend pins $iterm
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + $pin_y}]
        }
    }
    set x [expr {$x / [llength $pins]}]
    set y [expr {$y / [llength $pins] + ($side eq "south" ? 2 : -2) * $micron}]
    set net [tree::add_driver clk_bank_$side $x $y $centre banks]
    foreach iterm $pins {
        $iterm connect $net
    }
}

# delay stages ahead of the spine
set net $centre
set tree::delay_count 0
for {set i 0} {$i < $::env(TOP_TREE_DELAY_STAGES)} {incr i} {
    set net [tree::add_driver clk_delay_[incr tree::delay_count] $centre_x $centre_y $net delay]
}
set tree::delay_end $net

# H-tree over the spine down to taps of about TOP_TREE_TAP um
set root [tree::add_driver clk_spine $centre_x $centre_y $net spine]
set taps [tree::htree clk_spine $root $spine [expr {$::env(TOP_TREE_TAP) * $micron}] 1]

# Registers go to the tap of their box, in clusters of at most TOP_LEAF_SIZE behind a leaf driver
# each, so that every register sits the same two stages below its tap. TritonCTS gave the taps trees
# of one to three levels, 35 ps apart at FF. Gates start on a driver on the branch of the node one
# level above their tap; tree_balance.tcl moves them once their own trees are built and measured.
set by_tap [dict create]
foreach iterm $register_pins {
    lassign [tree::centre_of [$iterm getInst]] x y
    dict lappend by_tap [lindex [tree::nearest $x $y leaf] 0] $iterm
}
set leaves 0
dict for {tap pins} $by_tap {
    foreach cluster [tree::clusters $pins $::env(TOP_LEAF_SIZE)] {
        set x 0
        set y 0
        foreach iterm $cluster {
            lassign [tree::centre_of [$iterm getInst]] pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set count [llength $cluster]
        set leaf [tree::add_driver clk_leaf_[incr leaves] [expr {$x / $count}] [expr {$y / $count}] $tap registers]
        foreach iterm $cluster {
            $iterm connect $leaf
        }
    }
}
set gate_nets {}
foreach iterm $gate_pins {
    lassign [tree::centre_of [$iterm getInst]] x y
    set tap [tree::nearest $x $y leaf]
    tree::hang_gate $iterm [tree::node_of [[tree::parent [lindex $tap 0]] getNet]] driven
    lappend gate_nets [[[$iterm getInst] findITerm GCLK] getNet]
}

# TritonCTS builds the tree of each gate, and nothing above them
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets [join [lmap net $gate_nets { $net getName }] " "]]
utl::info FLW 944 [format "tree: %d trunk stages, %d delay stages, %d taps with %d leaf drivers, %d gates, %d bank pins" \
    $stages $::env(TOP_TREE_DELAY_STAGES) [dict size $by_tap] $leaves [llength $gate_pins] [llength $bank_pins]]
