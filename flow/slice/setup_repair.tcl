# cpd_slice setup repair on the routed database, a stage of its own after the clock slew stage
#
# The routing cleanup and the clock slew stage change wires and clock arrivals after the ECO's repair, and
# nothing repaired setup after them: on release 1.4's slice, sign-off read -19.31 ps at SS from
# u_slot_state.air_slot[0] to u_desc_buffer.candidates[7], as did this flow on the extracted wires. Two
# steps act on the paths that end under the margin at the slow corner, on the clock slew stage's extraction:
#   1. Their logic cells outside the registers and clock gates take SLVT. The kit's Vt flavours share
#      footprint and pins, so no wire changes, and the slack read here is exact. Rounds repeat until no path
#      is under the margin or none of its cells is left to swap. On release 1.4's slice, 37 cells took the
#      path to -5.42 ps: its last gate, an AOI211x1, drives 58 um of wire to the register (246 ps of slew).
#   2. A path still under the margin gets a buffer at the driver of its slowest transition, which then
#      drives the long wire in its place. The new cells are legalized with every other cell locked, and the
#      changed nets are routed again by an incremental global route and the detailed router, everything
#      else kept. (repair_timing here stopped with RSZ-0074: with the incremental global route open, it
#      builds its wire estimates from global routes, which the detailed wires' nets do not have.)
# The saved database is extracted again, and the stage fails if setup misses at the slow corner or if hold at
# the fast corner fell under its margin below where it started. The summary lists every change.
source flow/common/kit.tcl
source flow/common/eco.tcl
source flow/slice/geometry.tcl
source flow/slice/corners.tcl
source flow/slice/reroute.tcl

set stage $::env(STAGE_DIR)
set reports $stage/reports
set setup_margin_ps 10.0
# The buffer of step 2, placed at the slow net's driver, so that the driver sees a short wire
set setup_buffer BUFx4f_ASAP7_75t_SL
set hold_margin_ps 8.0
set max_rounds 8

read_corner_libs
read_db $stage/5_5_clock_slew.odb
set block [ord::get_db_block]
foreach corner {slow fast} {
    read_spef -corner $corner $stage/5_5_clock_slew.spef
}
set ::clock_tree_built 1
source_wire_rc cpd_slice
read_strict_sdc constraints/cpd_slice.func.sdc
free_scan_enable
set_propagated_clock [all_clocks]
set_dont_use $::kit_dont_use

proc worst_slack {corner delay} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        error "setup repair: no $delay path at $corner"
    }
    list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

# Logic cells in RVT or LVT on the paths that end under the margin at the slow corner, each once, with the
# number of such paths
proc swap_candidates {margin_ps} {
    set cells {}
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $margin_ps -sort_by_slack]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set master [get_property $cell ref_name]
            if {![regexp {_ASAP7_75t_(R|L)$} $master]} continue
            # Registers, latches and clock gates keep their Vt
            if {[regexp {^(ICG|DFF|SDF|DHL|DLL|ASYNC)} $master]} continue
            set name [get_full_name $cell]
            if {![dict exists $cells $name]} {
                dict set cells $name [list $cell $master]
            }
        }
    }
    return [list [llength $paths] $cells]
}

set summary [open $reports/5_6_setup.summary w]
lassign [worst_slack slow max] setup_before setup_before_at
lassign [worst_slack fast min] hold_before hold_before_at
puts $summary "setup_slow_before_ps [format %.2f $setup_before] $setup_before_at"
puts $summary "hold_fast_before_ps [format %.2f $hold_before] $hold_before_at"

# 1. SLVT on the paths' logic cells
set swapped 0
for {set round 1} {$round <= $max_rounds} {incr round} {
    lassign [swap_candidates $setup_margin_ps] path_count cells
    puts "round $round: $path_count paths under $setup_margin_ps ps at slow, [dict size $cells] cells to swap"
    if {$path_count == 0 || [dict size $cells] == 0} break
    dict for {name entry} $cells {
        lassign $entry cell master
        set twin [regsub {_(R|L)$} $master _SL]
        if {[[ord::get_db] findMaster $twin] eq "NULL"} {
            error "setup repair: no master $twin for $name"
        }
        # Names with brackets are no patterns: the instance is taken from the path's own object
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
            error "setup repair: no instance $name in the database"
        }
        $inst swapMaster [[ord::get_db] findMaster $twin]
        puts $summary "swap $name $master $twin"
        incr swapped
    }
}
lassign [worst_slack slow max] setup_swapped setup_swapped_at
puts $summary "cells_to_slvt $swapped"
puts $summary "setup_slow_after_slvt_ps [format %.2f $setup_swapped] $setup_swapped_at"

# 2. A buffer on each remaining path's slowest net, and an incremental route
if {$setup_swapped < $setup_margin_ps} {
    set record [instance_record $block]
    set pin_record [net_pin_record $block]
    set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
    global_route -start_incremental
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_margin_ps -sort_by_slack]
    set buffered [dict create]
    foreach path $paths {
        # The output pin on the path with the slowest transition drives the net that the buffer splits
        set worst_pin ""
        set worst_slew 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew > $worst_slew} {
                set worst_pin $pin
                set worst_slew $slew
            }
        }
        if {$worst_pin eq ""} {
            error "setup repair: no output pin on the path to [get_full_name [get_property $path endpoint]]"
        }
        set net [get_nets -of_objects $worst_pin]
        set net_name [get_full_name $net]
        if {[dict exists $buffered $net_name]} continue
        set driver [sta::sta_to_db_inst [get_cells -of_objects $worst_pin]]
        lassign [center $driver] x y
        set index [expr {[dict size $buffered] + 1}]
        insert_buffer -buffer_cell $setup_buffer -net $net \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name setup_buf_$index -net_name setup_net_$index
        dict set buffered $net_name 1
        puts $summary "buffer setup_buf_$index on $net_name ([format %.1f $worst_slew] ps at [get_full_name $worst_pin]), path to [get_full_name [get_property $path endpoint]]"
    }
    puts $summary "buffers_inserted [dict size $buffered]"
    legalize_changes $block $record
    lassign [reroute_edits $block $record $pin_record $reports/5_6_setup_drc.rpt $reports/5_5_clock_slew.summary 8] \
        rerouted markers
    puts $summary "nets_rerouted $rerouted"
    puts $summary "router_violations $markers"
}
check_supplies $block
save_stage 5_6_setup

# The saved database's wires extracted: the stage's result at both corners
extract_spef $stage/5_6_setup.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage/5_6_setup.spef
}
lassign [worst_slack slow max] setup_after setup_after_at
lassign [worst_slack fast min] hold_after hold_after_at
puts $summary "setup_slow_after_ps [format %.2f $setup_after] $setup_after_at"
puts $summary "hold_fast_after_ps [format %.2f $hold_after] $hold_after_at"
close $summary
puts [exec cat $reports/5_6_setup.summary]

if {$setup_after < 0} {
    error "setup repair: setup at slow is [format %.2f $setup_after] ps at $setup_after_at on the extracted wires"
}
if {$hold_after < $hold_margin_ps && $hold_after < $hold_before} {
    error "setup repair: hold at fast fell to [format %.2f $hold_after] ps at $hold_after_at, from [format %.2f $hold_before] ps"
}
