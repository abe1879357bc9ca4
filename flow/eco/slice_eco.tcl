# Functional ECO on release 1.2's final slice: the patch's cones placed into free sites beside the register
# block, new flops on the nearest register leaf and in the scan chain, changed nets routed incrementally
source flow/common/kit.tcl
source flow/common/report.tcl
source flow/common/eco.tcl
source flow/slice/geometry.tcl
source flow/slice/corners.tcl

set step $::env(ECO_STEP)
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports

# Netlist names as the database keeps them
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_inst {block name} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc timing_session {odb spef} {
    read_corner_libs
    read_db $odb
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    source_wire_rc cpd_slice
    read_strict_sdc constraints/cpd_slice.func.sdc
    free_scan_enable
    set_propagated_clock [all_clocks]
    set_dont_use $::kit_dont_use
    set_routing_layers -signal M2-$::max_signal_layer -clock M4-$::max_signal_layer
}

if {$step eq "apply"} {
    timing_session $::env(START_DB) $::env(START_SPEF)
    set block [ord::get_db_block]
    set db [ord::get_db]
    est::set_parasitics_src placement
    puts "release 1.2's slice"
    report_corner_slacks

    global_route -start_incremental
    set record [instance_record $block]
    set pin_record [net_pin_record $block]
    source $::env(ECO_PATCH)

    # Anchors: the nets that the cones read in the database
    set nets {}
    foreach anchor $eco_anchors {
        lassign $anchor net kind name pin
        if {$kind eq "cell"} {
            set target [[find_inst $block $name] findITerm $pin]
            set db_net [$target getNet]
        } else {
            # An input reaches the logic through its port buffer
            set port [$block findBTerm $name]
            if {$port eq "NULL"} {
                error "eco: no port $name in the database"
            }
            set db_net [$port getNet]
            set loads [lmap iterm [$db_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set db_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
        }
        if {$db_net eq "NULL"} {
            error "eco: anchor $net ($name $pin) has no net in the database"
        }
        dict set nets $net $db_net
    }
    foreach net $eco_internal_nets {
        dict set nets $net [odb::dbNet_create $block eco_net[string map {_ {}} [db_name $net]]]
    }

    # The cones
    set new_cells {}
    foreach cell $eco_cells {
        lassign $cell name master connections
        set inst [odb::dbInst_create $block [$db findMaster $master] eco[string trim $name _]]
        foreach {pin net} $connections {
            [$inst findITerm $pin] connect [dict get $nets $net]
        }
        lappend new_cells $inst
    }

    # Registers. A new one is the scan twin of the netlist's flop, on the clock leaf and scan enable of
    # the register block's read data.
    set reference [find_inst $block {u_slice_regs.reg_rdata[0]$_SDFFE_PN0P_}]
    set clock_net [[$reference findITerm CLK] getNet]
    set enable_net [[$reference findITerm SE] getNet]
    set old_d_nets {}
    set new_flops {}
    foreach register $eco_registers {
        lassign $register name master kind connections
        if {$kind eq "existing"} {
            set inst [find_inst $block $name]
            set d [$inst findITerm D]
            lappend old_d_nets [$d getNet]
            $d disconnect
            $d connect [dict get $nets [dict get $connections D]]
            continue
        }
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
            error "eco: no scan twin for $master"
        }
        set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
        [$inst findITerm D] connect [dict get $nets [dict get $connections D]]
        [$inst findITerm QN] connect [dict get $nets [dict get $connections QN]]
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        lappend new_flops $inst
        lappend new_cells $inst
    }

    # Scan: the new flops go into the chain just ahead of the reference flop
    set si [$reference findITerm SI]
    set chain_net [$si getNet]
    $si disconnect
    foreach inst $new_flops {
        [$inst findITerm SI] connect $chain_net
        set chain_net [[$inst findITerm QN] getNet]
    }
    $si connect $chain_net
    set chains_in [open $::env(START_CHAINS)]
    set chains_out [open $stage/scan_chains.txt w]
    set reference_name [string map {\\ {}} [$reference getName]]
    set inserted 0
    set chain_of_reference -1
    foreach line [split [string trim [read $chains_in]] \n] {
        lassign $line chain position name
        if {$name eq $reference_name} {
            set chain_of_reference $chain
            foreach inst $new_flops {
                puts $chains_out "$chain [expr {$position + $inserted}] [string map {\\ {}} [$inst getName]]"
                incr inserted
            }
        }
        if {$chain == $chain_of_reference} {
            incr position $inserted
        }
        puts $chains_out "$chain $position $name"
    }
    close $chains_in
    close $chains_out
    if {$inserted != [llength $new_flops]} {
        error "eco: $reference_name is in no chain of $::env(START_CHAINS)"
    }

    # Dead logic of the old cones
    set removed 0
    set dead_cells {}
    set candidates {}
    foreach net $old_d_nets {
        lappend candidates $net
    }
    while {[llength $candidates]} {
        set net [lindex $candidates 0]
        set candidates [lrange $candidates 1 end]
        if {[llength [$net getBTerms]]} continue
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} continue
        if {[llength [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net ? $iterm : [continue]}}]]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
                lappend candidates $input
            }
        }
        lappend dead_cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    puts "eco: [llength $eco_cells] cone cells and [llength $new_flops] flops added, $removed dead cells removed"

    # Start places: the mean of the placed cells on a new cell's nets, in rounds, so that cells between new
    # cells follow their neighbours. Clock and scan enable nets are left out.
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[string match u_slice_regs.* [$inst getName]] && [dict exists $record [$inst getName]]} {
            lassign [center $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set block_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::max {*}$ys]]
    puts "eco: register block [lmap value $block_box {expr {$value / 1000.0}}] um"
    set located {}
    for {set round 0} {$round < 10} {incr round} {
        foreach inst $new_cells {
            if {[dict exists $located [$inst getName]]} continue
            set points {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || $net eq $clock_net || $net eq $enable_net} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $record [$neighbour getName]] || [dict exists $located [$neighbour getName]]} {
                        lappend points [center $neighbour]
                    }
                }
            }
            if {![llength $points]} continue
            set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
            set x [expr {min(max($x, [lindex $block_box 0]), [lindex $block_box 2])}]
            set y [expr {min(max($y, [lindex $block_box 1]), [lindex $block_box 3])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set located [$inst getName] 1
        }
    }
    if {[dict size $located] != [llength $new_cells]} {
        error "eco: [expr {[llength $new_cells] - [dict size $located]}] new cells reach no placed cell"
    }

    # Fill around the start places is taken out, and what the new cells leave free is given back under its
    # old name
    set margin [ord::microns_to_dbu 8]
    set xs [lmap inst $new_cells {lindex [$inst getLocation] 0}]
    set ys [lmap inst $new_cells {lindex [$inst getLocation] 1}]
    set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    puts "eco: fill taken out in [lmap value $window {expr {$value / 1000.0}}] um"
    set fill_removed {}
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lassign $window x0 y0 x1 y1
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        lappend fill_removed [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }

    set start [clock seconds]
    legalize_changes $block $record
    elapsed $start legalization

    set boxes [lmap inst $new_cells {$inst getBBox}]
    set fill_restored 0
    set fill_added 0
    foreach filler [concat [lmap cell $fill_removed {linsert $cell end 1}] [lmap cell $dead_cells {linsert $cell end 0}]] {
        lassign $filler name master location orient restore
        if {!$restore} {
            set name ECO_VACATED_$name
        }
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient $orient
        $inst setLocation {*}$location
        set box [$inst getBBox]
        set free [list [list [$box xMin] [$box xMax]]]
        foreach other $boxes {
            if {[$box yMax] <= [$other yMin] || [$box yMin] >= [$other yMax]} continue
            set parts {}
            foreach part $free {
                lassign $part x0 x1
                if {[$other xMax] <= $x0 || [$other xMin] >= $x1} {
                    lappend parts $part
                    continue
                }
                if {[$other xMin] > $x0} { lappend parts [list $x0 [$other xMin]] }
                if {[$other xMax] < $x1} { lappend parts [list [$other xMax] $x1] }
            }
            set free $parts
        }
        if {$restore && $free eq [list [list [$box xMin] [$box xMax]]]} {
            $inst setPlacementStatus PLACED
            incr fill_restored
            continue
        }
        odb::dbInst_destroy $inst

        # What a new cell leaves of a fill cell, and the sites of a removed gate, get fill of the same Vt so
        # that no row is left open (an open site cuts the n-well from its tap)
        regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt
        foreach part $free {
            lassign $part x0 x1
            while {$x0 < $x1} {
                set piece [expr {$x1 - $x0 >= 108 ? "FILLER_ASAP7_75t_$vt" : "FILLERxp5_ASAP7_75t_$vt"}]
                set inst [odb::dbInst_create $block [$db findMaster $piece] ECO_FILLER_[incr fill_added]]
                $inst setOrient $orient
                $inst setLocation $x0 [lindex $location 1]
                $inst setPlacementStatus PLACED
                incr x0 [[$inst getMaster] getWidth]
            }
        }
    }
    global_connect
    check_placement -verbose
    check_supplies $block
    puts "eco: [llength $fill_removed] fill cells taken out, $fill_restored given back, $fill_added added"

    # Timing with the new cells: extracted wires where nets kept them, placement on the others
    puts "after the patch"
    report_corner_slacks
    foreach inst $new_flops {
        report_checks -path_delay max -scenes slow -to [get_pins [string map {\\ {}} [$inst getName]]/D]
        report_checks -path_delay min -scenes fast -to [get_pins [string map {\\ {}} [$inst getName]]/D]
    }
    report_check_types -max_slew -max_capacitance -violators

    # Wires to redo: nets whose pins changed, and those of cells that moved
    set no_markers $stage/no_markers.rpt
    close [open $no_markers w]
    lassign [destroy_changed_wires $block $record $pin_record $no_markers] changed rerouted -
    set start [clock seconds]
    global_route -end_incremental -congestion_report_file $reports/7_1_eco_congestion.rpt
    elapsed $start "incremental global route"
    check_guides $block

    set summary [open $reports/7_1_eco_apply.summary w]
    report_changes $summary eco $block $record
    puts $summary "eco_changed_instances $changed"
    puts $summary "eco_rerouted_nets $rerouted"
    puts $summary "fill_removed [llength $fill_removed]"
    puts $summary "fill_restored $fill_restored"
    puts $summary "fill_added $fill_added"
    close $summary
    puts [exec cat $reports/7_1_eco_apply.summary]
    save_stage 7_1_eco_apply

} elseif {$step eq "route"} {
    read_corner_libs
    read_db $stage/7_1_eco_apply.odb
    set block [ord::get_db_block]
    set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer

    # Only the nets without wires are routed; the router's repairs may touch their neighbours
    set start [clock seconds]
    set_thread_count 8
    set drc_file $reports/7_2_eco_route.drc.rpt
    detailed_route -output_drc $drc_file -droute_end_iter 24 -save_guide_updates -verbose 1
    elapsed $start "detailed route"
    set markers [count_markers $drc_file]
    puts "detailed route: $markers violations left"

    for {set round 1} {$markers > 0 && $round <= 3} {incr round} {
        set names [marker_window_nets $block $drc_file 1.5]
        foreach name $names {
            odb::dbWire_destroy [[$block findNet $name] getWire]
        }
        set start [clock seconds]
        set drc_file $reports/7_2_eco_cleanup$round.drc.rpt
        detailed_route -output_drc $drc_file -droute_end_iter 16 -verbose 1
        elapsed $start "cleanup round $round"
        set markers [count_markers $drc_file]
        puts "cleanup round $round: wires of [llength $names] nets near the markers redone, $markers violations left"
    }
    set summary [open $reports/7_2_eco_route.summary w]
    puts $summary "router_violations $markers"
    close $summary
    if {$markers > 0} {
        error "eco: $markers router violations left after the cleanup rounds"
    }
    check_supplies $block
    save_stage 7_2_eco_route

} elseif {$step eq "finish"} {
    read_corner_libs
    read_db $stage/7_2_eco_route.odb
    set block [ord::get_db_block]
    global_connect
    check_placement -verbose
    check_supplies $block

    # Netlist without fill and taps; database and DEF before extraction, which drops the router's patches
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    save_stage 6_final
    write_def $stage/6_final.def
    write_verilog -remove_cells $physical $stage/6_final.v
    extract_spef $stage/6_final.spef

    foreach corner {slow fast} {
        read_spef -corner $corner $stage/6_final.spef
    }
    set ::clock_tree_built 1
    source_wire_rc cpd_slice
    read_strict_sdc constraints/cpd_slice.func.sdc
    free_scan_enable
    set_propagated_clock [all_clocks]
    report_clock_tree
    report_corner_slacks
    report_worst_path
    report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {fanout cap slew input_pin} > $reports/6_final.setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {fanout cap slew input_pin} > $reports/6_final.hold.rpt
    report_design_area
    report_instances $block

} else {
    error "ECO_STEP must be apply, route or finish, not '$step'"
}
