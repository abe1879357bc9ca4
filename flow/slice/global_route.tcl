# cpd_slice global route, then repair on routed parasitics at both corners
source flow/common/kit.tcl
source flow/common/report.tcl
source flow/slice/geometry.tcl
source flow/slice/corners.tcl

load_corner_stage cpd_slice $::env(STAGE_DIR)/4_2_cts.odb 1
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports

# Track reserve
# M2 keeps a fifth of its tracks for the cells' pin access. M3 to M5 keep a tenth: the nets between the
# north logic and the south strip run straight down the channel beside the weight tables, and a stock
# quarter there left the detailed router too little room around the tables' 523 M4 pins a face.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M3-$max_signal_layer 0.10

# The stage stops if any overflow remains, so detailed routing never starts on it. Timing-driven global
# routing is off, because it recomputes slack in every pass and took over a quarter of an hour at two
# corners. Repair on the routed parasitics follows.
global_route -congestion_report_file $reports/5_1_congestion.rpt -congestion_iterations 100 \
    -critical_nets_percentage 0 -verbose
estimate_parasitics -global_routing
report_corner_slacks

# Repair on the routed estimate, then route the changes
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5
global_connect
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt \
    -critical_nets_percentage 0

estimate_parasitics -global_routing
check_supplies $block
report_clock_tree
report_corner_slacks
report_worst_path
report_design_area
report_instances $block

save_stage 5_1_grt
