# cpd_top power grid: rails in the strips, M7 straps over everything, M8 and M9 from the bumps
source flow/common/kit.tcl
source flow/top/geometry.tcl

read_liberty $::env(SLICE_VIEWS)/cpd_slice_slow.lib
load_stage cpd_top $::env(STAGE_DIR)/2_1_floorplan.odb
set bump_dir $::env(STAGE_DIR)/bump_map
source $bump_dir/strap_plan.tcl
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and lower straps of the top's own rows
#
# The rows lie in the top strip, the port strip and the channels. M5 and M6 follow the
# platform's widths, and M6 keeps to a pair every 32 rows to leave that layer to the
# pass-through bus. The floorplan keeps the pins clear of both.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap] {
    add_pdn_stripe -grid top -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# M7 straps
#
# A VDD and a VSS strap of three wires each stand side by side, once every ninth of the
# slice pitch.
set m7_nets [concat [lrepeat $m7_wires VDD] [lrepeat $m7_wires VSS]]
add_pdn_stripe -grid top -layer M7 -nets $m7_nets -width $m7_wire_width \
    -spacing [expr {$m7_wire_pitch - $m7_wire_width}] -pitch $m7_pitch -offset $m7_offset

# M8 and M9 straps
#
# Each M9 strap is centred on a bump column of its net and repeats every other column,
# and each M8 strap on a centre of the plan, repeating every half bump pitch. pdngen
# counts offsets from the core's corner to the first wire's centre.
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set rail_spacing [expr {$rail_wire_pitch - $rail_wire_width}]
foreach net {VDD VSS} {
    set m9_first [expr {[lindex $bump_columns($net) 0] - $core_x - ($m9_wires - 1) / 2.0 * $rail_wire_pitch}]
    add_pdn_stripe -grid top -layer M9 -nets [lrepeat $m9_wires $net] -width $rail_wire_width \
        -spacing $rail_spacing -pitch $m9_pitch -offset $m9_first
    set m8_first [expr {[lindex $m8_rows($net) 0] - $core_y - ($m8_wires - 1) / 2.0 * $rail_wire_pitch}]
    add_pdn_stripe -grid top -layer M8 -nets [lrepeat $m8_wires $net] -width $rail_wire_width \
        -spacing $rail_spacing -pitch $m8_pitch -offset $m8_first
}

# Vias
#
# The platform's default via arrays break the cut spacing of V6 and the wire rules on
# M8 and M9, hence the cut pitches.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
#
# The slice's supply pins are its M6 straps, and the top's M7 straps land on them.
define_pdn_grid -name slices -macro -cells cpd_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Over the slices M7 carries only the straps, so the router gets no M7 there.
set m7 [[[ord::get_db] getTech] findLayer M7]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

# Every slice must meet the top's grid alike: the same M6 to M7 vias at the same offsets
# from its origin, on the same nets.
proc via_layers {box} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
        set via [$box getTechVia]
    }
    return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}
set landings {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getOrigin] origin_x origin_y
    set slice_box [$inst getBBox]
    set pattern {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [via_layers $box] ne "M6-M7"} {
                    continue
                }
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x > [$slice_box xMin] && $x < [$slice_box xMax]
                    && $y > [$slice_box yMin] && $y < [$slice_box yMax]} {
                    lappend pattern [list $net [expr {$x - $origin_x}] [expr {$y - $origin_y}]]
                }
            }
        }
    }
    dict set landings [$inst getName] [lsort $pattern]
}
set reference [lindex [dict keys $landings] 0]
set reference_pattern [dict get $landings $reference]
if {[llength $reference_pattern] == 0} {
    error "no M6 to M7 via lands on $reference"
}
dict for {name pattern} $landings {
    if {$pattern ne $reference_pattern} {
        error "$name meets the grid differently from $reference\
            ([llength $pattern] against [llength $reference_pattern] M6 to M7 vias)"
    }
}
puts "slices: [dict size $landings] alike, each with [llength $reference_pattern] M6 to M7 vias on its supply pins"

# Every source point of the sign-off configuration must lie on an M9 wire of its net.
foreach net {VDD VSS} {
    set wires($net) {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend wires($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set checked($net) 0
}
set sources_in [open $bump_dir/power_sources.toml]
set net ""
foreach line [split [read $sources_in] "\n"] {
    if {[regexp {^sources\.(\w+) = } $line -> net]} {
        continue
    }
    if {![regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
        continue
    }
    set point_x [ord::microns_to_dbu $x]
    set point_y [ord::microns_to_dbu $y]
    set found 0
    foreach wire $wires($net) {
        lassign $wire x0 y0 x1 y1
        if {$point_x >= $x0 && $point_x <= $x1 && $point_y >= $y0 && $point_y <= $y1} {
            set found 1
            break
        }
    }
    if {!$found} {
        error "source point ($x, $y) of $net is on no M9 wire of $net"
    }
    incr checked($net)
}
close $sources_in
foreach net {VDD VSS} {
    if {$checked($net) == 0} {
        error "power_sources.toml has no source points of $net"
    }
    puts "$net: $checked($net) source points, each on an M9 wire of $net"
}

save_stage 2_2_pdn
