# Wire parasitics of the routed slice against its extraction, run by scripts/rc_calibrate.py
source flow/common/kit.tcl

set step $::env(RC_STEP)
set work $::env(RC_WORK)

proc fail {message} {
    puts stderr "rc_calibrate: $message"
    exit 1
}

# Signal nets with routed wires, as STA nets. Clock nets are left out, because the stages give them M5.
proc routed_signal_nets {} {
    set nets {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] eq "SIGNAL" && [$db_net getWire] ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

proc femto {farads} {
    format %.4f [expr {$farads * 1e15}]
}

# Worst setup slack at every endpoint
proc write_slacks {path} {
    set out [open $path w]
    puts $out "# worst\t[format %.2f [sta::worst_slack -max]]"
    puts $out "# tns\t[format %.2f [sta::total_negative_slack -max]]"
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack] {
        puts $out "[get_full_name [get_property $path endpoint]]\t[format %.2f [get_property $path slack]]"
    }
    close $out
}

proc read_constraints {} {
    set ::clock_tree_built 1
    read_strict_sdc constraints/cpd_slice.func.sdc
    set_propagated_clock [all_clocks]
}

read_kit_libs slow
read_db $::env(RC_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]

if {$step eq "measure"} {
    # Layers by number, as drt::route_layer_lengths and grt::route_layer_lengths index them
    set routing_layers {}
    set cut_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 0} {
            dict set routing_layers [$layer getName] [$layer getNumber]
        } elseif {[$layer getType] eq "CUT"} {
            dict set cut_layers [$layer getName] [$layer getNumber]
        }
    }

    # Every net with pins must be routed
    set routed 0
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            incr routed
        } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    if {$routed == 0} {
        fail "$::env(RC_ODB) has no routed wires"
    }
    if {[llength $unrouted]} {
        fail "$::env(RC_ODB): [llength $unrouted] nets with pins have no routed wire, such as [lindex $unrouted 0]"
    }

    # The SPEF must be of this design and hold exactly its routed nets
    set spef $::env(RC_SPEF)
    set spef_design ""
    set channel [open $spef]
    while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
        regexp {^\*DESIGN\s+"([^"]*)"} $line - spef_design
    }
    close $channel
    if {$spef_design ne [$block getName]} {
        fail "$spef is of design '$spef_design', the database of [$block getName]"
    }
    set spef_nets [exec grep -c {^\*D_NET} $spef]
    if {$spef_nets != $routed} {
        fail "$spef holds $spef_nets nets, $::env(RC_ODB) has $routed routed nets"
    }
    read_spef $spef
    set missing {}
    foreach net [get_nets *] {
        if {[[sta::sta_to_db_net $net] getWire] ne "NULL" && [$net wire_capacitance $scene max] <= 0} {
            lappend missing [get_full_name $net]
        }
    }
    if {[llength $missing]} {
        fail "$spef leaves [llength $missing] routed nets without parasitics, such as [lindex $missing 0]"
    }

    # Extracted R and C, and routed length and vias on each layer
    set nets [routed_signal_nets]
    set extracted {}
    foreach net $nets {
        set db_net [sta::sta_to_db_net $net]
        set lengths [drt::route_layer_lengths [$db_net getWire]]
        set row [list [get_full_name $net] [llength [$db_net getITerms]] [femto [$net wire_capacitance $scene max]] \
            [format %.3f [rsz::sum_parasitic_network_resist $net]]]
        dict for {name number} $routing_layers {
            lappend row [format %.4f [ord::dbu_to_microns [lindex $lengths $number]]]
        }
        dict for {name number} $cut_layers {
            lappend row [lindex $lengths $number]
        }
        dict set extracted [get_full_name $net] $row
    }

    read_constraints
    write_slacks $work/slack_extracted.tsv

    # Platform values, and the layers' own sheet resistance for the consistency check
    source $::env(PLATFORM_DIR)/setRC.tcl
    set out [open $work/layers.tsv w]
    puts $out "layer\tkind\tplatform_res_ohm_um\tplatform_cap_ff_um\tsheet_res_ohm_um"
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        if {[dict exists $routing_layers $name]} {
            set width [ord::dbu_to_microns [$layer getWidth]]
            set sheet [expr {$width > 0 ? [$layer getResistance] / $width : 0}]
            puts $out [join [list $name routing [expr {[est::layer_resistance $layer $scene] * 1e-6}] \
                [expr {[est::layer_capacitance $layer $scene] * 1e9}] $sheet] \t]
        } elseif {[dict exists $cut_layers $name]} {
            puts $out [join [list $name cut [est::layer_resistance $layer $scene] 0 [$layer getResistance]] \t]
        }
    }
    puts $out [join [list signal wire [expr {[est::wire_signal_resistance $scene] * 1e-6}] \
        [expr {[est::wire_signal_capacitance $scene] * 1e9}] 0] \t]
    close $out

    # Steiner length of the placement estimate: its wire capacitance over the per-metre value it used
    estimate_parasitics -placement
    set signal_capacitance [est::wire_signal_capacitance $scene]
    foreach net $nets {
        set name [get_full_name $net]
        dict lappend extracted $name [format %.4f [expr {[$net wire_capacitance $scene max] / $signal_capacitance * 1e6}]]
    }

    # Global-route lengths from the guides that the database keeps
    if {![grt::have_routes]} {
        fail "$::env(RC_ODB) keeps no global-route guides"
    }
    foreach net $nets {
        set name [get_full_name $net]
        set lengths [grt::route_layer_lengths [sta::sta_to_db_net $net]]
        dict for {layer number} $routing_layers {
            dict lappend extracted $name [format %.4f [ord::dbu_to_microns [lindex $lengths $number]]]
        }
    }

    set out [open $work/nets.tsv w]
    set header {net pins cap_ff res_ohm}
    foreach name [dict keys $routing_layers] { lappend header route_$name }
    foreach name [dict keys $cut_layers] { lappend header route_$name }
    lappend header steiner_um
    foreach name [dict keys $routing_layers] { lappend header guide_$name }
    puts $out [join $header \t]
    dict for {name row} $extracted {
        puts $out [join $row \t]
    }
    close $out
} elseif {$step eq "estimate"} {
    set view $::env(RC_VIEW)

    # Stage view: the platform's values, then the calibrated file if given, clock wires on M5
    source $::env(PLATFORM_DIR)/setRC.tcl
    if {$::env(RC_WIRE_RC) ne ""} {
        source $::env(RC_WIRE_RC)
    }
    set_wire_rc -clock -layer M5
    estimate_parasitics -$::env(RC_ESTIMATE)
    read_constraints

    write_slacks $work/slack_$view.tsv

    set out [open $work/cap_$view.tsv w]
    puts $out "net\tcap_ff"
    foreach net [routed_signal_nets] {
        puts $out "[get_full_name $net]\t[femto [$net wire_capacitance $scene max]]"
    }
    close $out
} else {
    fail "unknown step $step"
}
