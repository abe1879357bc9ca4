# cpd_slice detailed route
source flow/common/kit.tcl
source flow/common/report.tcl
source flow/slice/geometry.tcl
source flow/slice/corners.tcl

load_corner_stage cpd_slice $::env(STAGE_DIR)/5_1_grt.odb 1
set_routing_layers -signal M2-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]
set reports $::env(STAGE_DIR)/reports

if {![grt::have_routes]} {
    error "detailed route: the database holds no global route"
}

# Routing runs at eight threads whatever the other stages use, so its result repeats. It stops after pass 16
# at the latest and saves what it has, so that sign-off can count what is left. With the SRAMs clocked early
# and no hold buffers at their pins, seven passes took the count from 12,954 to 31, all beside the weight
# tables' pin faces.
set_thread_count 8
detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter 16 -verbose 1

# The kit's technology LEF has no antenna rules, so this reports nothing. It runs to show exactly that.
check_antennas -report_file $reports/5_2_antennas.rpt

report_design_area
save_stage 5_2_route
if {![design_is_routed -verbose]} {
    error "detailed route: unrouted nets remain"
}
