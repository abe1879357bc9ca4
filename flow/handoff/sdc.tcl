# Constraints of one level in one mode, resolved on its final database for the hand-off
source flow/common/kit.tcl

set design $::env(DESIGN)
set mode $::env(MODE)
set corners {SS TT FF}
set reports $::env(REPORTS)
file mkdir $reports

# The kit's clock gates make their clock arc conditional on (ENA) + (!ENA * SE), and OpenSTA
# drops the arc while scan_en is held high, so every gated flop would lose its clock in mode
# shift. The sequential views are read from copies without that condition, as sign-off reads
# them.
proc read_sequential_view {corner path work} {
    set view_in [open $path]
    set text [read $view_in]
    close $view_in
    if {![regsub -all {\n[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {} text]} {
        error "[file tail $path] has no conditional clock gate arc"
    }
    file mkdir $work
    set copy $work/[file tail $path]
    set view_out [open $copy w]
    puts -nonewline $view_out $text
    close $view_out
    read_liberty -corner $corner $copy
    file delete $copy
}

# Kit cells of every Vt at each corner, with the SRAMs' typical view in the slice and the
# slice's timing view of the corner in the top
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
    foreach vt $::env(VT_LIST) {
        foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                          OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $::kit_lib_dir/asap7sc7p5t_$name
        }
        read_sequential_view $corner $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
            $reports/$design.$mode.liberty
    }
    if {$design eq "cpd_top"} {
        set view [dict get {SS slow TT typical FF fast} $corner]
        read_liberty -corner $corner $::env(SLICE_VIEWS)/cpd_slice_$view.lib
    } else {
        foreach macro $::kit_macros {
            read_liberty -corner $corner $::kit_lib_dir/$macro.lib
        }
    }
}
file delete $reports/$design.$mode.liberty
read_db $::env(DESIGN_DB)

# The port budgets count from the registers' mean clock arrival once the tree is built, and
# the constraints measure it while they are read, so the parasitics come first.
foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/${design}_$corner.spef
}
set ::clock_tree_built 1
set_cmd_units -time ps -capacitance fF
read_strict_sdc constraints/$design.$mode.sdc
set_propagated_clock [all_clocks]

# write_sdc leaves the units to the libraries, so the file states them itself
set raw $::env(SDC).raw
write_sdc -no_timestamp -digits 3 $raw
set sdc_in [open $raw]
set text [read $sdc_in]
close $sdc_in
if {![regsub -line {^current_design \S+$} $text "&\nset_units -time ps -capacitance fF" text]} {
    error "write_sdc wrote no current_design line"
}
set sdc_out [open $::env(SDC) w]
puts -nonewline $sdc_out $text
close $sdc_out
file delete $raw

# Clock arrival at the registers: mean and range of each clock at each corner, taken as the
# constraints take it (the active edge, midway between early and late)
set out [open $reports/$design.$mode.clocks w]
puts $out "# clock corner registers mean_ps min_ps max_ps"
foreach clock {clk ring_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $means]} {
        error "$clock reaches no register with a propagated clock"
    }
    foreach corner $corners {
        set times {}
        dict for {pin arrivals} $pins {
            lappend times [dict get $arrivals $corner]
        }
        puts $out [format "%s %s %d %.1f %.1f %.1f" $clock $corner [llength $times] \
            [expr {[dict get $means $corner] * 1e12}] [expr {[tcl::mathfunc::min {*}$times] * 1e12}] \
            [expr {[tcl::mathfunc::max {*}$times] * 1e12}]]
    }
}
close $out
puts [exec cat $reports/$design.$mode.clocks]

# Clocks at the slices and the ring hops between them, seen from the top in function mode
if {$design eq "cpd_top" && $mode eq "func"} {
    # Clock arrival at each slice's clock pins, taken as at the registers
    set out [open $reports/cpd_top.slice_clocks w]
    puts $out "# clock corner slice mean_ps"
    foreach clock {clk ring_clk} {
        for {set index 0} {$index < 8} {incr index} {
            set vertex [lindex [[get_pins u_slice_$index/$clock] vertices] 0]
            set arrivals [::clock_arrival::at_vertex $vertex rise 1]
            foreach corner $corners {
                if {![dict exists $arrivals $clock $corner]} {
                    error "no arrival of $clock at u_slice_$index/$clock at $corner"
                }
                puts $out [format "%s %s u_slice_%d %.1f" $clock $corner $index \
                    [expr {[dict get $arrivals $clock $corner] * 1e12}]]
            }
        }
    }
    close $out

    # Ring hops: node 0 to slice 0, each slice to the next, slice 7 to the ring_out port
    set hops [list [list "u_ring_node to u_slice_0" {} [get_pins u_slice_0/ring_in_*]]]
    for {set index 0} {$index < 7} {incr index} {
        lappend hops [list "u_slice_$index to u_slice_[expr {$index + 1}]" [get_pins u_slice_$index/ring_out_*] \
            [get_pins u_slice_[expr {$index + 1}]/ring_in_*]]
    }
    lappend hops [list "u_slice_7 to ring_out" [get_pins u_slice_7/ring_out_*] [get_ports ring_out_*]]
    set out [open $reports/cpd_top.ring_hops w]
    puts $out "# hop corner setup_slack_ps hold_slack_ps"
    foreach hop $hops {
        lassign $hop name through ends
        foreach corner $corners {
            set slacks {}
            foreach delay {max min} {
                set options [list -to $ends -path_delay $delay -scenes $corner]
                if {[llength $through]} {
                    lappend options -through $through
                }
                set path [lindex [find_timing_paths {*}$options] 0]
                if {$path eq ""} {
                    error "no $delay path for the ring hop $name at $corner"
                }
                lappend slacks [get_property $path slack]
            }
            puts $out [format "%s %s %.1f %.1f" [string map {" " _} $name] $corner {*}$slacks]
        }
    }
    close $out
    puts [exec cat $reports/cpd_top.slice_clocks $reports/cpd_top.ring_hops]
}
