# Static drop of cpd_top from its bump pads, with each slice's current fed in where it leaves the slice's M6 pins
#
# In the top's sign-off each slice is one block, and the solver ties the middles of all its M6 pins
# together and draws the slice's whole current there. Here each slice instance becomes its M6 pins
# as plain wires, and a probe cell on every M5 to M6 via of the slice draws the current that the
# slice's own IR run sends through that via. The probes' voltages are the top's drop at the
# slice's pins, point by point.
#
# Environment: IR_STEP (probe, then solve), TOP_DB, NET (VDD or VSS), SOURCES (the power.sources
# file of the top's sign-off), TOP_POWER (power/instances.tsv of the top's sign-off), SLICE_CURRENT
# (ir/NET.current.csv of the slice's sign-off), OUT (folder), POWER_SCALE (1 by default).
#
# Two sessions: the timer does not see a library made after the database was read, so the probe
# step writes the changed database and the solve step reads it afresh.

set step $::env(IR_STEP)
set net_name $::env(NET)
set probed $::env(OUT)/${net_name}_probed.odb
read_db [expr {$step eq "probe" ? $::env(TOP_DB) : $probed}]
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set net [$block findNet $net_name]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]
set supply 0.7
set scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : 1.0}]
file mkdir $::env(OUT)

# Current of the slice through each of its M5 to M6 vias, in the slice's own frame (dbu)
set currents {}
set slice_amps 0.0
set table [open $::env(SLICE_CURRENT)]
gets $table header
while {[gets $table line] >= 0} {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
    if {$layer0 eq "M5" && $layer1 eq "M6"} {
        dict set currents "[expr {round($x0 * $dbu)}]/[expr {round($y0 * $dbu)}]" [expr {abs($amps)}]
        set slice_amps [expr {$slice_amps + abs($amps)}]
    }
}
close $table
if {[dict size $currents] == 0} {
    error "no M5 to M6 via in $::env(SLICE_CURRENT)"
}

if {$step eq "probe"} {
    # Probe cell: an M6 pin the size of an M5 to M6 via
    set library [odb::dbLib_create $db ir_probe $tech "/"]
    set probe [odb::dbMaster_create $library ir_probe_$net_name]
    set probe_width [expr {round(0.12 * $dbu)}]
    set probe_height [expr {round(0.288 * $dbu)}]
    $probe setWidth $probe_width
    $probe setHeight $probe_height
    $probe setType CORE
    set sig_type [expr {$net_name eq "VSS" ? "GROUND" : "POWER"}]
    set pin [odb::dbMPin_create [odb::dbMTerm_create $probe $net_name INOUT $sig_type]]
    odb::dbBox_create $pin $m6 0 0 $probe_width $probe_height
    $probe setFrozen

    # Each slice becomes its M6 pins and a probe on each of its M5 to M6 vias
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "cpd_slice"} {
            lappend slices $inst
        }
    }
    if {[llength $slices] != 8} {
        error "[llength $slices] slices in $::env(TOP_DB), 8 expected"
    }
    set pins [odb::dbSWire_create $net ROUTED]
    foreach inst $slices {
        if {[$inst getOrient] ne "R0"} {
            error "[$inst getName] is placed [$inst getOrient], and the probes are placed for R0 only"
        }
        set name [$inst getName]
        lassign [$inst getOrigin] origin_x origin_y
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getName] ne $net_name} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[[$box getTechLayer] getName] eq "M6"} {
                        odb::dbSBox_create $pins $m6 [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] \
                            [expr {$origin_x + [$box xMax]}] [expr {$origin_y + [$box yMax]}] STRIPE
                    }
                }
            }
        }
        odb::dbInst_destroy $inst
        foreach key [dict keys $currents] {
            lassign [split $key /] x y
            set cell [odb::dbInst_create $block $probe "ir_probe/$name/$x/$y"]
            $cell setOrigin [expr {$origin_x + $x - $probe_width / 2}] [expr {$origin_y + $y - $probe_height / 2}]
            $cell setPlacementStatus PLACED
            [$cell findITerm $net_name] connect $net
        }
    }
    write_db $probed
    puts "probes: [dict size $currents] in each of [llength $slices] slices, written to $probed"
    exit
}

# Layer and via resistances of the kit
#
# The platform's RC table gives kohm/um for M1 to M7 and kohm a cut for V1 to V8. The solver wants
# ohm a square, so each layer's figure is scaled by its minimum width. M8 and M9 have no figure,
# so they take M7's sheet resistance.
set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $rc] "\n"] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance ([0-9.eE+-]+)} $line -> layer value]} {
        set sheet($layer) [expr {$value * 1000.0 * [[$tech findLayer $layer] getWidth] / $dbu}]
        [$tech findLayer $layer] setResistance $sheet($layer)
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance ([0-9.eE+-]+)} $line -> layer value]} {
        [$tech findLayer $layer] setResistance [expr {$value * 1000.0}]
    }
}
close $rc
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance $sheet(M7)
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Power of the top's own cells from the sign-off run, and of each probe
set by_name {}
set probes 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^ir_probe/[^/]+/(-?\d+/-?\d+)$} $name -> key]} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $currents $key] * $supply * $scale}]
        incr probes
        continue
    }
    dict set by_name $name $inst
}
set table [open $::env(TOP_POWER)]
gets $table header
if {[lindex [split $header \t] end] ne "total_w"} {
    error "$::env(TOP_POWER) is not a table of instance power"
}
set top_watts 0.0
while {[gets $table line] >= 0} {
    lassign [split $line \t] name cell internal switching leakage total
    if {$cell eq "cpd_slice" || $total == 0} {
        continue
    }
    if {![dict exists $by_name $name]} {
        error "$name of $::env(TOP_POWER) is not in $probed"
    }
    psm::set_inst_power [dict get $by_name $name] [sta::cmd_scene] [expr {$total * $scale}]
    set top_watts [expr {$top_watts + $total * $scale}]
}
close $table
puts [format "power: %.2f mW in the top's cells, %.2f mA a slice on %d probes in all, %s times the runs' power" \
    [expr {$top_watts * 1e3}] [expr {$slice_amps * $scale * 1e3}] $probes $scale]

# Bump pads as sources: a square of the M9 wire's width at each point
set points [open $::env(OUT)/$net_name.sources w]
set section ""
set count 0
set sources_in [open $::env(SOURCES)]
foreach line [split [read $sources_in] "\n"] {
    regexp {^sources\.(\w+) = } $line -> section
    if {$section eq $net_name && [regexp {\["M9", ([0-9.]+), ([0-9.]+)\]} $line -> x y]} {
        puts $points "$x,$y,1.6,[expr {$net_name eq "VSS" ? 0 : $supply}]"
        incr count
    }
}
close $sources_in
close $points
if {$count == 0} {
    error "$::env(SOURCES) has no source points of $net_name"
}
puts "sources: $count points of $net_name"

analyze_power_grid -net $net_name -vsrc $::env(OUT)/$net_name.sources -voltage_file $::env(OUT)/$net_name.voltage.csv
