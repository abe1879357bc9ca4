# cpd_slice clock tree, then setup and hold repair on it at both corners
source flow/common/kit.tcl
source flow/common/report.tcl
source flow/slice/geometry.tcl
source flow/slice/corners.tcl

load_corner_stage cpd_slice $::env(STAGE_DIR)/4_1_stitch.odb 0
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]

# Clock wires are estimated as M5, where the router puts the trunks. The platform's average of 51 ohm/um
# is nearly three times M5's and inflates the tree.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The builder would give the SRAMs a macro tree of their own, clocked well before the flops. They are
# hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL" || [[$pin getNet] getName] ne "clk"} {
        error "cts: [$inst getName]/clk is not on the clk port"
    }
    $pin disconnect
    lappend srams $inst
}

# LVT buffers and clusters of about two dozen flops keep the insertion delay near 350 ps at SS
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -repair_clock_nets -apply_ndr none

# SRAM clock pins onto the register tree, early
# The SRAMs need 50 ps of hold on every input at every corner. Clocked with the flops, that took a hold buffer
# on each of a weight table's 256 write data pins, and the buffers jammed the pin face. Each SRAM is clocked
# about 60 ps ahead of the flops at FF instead, from a branch higher up the tree above its nearest ungated
# leaf. Every SRAM is on the same offset, so the schedule-to-weight-table address path keeps its cycle, and
# the flop-to-SRAM paths lose the offset from their setup slack.
set sram_offset 60e-12
proc gated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return 0 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return 1 }
        if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return 1 }
    }
    return 1
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Mean of early and late clk arrival at a pin at one corner, in seconds
proc clk_arrival {pin corner} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    if {![dict exists $times clk $corner]} {
        error "cts: no clk arrival at $pin at $corner"
    }
    dict get $times clk $corner
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set flops 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr flops }
    }
    if {$flops && ![gated $net]} {
        lassign [$inst getLocation] x y
        lappend leaves [list [[$inst findITerm A] getNet] $x $y]
    }
}
if {![llength $leaves]} {
    error "cts: no ungated leaf for the SRAM clocks"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set flop_mean [dict create]
foreach corner {slow fast} {
    dict set flop_mean $corner [sta::time_ui_sta [mean_clock_arrival clk $corner]]
}
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set buffer_delay 12e-12
foreach inst $srams {
    set box [[$inst findITerm clk] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # Up the tree from the leaf's input to the latest branch that is early enough, then further up while the
    # wire from there eats the offset
    set branches {}
    set net $best
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            lappend branches [list $net 0.0]
            break
        }
        lappend branches [list $net [clk_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] fast]]
        if {[string match ICG* [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    set target [expr {[dict get $flop_mean fast] - $sram_offset - $buffer_delay}]
    set index 0
    while {$index < [llength $branches] - 1 && [lindex $branches $index 1] > $target} {
        incr index
    }

    set name [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$name]
    set clock_net [odb::dbNet_create $block clknet_sram_$name]
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    [$inst findITerm clk] connect $clock_net
    set offset [ord::microns_to_dbu [expr {[$inst getOrient] eq "MY" ? 3.0 : -4.0}]]
    $buffer setLocation [expr {$px + $offset}] $py
    $buffer setPlacementStatus PLACED
    while {1} {
        set tap [lindex $branches $index 0]
        [$buffer findITerm A] connect $tap
        estimate_parasitics -placement
        sta::worst_slack_cmd max
        set early [expr {[dict get $flop_mean fast] - [clk_arrival [$inst getName]/clk fast]}]
        if {$early >= $sram_offset - 5e-12 || $index == [llength $branches] - 1} break
        [$buffer findITerm A] disconnect
        incr index
    }
    puts [format "cts: %s clocked from %s, %.1f ps ahead of the flops at fast" [$inst getName] [$tap getName] \
        [expr {$early * 1e12}]]
}

# Offset reached
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach corner {slow fast} {
    dict set flop_mean $corner [sta::time_ui_sta [mean_clock_arrival clk $corner]]
}
foreach inst $srams {
    set line "cts: [$inst getName] clk"
    foreach corner {slow fast} {
        set early [expr {[dict get $flop_mean $corner] - [clk_arrival [$inst getName]/clk $corner]}]
        append line [format ", %.1f ps ahead of the flops' mean at %s" [expr {$early * 1e12}] $corner]
    }
    puts $line
}

# Clock port buffers
# The slice's own net from each clock pin to its first buffers ran 2.7 kohm and 24 fF, and the top's net
# to the pin came on top, so the clock reached those buffers with about 300 ps of slew at SS. A strong
# buffer beside each clock pin leaves the top one small load.
set die [$block getDieArea]
foreach clock {clk ring_clk} {
    set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set x [expr {min(max($x, 1.0), [ord::dbu_to_microns [$die xMax]] - 1.0)}]
    set y [expr {min(max($y, 1.0), [ord::dbu_to_microns [$die yMax]] - 1.0)}]
    insert_buffer -net $clock -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name ${clock}_port_buffer \
        -net_name ${clock}_buffered -location [list $x $y]
}

# Port budgets from the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_strict_sdc constraints/cpd_slice.func.sdc
free_scan_enable
check_constraints

global_connect
detailed_placement
estimate_parasitics -placement
report_clock_tree
report_corner_slacks

# Setup first, with margin for routing, then hold at both corners. The SRAM inputs need about 50 ps of hold
# each, and the scan chains' QN to SI hops need it everywhere.
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies $block

estimate_parasitics -placement
report_clock_tree
report_corner_slacks
report_worst_path
report_design_area
report_instances $block

save_stage 4_2_cts
