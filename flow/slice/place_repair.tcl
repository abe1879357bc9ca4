# cpd_slice repair at the slow corner, on the global placement
source flow/common/kit.tcl
source flow/slice/geometry.tcl
source flow/common/scan_enable.tcl

load_stage cpd_slice $::env(STAGE_DIR)/3_1_place_gp.odb
set_routing_layers -signal M2-$max_signal_layer

# Ties next to their loads
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

# Scan enable tree behind the port buffer of the floorplan
build_scan_enable_tree

# Slew, capacitance and fanout
estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns

# Setup, with 10 ps kept for what the clock tree and routing take
repair_timing -setup -setup_margin 10
report_worst_slack -max
report_tns

# Repair adds cells with no supply nets
global_connect

save_stage 3_2_place_repair
