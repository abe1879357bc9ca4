# cpd_top scan chains: the top's own flops in four chains by location, chain 3 on ring_clk
source flow/common/kit.tcl
source flow/top/geometry.tcl
source flow/top/netlist_query.tcl

read_liberty $::env(SLICE_VIEWS)/cpd_slice_slow.lib
load_stage cpd_top $::env(STAGE_DIR)/3_3_place_dp.odb
set block [ord::get_db_block]

# The clock port that a net comes from, through repeaters
proc clock_root {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
            return [clock_root [input_net [$iterm getInst]]]
        }
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan flops by clock
set flops(clk) {}
set flops(ring_clk) {}
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists flops($clock)]} {
        error "[$inst getName] is clocked from '$clock', neither clk nor ring_clk"
    }
    lappend flops($clock) $inst
    dict set clock_of $inst $clock
}
puts "scan flops: [llength $flops(clk)] on clk, [llength $flops(ring_clk)] on ring_clk"

# First stages of synchronizers: a flop whose D comes, through repeaters, from a flop of
# the other clock or from a reset synchronizer
set first_stages {}
foreach inst [dict keys $clock_of] {
    set source [register_driving [[$inst findITerm D] getNet]]
    if {[llength $source] == 0} {
        continue
    }
    set source [lindex $source 0]
    set source_clock [clock_root [[$source findITerm CLK] getNet]]
    if {$source_clock ne [dict get $clock_of $inst]
        || ![string match SDFH* [[$source getMaster] getName]]} {
        lappend first_stages $inst
    }
}
foreach inst $first_stages {
    puts "synchronizer first stage: [$inst getName]"
}
foreach inst [dict keys $clock_of] {
    if {[regexp {\.u_sync_\w+\.meta} [$inst getName]] && $inst ni $first_stages} {
        error "[$inst getName] looks like a synchronizer's first stage, but its D is not from another domain"
    }
}

# Location order
#
# A chain runs out along the lower half of its region in columns, alternately up and
# down, and back along the upper half, so both of its ends lie at the same side.
proc serpentine {cells reverse {column 4.0}} {
    set columns [dict create]
    foreach inst $cells {
        lassign [centre $inst] x y
        dict lappend columns [expr {int(floor($x / $column))}] [list $y $inst]
    }
    set indices [lsort -integer [dict keys $columns]]
    if {$reverse} {
        set indices [lreverse $indices]
    }
    set result {}
    set upward 1
    foreach index $indices {
        set members [lsort -real -index 0 [dict get $columns $index]]
        if {!$upward} {
            set members [lreverse $members]
        }
        foreach item $members {
            lappend result [lindex $item 1]
        }
        set upward [expr {!$upward}]
    }
    return $result
}

proc u_turn {cells from_east} {
    set heights [lsort -real [lmap inst $cells {lindex [centre $inst] 1}]]
    set middle [lindex $heights [expr {[llength $heights] / 2}]]
    set lower {}
    set upper {}
    foreach inst $cells {
        if {[lindex [centre $inst] 1] < $middle} {
            lappend lower $inst
        } else {
            lappend upper $inst
        }
    }
    concat [serpentine $lower $from_east] [serpentine $upper [expr {!$from_east}]]
}

proc pin_x {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Chains 0 to 2 split the clk flops into west, centre and east thirds. Each starts and ends
# at the side of its third that faces its pins.
set by_x [lsort -real -index 0 [lmap inst $flops(clk) {list [lindex [centre $inst] 0] $inst}]]
set third [expr {([llength $by_x] + 2) / 3}]
for {set chain 0} {$chain < 3} {incr chain} {
    set members [lmap item [lrange $by_x [expr {$chain * $third}] [expr {($chain + 1) * $third - 1}]] {lindex $item 1}]
    set xs [lmap inst $members {lindex [centre $inst] 0}]
    set pins [expr {([pin_x scan_in\[$chain\]] + [pin_x scan_out\[$chain\]]) / 2}]
    set east_end [tcl::mathfunc::max {*}$xs]
    set west_end [tcl::mathfunc::min {*}$xs]
    set from_east [expr {abs($pins - $east_end) < abs($pins - $west_end)}]
    set order($chain) [u_turn $members $from_east]
}
set ring_xs [lmap inst $flops(ring_clk) {lindex [centre $inst] 0}]
set order(3) [u_turn $flops(ring_clk) [expr {[pin_x scan_in\[3\]] > ([tcl::mathfunc::max {*}$ring_xs] + [tcl::mathfunc::min {*}$ring_xs]) / 2}]]

# A chain must not end on a synchronizer's first stage, whose QN would then drive
# scan_out. Such an end swaps places with the nearest flop before it that is not one.
for {set chain 0} {$chain < 4} {incr chain} {
    set last [expr {[llength $order($chain)] - 1}]
    if {[lindex $order($chain) $last] ni $first_stages} {
        continue
    }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $order($chain) $index] ni $first_stages} {
            break
        }
    }
    if {$index < 0} {
        error "chain $chain holds only synchronizer first stages"
    }
    set end [lindex $order($chain) $last]
    lset order($chain) $last [lindex $order($chain) $index]
    lset order($chain) $index $end
    puts "chain $chain: [$end getName] moved off the end"
}

