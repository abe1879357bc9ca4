# Macro lookup by master and instance name, and stacking on the row and track grid

# Instances of one master whose names match a pattern with one index, in index order. The count must be
# exactly the expected one.
proc macros_by_name {block master_name pattern expected} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp $pattern [$inst getName] -> index]} {
            error "macros: [$inst getName] of $master_name does not match $pattern"
        }
        lappend found [list $index $inst]
    }
    if {[llength $found] != $expected} {
        error "macros: [llength $found] instances of $master_name, expected $expected"
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 $found] {
        lappend ordered [lindex $entry 1]
    }
    return $ordered
}

# Origin for the next macro of a stack: at least macro_gap above the placed one, on a multiple of
# 2.16 um. That is both 8 rows and 45 M4 tracks, so the SRAM's M4 pins stay on tracks.
proc next_macro_origin {inst macro_gap} {
    set top [ord::dbu_to_microns [[$inst getBBox] yMax]]
    return [expr {2.16 * ceil(($top + $macro_gap) / 2.16 - 1e-6)}]
}

# Every macro is fixed, inside the outline, on the manufacturing grid and clear of every other macro.
proc check_macros {block} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name lies outside the outline"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $boxes]} {
        lappend faults "no macro found"
    }
    if {[llength $faults]} {
        error "macros: [join $faults {; }]"
    }
    puts "macros: [llength $boxes] fixed, inside the outline, on grid, no overlap"
}
