# Top outline from the bank abstract, the spine and the channel between the banks of a pair.
# Run by tclsh it prints: die width, die height, spine bottom, spine top, x of the east banks (um).

proc top_outline {bank_width bank_height channel spine_rows} {
    set row 270
    set site 54
    set m5_pitch 48
    set m5_offset 12
    set width [expr {round($bank_width * 1000)}]
    set height [expr {round($bank_height * 1000)}]

    # The core is the die and is cut to whole sites. The east banks are mirrored in x, so the die
    # width must also sit at twice the M5 track offset to keep their pins on the tracks.
    set die_width [expr {2 * $width + round($channel * 1000)}]
    while {$die_width % $site != 0 || ($die_width - 2 * $m5_offset) % $m5_pitch != 0} {
        incr die_width
    }

    set die_height [expr {2 * $height + $spine_rows * $row}]
    set die_height [expr {$row * (($die_height + $row - 1) / $row)}]
    return [dict create \
        die_width [expr {$die_width / 1000.0}] \
        die_height [expr {$die_height / 1000.0}] \
        spine_bottom [expr {$height / 1000.0}] \
        spine_top [expr {($die_height - $height) / 1000.0}] \
        east_x [expr {($die_width - $width) / 1000.0}]]
}

proc lef_size {file cell} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp "MACRO\\s+$cell\\M.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)" $text -> width height]} {
        error "no SIZE for $cell in $file"
    }
    return [list $width $height]
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    lassign $argv lef channel spine_rows
    set outline [top_outline {*}[lef_size $lef ha_bank] $channel $spine_rows]
    puts [join [dict values $outline]]
}
