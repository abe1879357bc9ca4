# Slack at every data pin of every slice instance, one view and one corner a session: flat (both
# netlists, the stitched parasitics) or the top's own (the top's netlist and parasitics, the slice's
# timing view), read as sign-off and flat timing read them
source $::env(PROJECT_DIR)/flow/common/kit.tcl

# The kit's list of silenced Liberty messages is written for OpenROAD, which has suppress_message
if {[info commands suppress_message] eq ""} {
    proc suppress_message {args} {}
}

set view $::env(BOUNDARY_VIEW)
read_kit_libs $::env(BOUNDARY_CORNER)
if {$view eq "top"} {
    read_liberty $::env(BOUNDARY_SLICE_LIB)
    read_verilog $::env(BOUNDARY_TOP_V)
} elseif {$view eq "flat"} {
    read_verilog $::env(BOUNDARY_TOP_V)
    read_verilog $::env(BOUNDARY_SLICE_V)
} else {
    error "unknown view $view"
}
link_design cpd_top
read_spef $::env(BOUNDARY_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BOUNDARY_SDC)
set_propagated_clock [all_clocks]
# OpenSTA times a port load that is set after the parasitics wrongly until they are read again
read_spef $::env(BOUNDARY_SPEF)

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == cpd_slice" *] { get_full_name $cell }]]
puts "RESULT slices [llength $slices]"

# Flat, a slice pin is hierarchical and has no slack of its own: an input's paths all pass the loads of
# its net inside the slice, an output's the net's driver there.
proc worst {pins property} {
    set worst ""
    foreach pin $pins {
        set value [get_property $pin $property]
        if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} {
            set worst $value
        }
    }
    return [expr {$worst eq "" ? "none" : $worst}]
}

set stream [open $::env(BOUNDARY_TSV) w]
set pins 0
set without 0
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        set name [get_full_name $pin]
        set port [string range $name [string length $slice/] end]
        if {$port in {clk ring_clk VDD VSS}} {
            continue
        }
        set direction [get_property $pin direction]
        if {$view eq "top"} {
            set leaves [list $pin]
        } else {
            set net [get_nets -quiet "$slice/$port"]
            set side [expr {$direction eq "input" ? "input" : "output"}]
            set leaves [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == $side"]}]
            if {[llength $leaves] == 0} {
                incr without
            }
        }
        puts $stream "$name\t$direction\t[worst $leaves slack_min]\t[worst $leaves slack_max]\t[llength $leaves]"
        incr pins
    }
}
close $stream
puts "RESULT pins $pins"
puts "RESULT without_leaves $without"
puts "RESULT done 1"
