# cpd_top port buffers and repair at the slow corner, on the global placement
source flow/common/kit.tcl
source flow/top/geometry.tcl

read_liberty $::env(SLICE_VIEWS)/cpd_slice_slow.lib
load_stage cpd_top $::env(STAGE_DIR)/3_1_place_gp.odb
set_routing_layers -signal M2-$max_signal_layer
estimate_parasitics -placement

# Port buffers
# buffer_ports leaves out scan_en, which is held by case analysis, so its buffer is
# inserted by name.
buffer_ports -inputs -outputs
set scan_en_pin [lindex [[[ord::get_db_block] findBTerm scan_en] getBPins] 0]
set pin_box [$scan_en_pin getBBox]
insert_buffer -net scan_en -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_en_port_buffer \
    -net_name scan_en_buffered -location [list [ord::dbu_to_microns [$pin_box xMin]] \
    [expr {[ord::dbu_to_microns [$pin_box yMin]] - 1.0}]]

# Ties next to their loads, which includes each slice's slice_id pins
repair_tie_fanout TIELOx1_ASAP7_75t_R/L
repair_tie_fanout TIEHIx1_ASAP7_75t_R/H

repair_design
report_worst_slack -max
report_tns

repair_timing -setup -setup_margin 10
report_worst_slack -max
report_tns

save_stage 3_2_place_repair
