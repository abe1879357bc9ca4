# Pin placement by port name, spread on the routing tracks of one edge

# Bits of the ports that match a pattern, each bus in bit order. A pattern that matches nothing stops the stage.
proc port_bits {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
            if {![string match $pattern $base]} continue
        } else {
            if {![string match $pattern $name]} continue
            set base $name
            set index 0
        }
        lappend found [list $base $index $name]
    }
    if {![llength $found]} {
        error "port_bits: no port matches $pattern"
    }
    set ordered {}
    foreach entry [lsort -index 0 [lsort -index 1 -integer $found]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# First track of a layer at or above a coordinate, in microns.
proc track_at {layer_name axis position} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set target [ord::microns_to_dbu $position]
    set index [expr {max(0, int(ceil(double($target - $origin) / $step)))}]
    return [ord::dbu_to_microns [expr {$origin + $index * $step}]]
}

proc track_pitch {layer_name axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$axis eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [ord::dbu_to_microns $step]
}

# Intervals along the edge that a strap pair (VDD and VSS, repeated from the core's left edge) covers on
# its layer, widened by a clearance that keeps pins at wide-metal spacing from the straps.
proc strap_keepout {strap length {clearance 0.1}} {
    set width [dict get $strap width]
    set span [expr {2 * $width + [dict get $strap spacing]}]
    set intervals {}
    for {set x [dict get $strap offset]} {$x < $length} {set x [expr {$x + [dict get $strap pitch]}]} {
        lappend intervals [list [expr {$x - $clearance}] [expr {$x + $span + $clearance}]]
    }
    return $intervals
}

# Pins on the bottom or top edge, on a vertical layer: the free tracks of the edge (one micron in from each
# corner, outside the keep-out intervals) are counted, and the pins take evenly spaced ones in list order.
proc place_edge_pins {names edge layer keepout} {
    set die [[ord::get_db_block] getDieArea]
    set x_min [expr {[ord::dbu_to_microns [$die xMin]] + 1.0}]
    set x_max [expr {[ord::dbu_to_microns [$die xMax]] - 1.0}]
    set y [ord::dbu_to_microns [expr {$edge eq "bottom" ? [$die yMin] : [$die yMax]}]]
    set pitch [track_pitch $layer x]
    set free {}
    for {set x [track_at $layer x $x_min]} {$x <= $x_max} {set x [expr {$x + $pitch}]} {
        set blocked 0
        foreach interval $keepout {
            if {$x + 0.012 > [lindex $interval 0] && $x - 0.012 < [lindex $interval 1]} { set blocked 1 }
        }
        if {!$blocked} { lappend free $x }
    }
    set count [llength $names]
    # Two free tracks per pin at least, so neighbouring pins never sit on adjacent tracks
    if {2 * $count > [llength $free]} {
        error "place_edge_pins: $count pins need [expr {2 * $count}] free $layer tracks on the $edge edge, [llength $free] are free"
    }
    set index 0
    foreach name $names {
        set track [expr {$count == 1 ? 0 : int(round($index * ([llength $free] - 1) / double($count - 1)))}]
        place_pin -pin_name $name -layer $layer -location [list [lindex $free $track] $y] \
            -pin_size {0.024 0.192} -force_to_die_boundary
        incr index
    }
}

# Pins on the left or right edge, on a horizontal layer, ten tracks apart upward from y_start.
proc place_side_pins {names edge layer y_start} {
    set die [[ord::get_db_block] getDieArea]
    set x [ord::dbu_to_microns [expr {$edge eq "left" ? [$die xMin] : [$die xMax]}]]
    set step [expr {10 * [track_pitch $layer y]}]
    set y [track_at $layer y $y_start]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.192 0.024} \
            -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

# Every signal port has exactly one placed pin.
proc check_placed_pins {block} {
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set placed 0
        foreach bpin [$bterm getBPins] {
            if {[$bpin getPlacementStatus] ne "NONE"} { incr placed }
        }
        if {$placed != 1} { lappend missing [$bterm getName] }
    }
    if {[llength $missing]} {
        error "pins: [llength $missing] ports without exactly one placed pin: [lrange $missing 0 9]"
    }
}