# Stitching
#
# Each SI leaves its tie for the scan input port or the previous flop's QN. The chains
# invert at every flop, because SDFH has QN only.
set db [ord::get_db]
for {set chain 0} {$chain < 4} {incr chain} {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $order($chain) {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
            $qn connect $previous
        }
    }

    # The output port's buffer is fed from a tie until now
    set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
        error "scan_out\[$chain\] is not driven by a buffer"
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $previous
        }
    }

    # The buffer was placed beside its tie, wherever that was, so it moves to the pin
    set box [[lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0] getBBox]
    $driver setLocation [$box xMin] [expr {[$box yMin] - [ord::microns_to_dbu 1.0]}]
}

# Ties left without a load
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
}
puts "scan: $removed ties without a load removed"

# Input buffers of the top's scan inputs, one row inside the north edge
for {set chain 0} {$chain < 4} {incr chain} {
    set box [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBBox]
    insert_buffer -net scan_in\[$chain\] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_in_${chain}_port_buffer \
        -net_name scan_in_${chain}_buffered -location [list [ord::dbu_to_microns [$box xMin]] \
        [expr {[ord::dbu_to_microns [$box yMin]] - 1.0}]]
}

detailed_placement
check_placement -verbose

# Trace each chain from its port and compare with the order
proc next_flop {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}
set on_chain 0
set chains_out [open $::env(STAGE_DIR)/scan_chains.txt w]
puts $chains_out "# chain clock position instance x_um y_um, from scan_in to scan_out"
for {set chain 0} {$chain < 4} {incr chain} {
    set clock [expr {$chain == 3 ? "ring_clk" : "clk"}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![is_repeater [lindex $loads 0]]} {
        error "scan_in\[$chain\] does not feed one buffer"
    }
    set net [output_net [lindex $loads 0]]
    set position 0
    set traced {}
    while {1} {
        set next [next_flop $net]
        if {[llength $next] == 0} {
            break
        }
        if {[llength $next] > 1} {
            error "chain $chain forks after position $position"
        }
        set inst [lindex $next 0]
        if {[dict get $clock_of $inst] ne $clock} {
            error "chain $chain leaves $clock at [$inst getName]"
        }
        lappend traced $inst
        puts $chains_out [format "%d %s %d %s %.3f %.3f" $chain $clock $position [$inst getName] {*}[centre $inst]]
        set net [[$inst findITerm QN] getNet]
        incr position
    }
    if {$traced ne $order($chain)} {
        error "chain $chain traces [llength $traced] flops from scan_in\[$chain\], not the [llength $order($chain)] stitched"
    }
    set out_driver [lindex [lmap iterm [[[$block findBTerm scan_out\[$chain\]] getNet] getITerms] \
        {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    if {[input_net $out_driver] ne [[[lindex $traced end] findITerm QN] getNet]} {
        error "chain $chain does not end on scan_out\[$chain\]"
    }
    if {[lindex $traced end] in $first_stages} {
        error "chain $chain ends on the synchronizer stage [[lindex $traced end] getName]"
    }
    set first [lindex $traced 0]
    set last [lindex $traced end]
    puts [format "chain %d on %s: %d flops, from %s (%.1f, %.1f) to %s (%.1f, %.1f) um" $chain $clock \
        [llength $traced] [$first getName] {*}[centre $first] [$last getName] {*}[centre $last]]
    incr on_chain [llength $traced]
}
close $chains_out
if {$on_chain != [dict size $clock_of]} {
    error "[dict size $clock_of] scan flops, but [expr {$on_chain}] on the chains"
}

# No SI is left on a tie or open
foreach inst [dict keys $clock_of] {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/SI is open"
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            error "[$inst getName]/SI is still tied"
        }
    }
}

# Every port of the top's chains now has a timed path
for {set chain 0} {$chain < 4} {incr chain} {
    if {[llength [find_timing_paths -from [get_ports scan_in\[$chain\]]]] == 0
        || [llength [find_timing_paths -to [get_ports scan_out\[$chain\]]]] == 0} {
        error "scan_in\[$chain\] or scan_out\[$chain\] has no timed path"
    }
}
puts "scan: $on_chain flops on 4 chains"

save_stage 4_1_stitch
