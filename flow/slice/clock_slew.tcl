# cpd_slice clock slew at TT on the routed database, a stage of its own after the routing cleanup
#
# Sign-off holds every clock pin to 60 ps of slew at TT, a corner that the flow's repairs do not load. Three
# steps act on each clock pin over 57 ps at TT on the extracted wires:
#   1. Its driver, a clock buffer or inverter, takes the same cell in SLVT, which has the same footprint and
#      pins, so that no wire changes. That mended u_read_port's output clock leaf after the cleanup rerouted
#      it in front of u_wt_0's pin face.
#   2. A pin still over 57 ps moves to the nearest other leaf of the same gated clock within 30 um whose own
#      worst pin is under 40 ps, at most four pins to a leaf.
#   3. Where no leaf takes it, the leaf's pins beyond 30 um get a BUFx12 in SLVT at their centre.
# On release 1.4's slice, the leaves of four descriptor entries' clocks (BUFx12 over up to 17 registers, or
# over registers up to 68 um away) gave up to 64.4 ps; step 1 took that only to 63.0 ps, and with steps 2
# and 3 (11 pins moved, 2 buffers) the worst was 50.3 ps. The changed nets are routed again in the same
# session, by an incremental global route and the detailed router, everything else kept. The saved database
# is then extracted (5_5_clock_slew.spef, which the next stage reads), and the stage fails if a clock pin is
# still over 60 ps at TT.
# CLOCK_STEP picks the session: extract (extraction drops the router's patches, so that session saves
# nothing) or swap.
source flow/common/kit.tcl
source flow/common/eco.tcl
source flow/slice/geometry.tcl
source flow/slice/reroute.tcl

set step $::env(CLOCK_STEP)
set stage $::env(STAGE_DIR)
set reports $stage/reports
set limit_ps 60.0
set margin_ps 3.0
# Step 2's leaf has this much slew to spare and takes this many pins at most; steps 2 and 3 reach this far
set spare_ps 20.0
set max_taken 4
set reach_um 30.0

# Registers' clock pins (CLK) over the threshold at TT, each {pin slew_ps driver driver_object pin_object}
proc slow_clock_pins {threshold_ps} {
    set found {}
    foreach pin [get_pins -hierarchical -quiet */CLK] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $threshold_ps} {
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            set cell [get_cells -of_objects $driver]
            lappend found [list [get_full_name $pin] $slew [get_full_name $cell] $cell $pin]
        }
    }
    return $found
}

# Worst slew at TT of the clock pins on each driver, by the driver's name without escapes
proc driver_worst_slews {} {
    set worst [dict create]
    foreach entry [slow_clock_pins 0.0] {
        lassign $entry - slew driver
        if {![dict exists $worst $driver] || [dict get $worst $driver] < $slew} {
            dict set worst $driver $slew
        }
    }
    return $worst
}

# The clock tree's leaf buffers by the gated clock that they belong to: the tree builder names each
# clkbuf_<level>_<index>{_0|__f}_<clock net>
proc clock_leaves {block} {
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_\d+_\d+(?:_\d+|__f)_(.+)$} [$inst getName] -> clock]} {
            dict lappend leaves $clock $inst
        }
    }
    return $leaves
}

