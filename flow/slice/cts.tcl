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

# SRAM clock pins onto the register tree
# Each SRAM gets a leaf buffer of its own at its clock pin, driven from the same net as the nearest leaf
# that clocks ungated flops, so it sees the flops' latency.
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
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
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
    set name [string map {. _} [$inst getName]]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$name]
    set clock_net [odb::dbNet_create $block clknet_sram_$name]
    $clock_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $clock_net
    [$inst findITerm clk] connect $clock_net
    set offset [ord::microns_to_dbu [expr {[$inst getOrient] eq "MY" ? 3.0 : -4.0}]]
    $buffer setLocation [expr {$px + $offset}] $py
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clocked by its own leaf from %s, %.1f um from the nearest leaf" [$inst getName] \
        [$best getName] [ord::dbu_to_microns $best_distance]]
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
