# cpd_top port buffers and repair at the slow corner, on the global placement
source flow/common/kit.tcl
source flow/top/geometry.tcl
source flow/common/scan_enable.tcl

read_liberty $::env(SLICE_VIEWS)/cpd_slice_slow.lib
load_stage cpd_top $::env(STAGE_DIR)/3_1_place_gp.odb
set_routing_layers -signal M2-$max_signal_layer
estimate_parasitics -placement

# Port buffers, scan_en's among them, since load_stage frees it from its case analysis
buffer_ports -inputs -outputs

# Ties next to their loads, which includes each slice's slice_id pins
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# Scan enable tree behind the port buffers
build_scan_enable_tree

repair_design
report_worst_slack -max
report_tns

repair_timing -setup -setup_margin 10
report_worst_slack -max
report_tns

save_stage 3_2_place_repair
