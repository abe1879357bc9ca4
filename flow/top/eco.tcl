# cpd_top ECO on the routed database, timed against the routed slice's views
source flow/common/kit.tcl
source flow/common/eco.tcl
source flow/top/geometry.tcl
source flow/top/corners.tcl

# ECO_STEP picks the session: extract, repair or route. Extraction rewrites every wire
# and drops the router's patches, so it runs in a session that saves nothing, and the
# repair session reads its SPEF. ECO_ROUND 1 works on the routed database (5_3_eco), rounds 2
# and 3 each on the previous round's result (5_4_eco, 5_5_eco): a round estimates the nets that
# it changes from placement, and the next repairs what their routes then show.
set step $::env(ECO_STEP)
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports
set eco_name [dict get {1 5_3_eco 2 5_4_eco 3 5_5_eco} $round]
set previous_name [dict get {1 5_2_route 2 5_3_eco 3 5_4_eco} $round]
set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$stage/$previous_name.odb"}]
set routed_drc [expr {[info exists ::env(ROUTED_DRC)] ? $::env(ROUTED_DRC) : "$reports/$previous_name.drc.rpt"}]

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
        set slew_report $::env(STAGE_DIR)/reports/$::eco_name.${tag}_slew_$corner.rpt
        report_check_types -max_slew -violators -scenes $corner > $slew_report
        set slew_in [open $slew_report]
        set misses [regexp -all {VIOLATED} [read $slew_in]]
        close $slew_in
        puts $out "${tag}_slew_misses_${corner} $misses"
    }
    flush $out
}


