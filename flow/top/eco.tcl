# cpd_top ECO on the routed database, timed against the routed slice's views
source flow/common/kit.tcl
source flow/common/eco.tcl
source flow/top/geometry.tcl
source flow/top/corners.tcl

# ECO_STEP picks the session: extract, repair or route. Extraction rewrites every wire
# and drops the router's patches, so it runs in a session that saves nothing, and the
# repair session reads its SPEF.
set step $::env(ECO_STEP)
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports
set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$stage/5_2_route.odb"}]
set routed_drc [expr {[info exists ::env(ROUTED_DRC)] ? $::env(ROUTED_DRC) : "$reports/5_2_route.drc.rpt"}]

# Parasitics ahead of the constraints, as sign-off reads them, because the port delays
# take their reference register from the timed clock arrivals
proc read_timing {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_strict_sdc constraints/cpd_top.func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]
}

# Slack in function mode, the output ports' hold and the slew misses at each corner
proc slack_figures {out tag} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $out "${tag}_setup_wns_${corner}_ps [ps [sta::worst_slack_scene $scene max]]"
        puts $out "${tag}_setup_tns_${corner}_ps [ps [sta::total_negative_slack_scene_cmd $scene max]]"
        puts $out "${tag}_hold_wns_${corner}_ps [ps [sta::worst_slack_scene $scene min]]"
        puts $out "${tag}_hold_tns_${corner}_ps [ps [sta::total_negative_slack_scene_cmd $scene min]]"
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0]
            puts $out "${tag}_[dict get {max setup min hold} $side]_endpoints_${corner} [llength $paths]"
        }
        set paths [find_timing_paths -path_delay min -scenes $corner -to [all_outputs] \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set worst [find_timing_paths -path_delay min -scenes $corner -to [all_outputs]]
        puts $out "${tag}_output_hold_wns_${corner}_ps [ps [[lindex $worst 0] slack]]"
        puts $out "${tag}_output_hold_endpoints_${corner} [llength $paths]"
        set slew_report $::env(STAGE_DIR)/reports/5_3_eco.${tag}_slew_$corner.rpt
        report_check_types -max_slew -violators -scenes $corner > $slew_report
        set slew_in [open $slew_report]
        set misses [regexp -all {VIOLATED} [read $slew_in]]
        close $slew_in
        puts $out "${tag}_slew_misses_${corner} $misses"
    }
    flush $out
}


