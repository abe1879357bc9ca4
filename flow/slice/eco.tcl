# cpd_slice ECO on the routed database
source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source flow/slice/geometry.tcl
source flow/slice/corners.tcl

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ECO_STEP picks the session: extract, repair or route
set step $::env(ECO_STEP)
set stage $::env(STAGE_DIR)
set reports $stage/reports

if {$step eq "extract"} {
    read_db $stage/5_2_route.odb
    extract_spef $stage/5_3_eco_input.spef

} elseif {$step eq "repair"} {
    read_corner_libs
    read_db $stage/5_2_route.odb
    set block [ord::get_db_block]
    foreach corner {slow fast} {
        read_spef -corner $corner $stage/5_3_eco_input.spef
    }
    set ::clock_tree_built 1
    source_wire_rc cpd_slice
    read_strict_sdc constraints/cpd_slice.func.sdc
    free_scan_enable
    set_propagated_clock [all_clocks]
    set_dont_use $::kit_dont_use
    set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer

    # Repair keeps the extracted parasitics of every net it leaves alone and estimates the nets that it
    # changes from their placement.
    est::set_parasitics_src placement
    puts "before the ECO"
    report_corner_slacks
    set record [instance_record $block]
    set summary [open $reports/5_3_eco_repair.summary w]

    # Clock sinks far from their leaf
    # The tree builder left a few sinks on a leaf buffer across the die (rsp_weight[105] in the south strip hung
    # on a leaf 107 um north, with 200 ps of slew). Each such sink moves to the nearest leaf of the same gated
    # clock, so that its arrival stays in the same branch.
    set leaves [dict create]
    foreach net [$block getNets] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        if {[regexp {^clkbuf_leaf_\d+_(.+)$} [[$driver getInst] getName] -> clock]} {
            dict lappend leaves $clock $net
        }
    }
    set far_limit [ord::microns_to_dbu 30]
    set clock_moves {}
    dict for {clock nets} $leaves {
        foreach net $nets {
            set origin [center [[$net getFirstOutput] getInst]]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
                if {[$iterm isOutputSignal]} continue
                set sink [center [$iterm getInst]]
                if {[distance $origin $sink] <= $far_limit} continue
                set best ""
                set best_distance $far_limit
                foreach other $nets {
                    set reach [distance [center [[$other getFirstOutput] getInst]] $sink]
                    if {$reach < $best_distance} {
                        set best $other
                        set best_distance $reach
                    }
                }
                if {$best eq ""} {
                    puts "clock sink [[$iterm getInst] getName] stays on [$net getName]: no leaf of $clock within 30 um"
                    continue
                }
                $iterm disconnect
                $iterm connect $best
                lappend clock_moves "[[$iterm getInst] getName]: [$net getName] -> [$best getName]"
            }
        }
    }
    puts "clock sinks moved to a nearer leaf: [llength $clock_moves]"
    foreach move $clock_moves {
        puts "  $move"
    }
    puts $summary "clock_sinks_moved [llength $clock_moves]"

    # Repair at both corners
    # Buffers stay, because removing one merges two nets' global routes, which the kept guides do not
    # support. Hold gets 8 ps of margin, since flat timing reads hold inside a block a few ps worse.
    # The changed nets are estimated from their placement, and the previous pass's repair read +5.1 ps
    # there where sign-off read -11.4 ps on the rerouted slice (u_desc_buffer.selected_kind[1] to
    # u_sched_writer.rbg_en): setup gets 25 ps of margin. Its slew misses (0.340 ns at output234/Y
    # against 0.32) came from the same estimates: slew gets 20% of margin and capacitance 10%.
    set start [clock seconds]
    repair_design -slew_margin 20 -cap_margin 10
    repair_timing -setup -setup_margin 25 -skip_buffer_removal
    repair_timing -hold -hold_margin 8
    elapsed $start repair
    report_changes $summary eco $block $record
    puts "after repair, estimated on the changed nets"
    report_corner_slacks

    legalize_changes $block $record
    close $summary
    puts [exec cat $reports/5_3_eco_repair.summary]
    check_supplies $block
    save_stage 5_3_eco_repair

} elseif {$step eq "route"} {
    read_corner_libs
    read_db $stage/5_3_eco_repair.odb
    set block [ord::get_db_block]
    set ::clock_tree_built 1
    source_wire_rc cpd_slice
    read_strict_sdc constraints/cpd_slice.func.sdc
    set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer

    # Every signal net is routed again. The router's first pass on top of the old wires, with only the
    # changed nets and their neighbours taken out, left 11,546 violations after four passes, against 1,886
    # when the slice was routed from its guides alone.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set start [clock seconds]
    set_global_routing_layer_adjustment M2 0.20
    set_global_routing_layer_adjustment M3-$max_signal_layer 0.10
    global_route -congestion_report_file $reports/5_3_eco_congestion.rpt -congestion_iterations 100 \
        -critical_nets_percentage 0 -verbose
    elapsed $start "global route"

    # Eight threads and seven passes, as in the routing stage
    set start [clock seconds]
    set_thread_count 8
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_PASSES) -verbose 1
    elapsed $start "detailed route"
    set markers [count_markers $reports/5_3_eco_drc.rpt]
    puts "detailed route: $markers violations left"

    # The nets near the last markers are routed again on their guides, everything else kept: every net whose
    # guides come within 1.5 um of a marker. The previous pass ended with one short at u_wt_1's pin face
    # after 17 passes; rerouting only the short's two nets, twice, left 2 and then 3 shorts at that face,
    # and with the 184 nets around them it routed clean.
    set drc_file $reports/5_3_eco_drc.rpt
    for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
        set names [marker_window_nets $block $drc_file 1.5]
        foreach name $names {
            odb::dbWire_destroy [[$block findNet $name] getWire]
        }
        set start [clock seconds]
        set drc_file $reports/5_3_eco_drc_cleanup$round.rpt
        detailed_route -output_drc $drc_file -droute_end_iter 8 -verbose 1
        elapsed $start "cleanup round $round"
        set markers [count_markers $drc_file]
        puts "cleanup round $round: wires of [llength $names] nets near the markers redone, $markers violations left"
    }
    set summary [open $reports/5_3_eco_route.summary w]
    puts $summary "router_violations $markers"
    close $summary
    check_supplies $block
    save_stage 5_3_eco

} else {
    error "ECO_STEP must be extract, repair or route, not '$step'"
}
