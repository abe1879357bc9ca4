# Two-corner sessions for the stages after the clock tree: slow for setup, fast for hold

# The kit's standard cells of every Vt in use at both corners. The SRAMs have a typical view only, which
# serves both and which the constraints derate.
proc read_corner_libs {} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    define_corners slow fast
    foreach corner {slow fast} {
        set code [dict get {slow SS fast FF} $corner]
        foreach vt $::env(VT_LIST) {
            read_liberty -corner $corner $::kit_lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
            read_liberty -corner $corner $::kit_lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
            read_liberty -corner $corner $::kit_lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
            read_liberty -corner $corner $::kit_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
            read_liberty -corner $corner $::kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
        }
        foreach macro $::kit_macros {
            read_liberty -corner $corner $::kit_lib_dir/$macro.lib
        }
    }
}

# A stage database with both corners. Once the tree is built, the constraints count the port budgets
# from the registers' mean clock arrival, so they are read after parasitics exist.
proc load_corner_stage {design odb clock_tree_built} {
    read_corner_libs
    read_db $odb
    source_wire_rc $design
    set ::clock_tree_built $clock_tree_built
    if {$clock_tree_built} {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    read_strict_sdc constraints/$design.func.sdc
    free_scan_enable
    set_dont_use $::kit_dont_use
}

# Worst setup and hold slack at each corner
proc report_corner_slacks {} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack] 0]
            if {$path eq ""} {
                error "report_corner_slacks: no $delay path at $corner"
            }
            puts [format "slack: %s %s %.1f ps at %s" $corner [dict get {max setup min hold} $delay] \
                [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        }
    }
    report_tns -max
    report_tns -min
}

# Latency and skew of the built tree at each corner
proc report_clock_tree {} {
    foreach corner {slow fast} {
        puts "clock tree at $corner"
        report_clock_latency -clocks {clk ring_clk} -scenes $corner
        report_clock_skew -setup -scenes $corner
        report_clock_skew -hold -scenes $corner
    }
}