# The routed wire of a net as a list of points from its driver's pin to one load's, in dbu, or
# empty where the wire does not form one path between them. Vias join the points that they stand on.
proc routed_path {net driver load} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return ""
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set neighbours [dict create]
    set previous ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
            set previous ""
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            set previous [lrange [$decoder getPoint] 0 1]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne "" && $previous ne $point} {
                lappend segments [list $previous $point]
            }
            set previous $point
        }
    }
    if {![info exists segments]} {
        return ""
    }

    # A branch can end in the middle of another segment, so each segment joins every point on it
    set points [lsort -unique [concat {*}$segments]]
    foreach segment $segments {
        lassign $segment a b
        lassign $a ax ay
        lassign $b bx by
        set on {}
        foreach point $points {
            lassign $point px py
            if {$ax == $bx && $px == $ax && $py >= min($ay, $by) && $py <= max($ay, $by)} {
                lappend on [list $py $point]
            } elseif {$ay == $by && $py == $ay && $px >= min($ax, $bx) && $px <= max($ax, $bx)} {
                lappend on [list $px $point]
            }
        }
        if {[llength $on] < 2} {
            set on [list [list 0 $a] [list 1 $b]]
        }
        set on [lmap item [lsort -integer -index 0 $on] {lindex $item 1}]
        foreach from [lrange $on 0 end-1] to [lrange $on 1 end] {
            dict lappend neighbours $from $to
            dict lappend neighbours $to $from
        }
    }

    # The wire's points nearest each pin
    set ends {}
    foreach iterm [list $driver $load] {
        set box [$iterm getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach point [dict keys $neighbours] {
            set d [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
            if {$best eq "" || $d < $best_distance} {
                set best $point
                set best_distance $d
            }
        }
        lappend ends $best
    }
    lassign $ends from to
    # Breadth-first from the driver's end
    set came [dict create $from ""]
    set queue [list $from]
    while {[llength $queue] > 0 && ![dict exists $came $to]} {
        set point [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach next [dict get $neighbours $point] {
            if {![dict exists $came $next]} {
                dict set came $next $point
                lappend queue $next
            }
        }
    }
    if {![dict exists $came $to]} {
        return ""
    }
    set path {}
    for {set point $to} {$point ne ""} {set point [dict get $came $point]} {
        set path [linsert $path 0 $point]
    }
    return $path
}

proc path_length {path} {
    set length 0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        incr length [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    return $length
}

# The point at a fraction of a path's length
proc path_point {path fraction} {
    set goal [expr {$fraction * [path_length $path]}]
    set walked 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
        set step [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        if {$step > 0 && $walked + $step >= $goal} {
            set t [expr {($goal - $walked) / $step}]
            return [list [expr {round([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $t)}] \
                [expr {round([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $t)}]]
        }
        set walked [expr {$walked + $step}]
    }
    return [lindex $path end]
}

if {$step eq "extract"} {
    read_db $routed_db
    extract_spef $stage/${eco_name}_input.spef

} elseif {$step eq "repair"} {
    read_corner_libs $::env(SLICE_FINAL_VIEWS)
    read_db $routed_db
    set block [ord::get_db_block]
    read_timing $stage/${eco_name}_input.spef
    set_dont_use $::kit_dont_use
    set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer

    global_route -start_incremental

    set summary [open $reports/${eco_name}_repair.summary w]
    slack_figures $summary before
    set record [instance_record $block]
    set pin_record [net_pin_record $block]

    # Registers far from their leaf buffer move to a near leaf of like arrival. Only clk has leaf
    # buffers: the top's ring_clk registers hang on the tree's last buffers.
    source flow/top/clock_balance.tcl
    set moves [clock_balance::regroup_far_sinks clk 30]
    puts $summary "clock_sinks_moved [llength $moves]"
    foreach move $moves {
        puts "moved to a nearer leaf: $move"
    }

    # Loads over the slew limit on the extracted wires get a chain of buffers, one every 60 um of the
    # routed path from their driver, ahead of any repair. On a net with more loads the first buffer
    # drives the far load alone: repair_design left scan_en_trunk_35/A at 330 ps of slew at SS, 172 um
    # from a repeater that also fed a near trunk buffer, because RSZ-0074 stopped it in that round. At one every 40 um, the 290 um from wire13790 to
    # wire13789 on the way from bf_sym_time to the window checker took 7 buffers, the path 62 ps more
    # than before, and setup missed by 15.4 ps at SS, which no later repair could take back.
    # repair_design judges a wire by its own estimate: the extracted 148 um from wire13496 to wire13495,
    # routed low, carried 455 ps of slew at SS (7.8 kohm), and repair_design left it alone; one buffer
    # halfway still left 327 ps on a half. The buffers stand on the net's routed path, inserted from the
    # driver toward the load: insert_buffer keeps the net on the load's side, so each buffer goes between the
    # one before and the load. Placed on the straight line between the ends and inserted from the load back,
    # three buffers on the net from wire13888 to wire13887, which runs up a channel between two slices and
    # down the next, were legalized into both channels in the wrong order, and the chain's spans carried 450,
    # 367 and 741 ps (-715 ps of setup).
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set violators [sta::redirect_string_end]
    set index 0
    foreach {- pin_name} [regexp -all -inline -line {^(\S+)[ \t]+.*\(VIOLATED\)$} $violators] {
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} {
            continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set driver [$net getFirstOutput]
        set load [sta::sta_to_db_pin $pin]
        if {[llength [$net getBTerms]] != 0 || [$net isSpecial] || $driver eq "NULL" || $load eq "NULL"
                || $load eq $driver || [[[$driver getInst] getMaster] isBlock]} {
            puts "slew miss at $pin_name left to repair_design: its net is not driven by a cell inside the top"
            continue
        }
        set path [routed_path $net $driver $load]
        if {$path eq ""} {
            puts "slew miss at $pin_name left to repair_design: no routed path of [$net getName] reaches it"
            continue
        }
        set length [ord::dbu_to_microns [path_length $path]]
        set count [expr {max(1, int(ceil($length / 60.0)) - 1)}]
        set name [$net getName]
        set shared [expr {[llength [$net getITerms]] > 2}]
        for {set k 1} {$k <= $count} {incr k} {
            lassign [path_point $path [expr {double($k) / ($count + 1)}]] x y
            set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            if {$k == 1 && $shared} {
                insert_buffer -load_pins $pin -buffer_cell BUFx12f_ASAP7_75t_R \
                    -buffer_name long_wire_buffer_$index -net_name long_wire_$index -location $location
            } else {
                insert_buffer -net [[$load getNet] getName] -buffer_cell BUFx12f_ASAP7_75t_R \
                    -buffer_name long_wire_buffer_$index -net_name long_wire_$index -location $location
            }
            incr index
        }
        puts "[format %.0f $length] um of routed wire of $name cut by $count buffers for the slew at $pin_name"
    }
    report_changes $summary long_wires $block $record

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
    # Round 1 only: the nets of round 2's 20 delay buffers routed slower than their placement estimate,
    # which put 258 hold misses at FF into the slices' inputs, and the slices' spread stayed at 22 ps.
    set clock_balance::parasitics none
    set clock_balance::scope slices
    set clock_balance::index [expr {100000 * $round}]
    set previous [instance_record $block]
    set start [clock seconds]
    if {$round == 1} {
        foreach clock {clk ring_clk} {
            clock_balance::find_split $clock
            clock_balance::balance $clock
        }
    }
    elapsed $start "clock balance"
    report_changes $summary clock_balance $block $previous

    # Rounds 2 and 3 trim the trees on the wires that the previous round routed, by threshold-voltage
    # swaps, which change no wire (clock_trim.tcl)
    if {$round >= 2} {
        source flow/top/clock_trim.tcl
        set previous [instance_record $block]
        set start [clock seconds]
        foreach clock {clk ring_clk} {
            foreach swap [clock_trim::trim $clock] {
                puts "clock trim: $swap"
            }
        }
        elapsed $start "clock trim"
        report_changes $summary clock_trim $block $previous
    }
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
    foreach {- name} [regexp -all -inline -line {^(\S+)[ \t]+.*\(VIOLATED\)$} $violators] {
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
    # On a net whose saved guides do not join every pin, repair_design stops with RSZ-0074 (the
    # third round of one pass, on net _10757_): the round then goes on without it, and says so.
    free_scan_enable
    if {[catch {repair_design -slew_margin 20} message]} {
        if {![string match *RSZ-0074* $message]} {
            error $message
        }
        puts "repair_design stopped: $message"
        puts $summary "repair_design_stopped 1"
    }
    set_case_analysis 0 [get_ports scan_en]

    elapsed $start repair_design
    report_changes $summary repair_design $block $previous

    # Hold at both corners, with 5 ps more on the paths into the slices (boundary_margin.tcl)
    set start [clock seconds]
    set previous [instance_record $block]
    source flow/top/boundary_margin.tcl
    boundary_hold_margin on
    repair_timing -hold -hold_margin 5
    boundary_hold_margin off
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
    global_route -end_incremental -congestion_report_file $reports/$eco_name.congestion.rpt
    elapsed $start "incremental global route"

    check_guides $block

    # Estimated slack: extracted wires on the nets that kept them, placement on the others
    slack_figures $summary repaired
    close $summary
    puts [exec cat $reports/${eco_name}_repair.summary]
    save_stage ${eco_name}_repair

} elseif {$step eq "route"} {
    read_corner_libs $::env(SLICE_FINAL_VIEWS)
    read_db $stage/${eco_name}_repair.odb
    set block [ord::get_db_block]
    set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer

    # Pinned at eight threads, so that a rerun routes alike
    set start [clock seconds]
    set_thread_count 8
    detailed_route -via_in_pin_bottom_layer M1 -droute_end_iter 24 \
        -output_drc $reports/$eco_name.route.drc.rpt -save_guide_updates -verbose 1
    elapsed $start "detailed route"
    set markers [count_markers $reports/$eco_name.route.drc.rpt]
    puts "detailed route: $markers violations left"

    # Nets near the last markers are routed again on their guides, as in the slice's ECO
    set drc_file $reports/$eco_name.route.drc.rpt
    for {set cleanup 1} {$markers > 0 && $cleanup <= 2} {incr cleanup} {
        set names [marker_window_nets $block $drc_file 1.5]
        foreach name $names {
            odb::dbWire_destroy [[$block findNet $name] getWire]
        }
        set start [clock seconds]
        set drc_file $reports/${eco_name}_cleanup$cleanup.drc.rpt
        detailed_route -via_in_pin_bottom_layer M1 -droute_end_iter 8 -output_drc $drc_file -verbose 1
        elapsed $start "cleanup round $cleanup"
        set markers [count_markers $drc_file]
        puts "cleanup round $cleanup: wires of [llength $names] nets near the markers redone, $markers violations left"
    }
    check_antennas
    file copy -force $drc_file $reports/$eco_name.drc.rpt
    save_stage $eco_name

    # Extracted timing of the result
    set start [clock seconds]
    extract_spef $stage/$eco_name.spef
    read_timing $stage/$eco_name.spef
    set summary [open $reports/$eco_name.summary w]
    set repair_in [open $reports/${eco_name}_repair.summary]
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
    puts [exec cat $reports/$eco_name.summary]
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {fanout cap slew input_pin} > $reports/$eco_name.setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {fanout cap slew input_pin} > $reports/$eco_name.hold_$corner.rpt
    }

} else {
    error "ECO_STEP must be extract, repair or route, not '$step'"
}
