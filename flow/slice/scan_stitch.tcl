# cpd_slice scan chains, stitched by location on the placed database
#
# Chains 0 to 2 take the clk flops and chain 3 the ring_clk flops. Each clk chain owns a third of the flops by x,
# runs down the west half of its stripe and back up the east half, so it starts and ends near the north scan pins.
# SDFH has QN only, so every flop inverts the shifted data. A synchronizer flop never ends a chain.
source flow/common/kit.tcl
source flow/common/report.tcl
source flow/slice/geometry.tcl

load_stage cpd_slice $::env(STAGE_DIR)/3_3_place_dp.odb
set_routing_layers -signal M2-$max_signal_layer

set block [ord::get_db_block]
set db [ord::get_db]

# Clock domain of a flop: its clock pin traced back through buffers and clock gates to a port
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc is_synchronizer {inst} {
    return [regexp {(^|\.)u_sync[^.]*\.} [$inst getName]]
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by domain
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan: [$inst getName] is clocked from '$port', neither clk nor ring_clk"
    }
    dict lappend domains $port $inst
}
puts "scan: [llength [dict get $domains clk]] flops on clk, [llength [dict get $domains ring_clk]] on ring_clk"

# Temporary SI ties
# Every tie whose net reaches SI pins only goes, with its net.
set ties_removed 0
foreach inst [$block getInsts] {
    if {![string match TIELO* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} continue
    set only_scan 1
    foreach load $loads {
        if {[[$load getMTerm] getName] ne "SI"} { set only_scan 0 }
    }
    if {!$only_scan} continue
    foreach load $loads {
        $load disconnect
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ties_removed
}
puts "scan: $ties_removed SI ties removed"

# Order within a stripe: down the west half, back up the east half. The flops behind one clock gate stay
# together, in the order in which the U first meets them, because a hop between two gated branches of the
# tree needs hold buffers in shift mode.
proc u_order {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]]
    set half [expr {[llength $by_x] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $by_x $half end]]
    set groups [dict create]
    foreach entry [concat $down $up] {
        set inst [lindex $entry 0]
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    return [concat {*}[dict values $groups]]
}

proc stripes {flops count} {
    set by_x [lmap entry [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[location $inst]}]] {lindex $entry 0}]
    set size [expr {int(ceil([llength $by_x] / double($count)))}]
    set result {}
    for {set index 0} {$index < $count} {incr index} {
        lappend result [lrange $by_x [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    }
    return $result
}

set chains [concat [lmap stripe [stripes [dict get $domains clk] 3] {u_order $stripe}] \
    [list [u_order [dict get $domains ring_clk]]]]

# No chain ends on a synchronizer: the last ordinary flop moves to the end
set ordered {}
foreach chain $chains {
    if {![llength $chain]} {
        error "scan: an empty chain"
    }
    if {[is_synchronizer [lindex $chain end]]} {
        for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
            if {![is_synchronizer [lindex $chain $index]]} break
        }
        if {$index < 0} {
            error "scan: a chain holds synchronizers only"
        }
        set last [lindex $chain $index]
        set chain [concat [lreplace $chain $index $index] [list $last]]
    }
    lappend ordered $chain
}

# Stitching
# scan_in gets a port buffer at its pin, as every other input has. scan_out keeps its port buffer, which
# the tie held low, and now takes the last flop's QN.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open $::env(STAGE_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < 4} {incr chain} {
    set flops [lindex $ordered $chain]

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    [$buffer findITerm A] connect $in_net
    set net [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $net
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2000}]
    $buffer setPlacementStatus PLACED

    set position 0
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            error "scan: SI of [$inst getName] is still connected"
        }
        $si connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_qn_[$inst getId]]
            [$inst findITerm QN] connect $net
        }
        puts $chain_file "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set port_driver ""
    foreach iterm [[$out_port getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set port_driver [$iterm getInst] }
    }
    if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
        error "scan: scan_out\[$chain\] has no port buffer"
    }
    set old_net [[$port_driver findITerm A] getNet]
    [$port_driver findITerm A] disconnect
    [$port_driver findITerm A] connect $net
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
            odb::dbNet_destroy $old_net
        }
    }
    puts "scan: chain $chain holds [llength $flops] flops, from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $chain_file

# No SI left open or tied
set open 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        incr open
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} { incr open }
    }
}
if {$open} {
    error "scan: $open SI pins open or tied after stitching"
}

# Legalize the new buffers, then the placed timing
global_connect
detailed_placement
check_placement -verbose
check_supplies $block
check_constraints

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_instances $block

save_stage 4_1_stitch
