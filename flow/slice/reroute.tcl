# Incremental rerouting of the nets that an edit on the routed slice changed, shared by the clock slew and
# setup repair stages. The caller records the instances and the nets' pins, runs global_route
# -start_incremental before its edits, and calls reroute_edits after them.

# Centre of an instance, in database units
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets whose pins changed, or one of whose cells moved or changed footprint, lose their wires; the global
# router then gives them guides, and the detailed router routes every net without wires, everything else
# kept. Returns {rerouted nets, router violations}. The stage fails if the router leaves more violations
# than the previous stage's summary gives.
proc reroute_edits {block record pin_record drc_file before_summary passes} {
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set redo [expr {![dict exists $pin_record $name] || [dict get $pin_record $name] ne [net_pins $net]}]
        if {!$redo} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![dict exists $record [$inst getName]]} {
                    set redo 1
                    break
                }
                lassign [dict get $record [$inst getName]] master location orient
                if {[footprint $master] ne [footprint [[$inst getMaster] getName]] || $location ne [$inst getLocation]
                        || $orient ne [$inst getOrient]} {
                    set redo 1
                    break
                }
            }
        }
        if {$redo} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    global_route -end_incremental
    check_guides $block
    set start [clock seconds]
    set_thread_count 8
    detailed_route -output_drc $drc_file -droute_end_iter $passes -verbose 1
    elapsed $start "detailed route of $rerouted nets"
    set markers [count_markers $drc_file]
    set summary_in [open $before_summary]
    set found [regexp {router_violations (\d+)} [read $summary_in] -> markers_before]
    close $summary_in
    if {!$found} {
        error "reroute: no router_violations in $before_summary"
    }
    if {$markers > $markers_before} {
        error "reroute: the router left $markers violations, against $markers_before in $before_summary"
    }
    return [list $rerouted $markers]
}