if {$step eq "extract"} {
    read_db $routed_db
    extract_spef $stage/5_3_eco_input.spef

} elseif {$step eq "repair"} {
    read_corner_libs $::env(SLICE_FINAL_VIEWS)
    read_db $routed_db
    set block [ord::get_db_block]
    read_timing $stage/5_3_eco_input.spef
    set_dont_use $::kit_dont_use
    set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer

    global_route -start_incremental

    set summary [open $reports/5_3_eco_repair.summary w]
    slack_figures $summary before
    set record [instance_record $block]
    set pin_record [net_pin_record $block]

    # Setup at SS in function mode, where sign-off holds scan_en low. It comes first, while
    # the resizer has no estimate of its own and keeps the extracted wires of the nets at
    # the cells that it sizes. A placement estimate of those nets read the misses 19 ps
    # smaller than the routed result. Buffers stay, because removing one merges two nets'
    # global routes, which the saved guides do not support (GRT-0703).
    set start [clock seconds]
    repair_timing -setup -setup_margin 10 -skip_buffer_removal
    elapsed $start "setup repair"
    report_changes $summary setup_repair $block $record

    # From here on the nets that repair changes are estimated from placement. The guides
    # that detailed routing saved do not join every pin, so estimates from global routes
    # stop repair_design (RSZ-0074).
    est::set_parasitics_src placement

    # Clock balance on the routed wires. On the extracted wires the slices' registers spread from 614.5 to
    # 666.5 ps at SS, where the clock-tree stage's estimate had them within 2 ps: the router took the slices'
    # tree's spans on different layers. That tree is balanced again here, and then aligned with the register
    # tree, against the routed slice's insertion, with delay buffers only. Balancing the register tree's
    # branches too on these wires added 693 buffers over six rounds and raised every arrival by 245 ps
    # without closing the lags.
    source flow/top/clock_balance.tcl
    set clock_balance::parasitics none
    set clock_balance::scope slices
    set clock_balance::index 100000
    set previous [instance_record $block]
    set start [clock seconds]
    foreach clock {clk ring_clk} {
        clock_balance::find_split $clock
        clock_balance::balance $clock
    }
    elapsed $start "clock balance"
    report_changes $summary clock_balance $block $previous
    repair_timing -setup -setup_margin 10 -skip_buffer_removal
    report_changes $summary balance_and_setup_repair $block $previous

    # Slew. The resizer cannot size a slice's output driver, and it leaves the long nets
    # from slice outputs over the limit, so each net that the extracted wires put over it
    # gets a buffer at the slice pin first.
    set start [clock seconds]
    set previous [instance_record $block]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set violators [sta::redirect_string_end]
    set slice_nets {}
    foreach {- name} [regexp -all -inline -line {^(\S+)\s.*\(VIOLATED\)$} $violators] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set iterm [sta::sta_to_db_pin $driver]
            if {[[[$iterm getInst] getMaster] isBlock]} {
                dict set slice_nets [get_full_name $net] $iterm
            }
        }
    }
    set index 0
    dict for {name iterm} $slice_nets {
        set box [$iterm getBBox]
        insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R -buffer_name slice_output_buffer_$index \
            -net_name slice_output_$index -location [list \
            [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        incr index
    }
    puts "buffered at the slice pin: [dict keys $slice_nets]"

    # Then repair_design with scan_en free, so that its tree is repaired like any other
    # net. The placement estimate reads the routed top's wires short, so repair_design
    # aims a fifth under the limit.
    free_scan_enable
    repair_design -slew_margin 20
    set_case_analysis 0 [get_ports scan_en]
    elapsed $start repair_design
    report_changes $summary repair_design $block $previous

    # Hold at both corners
    set start [clock seconds]
    set previous [instance_record $block]
    repair_timing -hold -hold_margin 5
    elapsed $start "hold repair"
    report_changes $summary hold_repair $block $previous
    report_changes $summary eco $block $record

    # Legalize new and resized cells only
    set start [clock seconds]
    legalize_changes $block $record
    elapsed $start legalization

    # Wires to redo: nets whose pins changed, moved or changed footprint, and the nets of
    # the router's last markers
    lassign [destroy_changed_wires $block $record $pin_record $routed_drc] changed rerouted marker_nets
    puts $summary "eco_changed_instances $changed"
    puts $summary "eco_rerouted_nets $rerouted"
    puts $summary "eco_marker_nets $marker_nets"

    set start [clock seconds]
    global_route -end_incremental -congestion_report_file $reports/5_3_eco.congestion.rpt
    elapsed $start "incremental global route"

    check_guides $block

    # Estimated slack: extracted wires on the nets that kept them, placement on the others
    slack_figures $summary repaired
    close $summary
    puts [exec cat $reports/5_3_eco_repair.summary]
    save_stage 5_3_eco_repair

} elseif {$step eq "route"} {
    read_corner_libs $::env(SLICE_FINAL_VIEWS)
    read_db $stage/5_3_eco_repair.odb
    set block [ord::get_db_block]
    set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer

    # Pinned at eight threads, so that a rerun routes alike
    set start [clock seconds]
    set_thread_count 8
    detailed_route -via_in_pin_bottom_layer M1 -droute_end_iter 24 \
        -output_drc $reports/5_3_eco.drc.rpt -save_guide_updates -verbose 1
    elapsed $start "detailed route"
    set markers [count_markers $reports/5_3_eco.drc.rpt]
    puts "detailed route: $markers violations left"

    # Nets near the last markers are routed again on their guides, as in the slice's ECO
    set drc_file $reports/5_3_eco.drc.rpt
    for {set round 1} {$markers > 0 && $round <= 2} {incr round} {
        set names [marker_window_nets $block $drc_file 1.5]
        foreach name $names {
            odb::dbWire_destroy [[$block findNet $name] getWire]
        }
        set start [clock seconds]
        set drc_file $reports/5_3_eco_cleanup$round.drc.rpt
        detailed_route -via_in_pin_bottom_layer M1 -droute_end_iter 8 -output_drc $drc_file -verbose 1
        elapsed $start "cleanup round $round"
        set markers [count_markers $drc_file]
        puts "cleanup round $round: wires of [llength $names] nets near the markers redone, $markers violations left"
    }
    check_antennas
    save_stage 5_3_eco

    # Extracted timing of the result
    set start [clock seconds]
    extract_spef $stage/5_3_eco.spef
    read_timing $stage/5_3_eco.spef
    set summary [open $reports/5_3_eco.summary w]
    set repair_in [open $reports/5_3_eco_repair.summary]
    foreach line [split [string trim [read $repair_in]] \n] {
        if {![string match repaired_* $line]} {
            puts $summary $line
        }
    }
    close $repair_in
    slack_figures $summary after
    puts $summary "router_violations $markers"
    close $summary
    elapsed $start "extraction and timing"
    puts [exec cat $reports/5_3_eco.summary]
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {fanout cap slew input_pin} > $reports/5_3_eco.setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {fanout cap slew input_pin} > $reports/5_3_eco.hold_$corner.rpt
    }

} else {
    error "ECO_STEP must be extract, repair or route, not '$step'"
}
