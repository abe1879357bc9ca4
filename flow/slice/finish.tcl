# cpd_slice fill, final database, DEF, netlist and SPEF, and the routed timing at both corners
source flow/common/kit.tcl
source flow/common/report.tcl
source flow/slice/geometry.tcl
source flow/slice/corners.tcl

load_corner_stage cpd_slice $::env(STAGE_DIR)/5_6_setup.odb 1
set block [ord::get_db_block]
set stage_dir $::env(STAGE_DIR)
set reports $stage_dir/reports

# Fill every free site of every row, in each Vt in use
set fillers {}
foreach vt {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies $block

# Physical-only cells stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} { lappend physical [$master getName] }
    }
}

# The database and DEF are written before extraction, which drops the router's patches
save_stage 6_final
write_def $stage_dir/6_final.def
write_verilog -remove_cells $physical $stage_dir/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/6_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/6_final.spef
}

# Routed timing
set_propagated_clock [all_clocks]
report_clock_tree
report_corner_slacks
report_worst_path
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew input_pin} > $reports/6_final.setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew input_pin} > $reports/6_final.hold.rpt
report_design_area
report_instances $block
