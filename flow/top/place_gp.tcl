# cpd_top global placement of the shared logic, timing-driven at the slow corner
source flow/common/kit.tcl
source flow/top/geometry.tcl
source flow/common/macros.tcl

read_liberty $::env(SLICE_VIEWS)/cpd_slice_slow.lib
load_stage cpd_top $::env(STAGE_DIR)/2_3_scan.odb

# The slices' scan outputs are constants until their chains are stitched, so the slice's timing model
# has no arc to them and scan_out[35:4] of the top have no path. Those endpoints alone are let through,
# and any other finding of check_setup stops the stage.
sta::redirect_string_begin
set setup_clean [check_setup -verbose]
set setup_text [sta::redirect_string_end]
puts $setup_text
if {!$setup_clean} {
    set findings {}
    set in_unconstrained 0
    foreach line [split $setup_text "\n"] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^Warning: There (are|is) \d+ unconstrained endpoints?\.$} $line]} {
            set in_unconstrained 1
            continue
        }
        if {[string match "Warning:*" $line]} {
            set in_unconstrained 0
        }
        if {$in_unconstrained && [regexp {^scan_out\[(\d+)\]$} $line -> bit] && $bit >= 4} continue
        lappend findings $line
    }
    if {[llength $findings] > 0} {
        error "constraints: check_setup is not clean: [join $findings {; }]"
    }
    puts "note: scan_out\[35:4\] have no path until the slices' scan chains are stitched"
}
check_macros [ord::get_db_block]

# The top has no supply pins, because the bumps feed it, so the check only asks that
# every cell and slice reaches the grid.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals

set_routing_layers -signal M2-$max_signal_layer

global_placement -timing_driven -routability_driven -skip_io -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place_gp