if {$step eq "extract"} {
    read_db $stage/5_4_cleanup.odb
    extract_spef $stage/5_5_clock_slew_input.spef

} elseif {$step eq "swap"} {
    read_kit_libs typical
    read_db $stage/5_4_cleanup.odb
    set block [ord::get_db_block]
    read_spef $stage/5_5_clock_slew_input.spef
    set ::clock_tree_built 1
    read_strict_sdc constraints/cpd_slice.func.sdc
    set_propagated_clock [all_clocks]
    # The kit's views give time in ps
    set before [slow_clock_pins [expr {$limit_ps - $margin_ps}]]
    set summary [open $reports/5_5_clock_slew.summary w]
    puts $summary "clock_pins_over_[format %.0f [expr {$limit_ps - $margin_ps}]]_ps_before [llength $before]"
    set swapped {}
    foreach entry $before {
        lassign $entry pin slew driver cell
        puts "clock slew [format %.2f $slew] ps at TT at $pin, driven by $driver"
        if {$driver in $swapped} {
            continue
        }
        # The instance comes from the timing graph's object: a name with brackets (g_entry[16]) is not
        # found by name in the database
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
            error "clock slew: no database instance for $driver"
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV)\S+_ASAP7_75t_(R|L)$} $master]} {
            puts "clock slew at $pin: its driver $driver ($master) has no SLVT twin to take, left as it is"
            continue
        }
        set twin [regsub {_(R|L)$} $master _SL]
        if {[[ord::get_db] findMaster $twin] eq "NULL"} {
            error "no master $twin for $driver"
        }
        $inst swapMaster [[ord::get_db] findMaster $twin]
        lappend swapped $driver
        puts "clock buffer $driver: $master -> $twin"
    }
    set after [slow_clock_pins 0.0]
    set worst 0.0
    foreach entry $after {
        set worst [expr {max($worst, [lindex $entry 1])}]
    }
    set over [llength [slow_clock_pins $limit_ps]]
    puts $summary "clock_buffers_to_slvt [llength $swapped]"
    puts $summary "clock_slew_worst_tt_ps_after_slvt [format %.2f $worst]"
    puts $summary "clock_pins_over_[format %.0f $limit_ps]_ps_after_slvt $over"

    # Pins still over the threshold move to a nearer leaf of the same gated clock with slew to spare. Where no
    # such leaf is within reach, the leaf's pins beyond reach get a buffer of their own among them.
    set still [slow_clock_pins [expr {$limit_ps - $margin_ps}]]
    set leaves [clock_leaves $block]
    set taken [dict create]
    set moves {}
    set stranded [dict create]
    set reach [ord::microns_to_dbu $reach_um]
    set driver_worst [driver_worst_slews]
    set record [instance_record $block]
    set pin_record [net_pin_record $block]
    if {[llength $still]} {
        set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
        global_route -start_incremental
    }
    foreach entry $still {
        lassign $entry pin slew driver cell sta_pin
        set inst [sta::sta_to_db_inst $cell]
        if {![regexp {^clkbuf_\d+_\d+(?:_\d+|__f)_(.+)$} [$inst getName] -> clock] || ![dict exists $leaves $clock]} {
            error "clock slew: $pin ([format %.2f $slew] ps) hangs on $driver, which is no leaf of the tree"
        }
        set sink_iterm [sta::sta_to_db_pin $sta_pin]
        if {$sink_iterm eq "NULL"} {
            error "clock slew: no database pin for $pin"
        }
        lassign [center [$sink_iterm getInst]] sx sy
        set best ""
        set best_distance $reach
        foreach leaf [dict get $leaves $clock] {
            if {$leaf eq $inst} continue
            set name [string map {\\ {}} [$leaf getName]]
            if {[dict exists $taken $name] && [dict get $taken $name] >= $max_taken} continue
            if {![dict exists $driver_worst $name] || [dict get $driver_worst $name] > $limit_ps - $spare_ps} continue
            lassign [center $leaf] lx ly
            set distance [expr {abs($lx - $sx) + abs($ly - $sy)}]
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            dict set stranded $driver $cell
            continue
        }
        $sink_iterm disconnect
        $sink_iterm connect [[$best findITerm Y] getNet]
        dict incr taken [string map {\\ {}} [$best getName]]
        lappend moves "$pin ([format %.2f $slew] ps): $driver -> [$best getName]"
    }
    puts $summary "clock_pins_moved [llength $moves]"
    foreach move $moves {
        puts "clock pin moved: $move"
    }

    # A buffer in SLVT at the centre of each stranded leaf's pins beyond reach, driving them
    set inserted 0
    set clock_pin_objects [dict create]
    foreach entry [slow_clock_pins 0.0] {
        dict set clock_pin_objects [lindex $entry 0] [lindex $entry 4]
    }
    dict for {driver cell} $stranded {
        set inst [sta::sta_to_db_inst $cell]
        lassign [center $inst] lx ly
        set far_pins {}
        set xs 0
        set ys 0
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [center [$iterm getInst]] px py
            if {abs($px - $lx) + abs($py - $ly) <= $reach} continue
            set pin_name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            if {![dict exists $clock_pin_objects $pin_name]} {
                error "clock slew: $pin_name on $driver is no register clock pin"
            }
            lappend far_pins [dict get $clock_pin_objects $pin_name]
            incr xs $px
            incr ys $py
        }
        if {[llength $far_pins] == 0} {
            # Pins moved off the same leaf lighten it: the check after the reroute judges what is left
            puts "clock slew: $driver has pins over the threshold within $reach_um um and no leaf to take them, left as they are"
            continue
        }
        set x [ord::dbu_to_microns [expr {$xs / [llength $far_pins]}]]
        set y [ord::dbu_to_microns [expr {$ys / [llength $far_pins]}]]
        incr inserted
        insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins $far_pins -location [list $x $y] \
            -buffer_name clkbuf_slew_$inserted -net_name clknet_slew_$inserted
        puts "clock slew: clkbuf_slew_$inserted at ($x, $y) drives the [llength $far_pins] pins of $driver beyond $reach_um um"
    }
    puts $summary "clock_buffers_inserted $inserted"

    if {[llength $still]} {
        legalize_changes $block $record
        lassign [reroute_edits $block $record $pin_record $reports/5_5_clock_slew_drc.rpt \
            $reports/5_4_cleanup.summary 8] rerouted markers
        puts $summary "clock_nets_rerouted $rerouted"
    } else {
        set cleanup_in [open $reports/5_4_cleanup.summary]
        regexp {router_violations (\d+)} [read $cleanup_in] -> markers
        close $cleanup_in
    }
    puts $summary "router_violations $markers"
    check_supplies $block
    save_stage 5_5_clock_slew

    # The saved database's wires extracted, for the clock slew at TT here and for the next stage
    extract_spef $stage/5_5_clock_slew.spef
    read_spef $stage/5_5_clock_slew.spef
    set final [slow_clock_pins 0.0]
    set worst 0.0
    foreach entry $final {
        set worst [expr {max($worst, [lindex $entry 1])}]
    }
    set over [slow_clock_pins $limit_ps]
    puts $summary "clock_slew_worst_tt_ps [format %.2f $worst]"
    puts $summary "clock_pins_over_[format %.0f $limit_ps]_ps [llength $over]"
    close $summary
    puts [exec cat $reports/5_5_clock_slew.summary]
    foreach entry $over {
        puts "clock slew over the limit: [format %.2f [lindex $entry 1]] ps at [lindex $entry 0], driven by [lindex $entry 2]"
    }
    if {[llength $over]} {
        error "clock slew: [llength $over] clock pins over $limit_ps ps at TT on the extracted wires"
    }

} else {
    error "CLOCK_STEP must be extract or swap, not '$step'"
}
