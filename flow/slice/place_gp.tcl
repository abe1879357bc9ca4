# cpd_slice global placement, timing-driven at the slow corner
source flow/common/kit.tcl
source flow/common/macros.tcl
source flow/slice/geometry.tcl

load_stage cpd_slice $::env(STAGE_DIR)/2_3_scan.odb
check_constraints
check_macros [ord::get_db_block]
check_supplies [ord::get_db_block]

set_routing_layers -signal M2-$max_signal_layer

global_placement -timing_driven -routability_driven -skip_io -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 3_1_place_gp
