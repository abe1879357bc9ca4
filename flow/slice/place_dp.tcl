# cpd_slice detailed placement and the placed timing
source flow/common/kit.tcl
source flow/common/report.tcl
source flow/slice/geometry.tcl

load_stage cpd_slice $::env(STAGE_DIR)/3_2_place_repair.odb
set_routing_layers -signal M2-$max_signal_layer

# Legalize, then win back what legalization cost
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin 10
global_connect
detailed_placement
check_placement -verbose
check_supplies [ord::get_db_block]

# Placed timing at the slow corner with ideal clocks
estimate_parasitics -placement
set reports $::env(STAGE_DIR)/reports
report_worst_slack -max
report_tns
report_worst_path
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew input_pin} > $reports/3_3_place_dp.setup.rpt
report_design_area
report_instances [ord::get_db_block]

save_stage 3_3_place_dp
