# cpd_top routing: ROUTE_STEP=global gives the guides and the congestion map, ROUTE_STEP=detailed the wires
source flow/common/kit.tcl
source flow/top/geometry.tcl

proc read_corner_libs {} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners slow fast
    foreach corner {slow fast} {
        set code [dict get {slow SS fast FF} $corner]
        foreach vt $::env(VT_LIST) {
            foreach name [list AO_${vt}_${code}_nldm_211120.lib.gz INVBUF_${vt}_${code}_nldm_220122.lib.gz \
                              OA_${vt}_${code}_nldm_211120.lib.gz SIMPLE_${vt}_${code}_nldm_211120.lib.gz \
                              SEQ_${vt}_${code}_nldm_220123.lib] {
                read_liberty -corner $corner $::kit_lib_dir/asap7sc7p5t_$name
            }
        }
        read_liberty -corner $corner $::env(SLICE_VIEWS)/cpd_slice_$corner.lib
    }
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

# Congestion map
#
# Guide demand against track capacity in each 4.32 um tile, summed over M2 to M7, as a
# PNG with blue at no demand, yellow at half and red at full. Every guide box holds one
# track of its layer over the tiles that it covers.
proc png_chunk {kind data} {
    set body $kind$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc congestion_map {guide_file png} {
    set tile [ord::microns_to_dbu 4.32]
    set die [[ord::get_db_block] getDieArea]
    set columns [expr {[$die dx] / $tile + 1}]
    set rows [expr {[$die dy] / $tile + 1}]
    set tech [[ord::get_db] getTech]
    set capacity 0.0
    foreach name {M2 M3 M4 M5 M6 M7} {
        set layer [$tech findLayer $name]
        set capacity [expr {$capacity + double($tile) / [$layer getPitch]}]
    }
    set demand [lrepeat [expr {$columns * $rows}] 0]
    set guides_in [open $guide_file]
    while {[gets $guides_in line] >= 0} {
        if {[llength $line] != 5} {
            continue
        }
        lassign $line x0 y0 x1 y1 layer
        if {$layer ni {M2 M3 M4 M5 M6 M7}} {
            continue
        }
        for {set column [expr {$x0 / $tile}]} {$column <= ($x1 - 1) / $tile} {incr column} {
            for {set row [expr {$y0 / $tile}]} {$row <= ($y1 - 1) / $tile} {incr row} {
                set index [expr {$row * $columns + $column}]
                lset demand $index [expr {[lindex $demand $index] + 1}]
            }
        }
    }
    close $guides_in

    set scale 3
    set image ""
    set full 0
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        for {set column 0} {$column < $columns} {incr column} {
            set ratio [expr {min(1.0, [lindex $demand [expr {$row * $columns + $column}]] / $capacity)}]
            if {$ratio >= 0.9} {
                incr full
            }
            if {$ratio < 0.5} {
                set red [expr {int(510 * $ratio)}]
                set pixel [binary format ccc $red $red [expr {int(255 * (1 - 2 * $ratio))}]]
            } else {
                set pixel [binary format ccc -1 [expr {int(255 * (2 - 2 * $ratio))}] 0]
            }
            append line [string repeat $pixel $scale]
        }
        set line "\x00$line"
        append image [string repeat $line $scale]
    }
    set png_out [open $png wb]
    puts -nonewline $png_out "\x89PNG\r\n\x1a\n"
    puts -nonewline $png_out [png_chunk IHDR [binary format IIccccc [expr {$columns * $scale}] \
        [expr {$rows * $scale}] 8 2 0 0 0]]
    puts -nonewline $png_out [png_chunk IDAT [zlib compress $image 9]]
    puts -nonewline $png_out [png_chunk IEND ""]
    close $png_out
    return $full
}

set step $::env(ROUTE_STEP)
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# Signals stay on M2 to M7, with M1 for pin access only. M8 and M9 carry the grid, and M7
# is blocked over the slices, where it holds the straps.
if {$step eq "global"} {
    read_corner_libs
    read_db $::env(STAGE_DIR)/4_2_cts.odb
    set ::clock_tree_built 1
    read_strict_sdc constraints/cpd_top.func.sdc
    free_scan_enable
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_propagated_clock [all_clocks]
    set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer

    # The platform holds back a quarter of each layer. With that and the clock nets'
    # double spacing the router was still past 90 rounds of overflow repair after 30
    # minutes. A tenth less held back, with the trees built without the spacing rule,
    # routed in two minutes without overflow.
    set_global_routing_layer_adjustment M2-$max_signal_layer 0.15

    # Overflow stops the stage. The congested database is kept for a look at where, with
    # the map when the router leaves its guides.
    set guide_file $::env(STAGE_DIR)/5_1_grt.guide
    set failed [catch {
        global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose
    } message]
    if {$failed} {
        write_db $::env(STAGE_DIR)/5_1_grt_congested.odb
        if {![catch {write_guides $guide_file}]} {
            congestion_map $guide_file $reports/5_1_grt.congestion.png
        }
        error "global route: $message"
    }
    write_guides $guide_file
    set full [congestion_map $guide_file $reports/5_1_grt.congestion.png]
    puts "congestion map: $full tiles of 4.32 um at 90% of the tracks or more"

    # ASAP7's technology LEF has no antenna rules, so the check has nothing to find and
    # no diode is placed. It still runs, so a rule added to the kit is not missed.
    check_antennas

    estimate_parasitics -global_routing
    set summary [open $reports/5_1_grt.summary w]
    foreach corner {slow fast} {
        puts $summary "setup_wns_${corner}_ps [ps [sta::worst_slack_scene [sta::find_scene $corner] max]]"
        puts $summary "setup_tns_${corner}_ps [ps [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]]"
        puts $summary "hold_wns_${corner}_ps [ps [sta::worst_slack_scene [sta::find_scene $corner] min]]"
        puts $summary "hold_tns_${corner}_ps [ps [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]]"
    }
    puts $summary "tiles_at_90_percent $full"
    close $summary
    puts [exec cat $reports/5_1_grt.summary]
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
            -format end > $reports/5_1_grt.setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
            -format end > $reports/5_1_grt.hold_$corner.rpt
    }
    save_stage 5_1_grt
} elseif {$step eq "detailed"} {
    read_kit_libs slow
    read_liberty $::env(SLICE_VIEWS)/cpd_slice_slow.lib
    read_db $::env(STAGE_DIR)/5_1_grt.odb
    set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer

    # Routing runs at eight threads whatever the other stages use, so its result repeats. It
    # stops after 24 passes.
    set_thread_count 8
    detailed_route -via_in_pin_bottom_layer M1 -droute_end_iter 24 \
        -output_drc $reports/5_2_route.drc.rpt -save_guide_updates -verbose 1

    # Every marker of the router's last pass is a violation
    set markers 0
    set drc_in [open $reports/5_2_route.drc.rpt]
    while {[gets $drc_in line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $drc_in
    puts "detailed route: $markers violations left"
    check_antennas
    # What the router leaves goes on to sign-off's DRC, which names each marker. The count
    # stays in the log and in the summary.
    set summary [open $reports/5_2_route.summary w]
    puts $summary "router_violations $markers"
    close $summary
    if {$markers > 0} {
        puts "WARNING: detailed route left $markers violations, listed in $reports/5_2_route.drc.rpt"
    }
    save_stage 5_2_route
} else {
    error "ROUTE_STEP must be global or detailed, not '$step'"
}
