# cpd_top detailed placement, the placed timing and the instance count of the whole design
source flow/common/kit.tcl
source flow/top/geometry.tcl
source flow/top/netlist_query.tcl

read_liberty $::env(SLICE_VIEWS)/cpd_slice_slow.lib
load_stage cpd_top $::env(STAGE_DIR)/3_2_place_repair.odb
set_routing_layers -signal M2-$max_signal_layer
set block [ord::get_db_block]

# Pin fields
# Port buffers and the ingress registers had piled up against the west pins, and the router could
# not reach every pin there. The blockage comes after global placement, which counted it into the
# ingress fence beside it and found no room there. The rows' end caps stay outside it.
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set strip_top [expr {[ord::dbu_to_microns [$die yMax]] - $row_height}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set strip_bottom [ord::dbu_to_microns [[$inst getBBox] yMax]]
    }
}
set end_cap [ord::dbu_to_microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]]
foreach {x0 x1} [list $end_cap $pin_field [expr {$die_width - $pin_field}] [expr {$die_width - $end_cap}]] {
    odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $strip_bottom] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $strip_top]
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} > $reports/3_3_place_dp.setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
    > $reports/3_3_place_dp.endpoints.rpt
report_design_area

# Instances of the whole design: the top's own and each slice's placed count
set slice_count_in [open $::env(SLICE_VIEWS)/cpd_slice.instances]
set slice_instances [string trim [read $slice_count_in]]
close $slice_count_in
set top_instances [placed_instances $block]
set slices 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr slices
    }
}
set whole [expr {$top_instances - $slices + $slices * $slice_instances}]
set summary [open $reports/3_3_place_dp.summary w]
puts $summary "top_placed_instances [expr {$top_instances - $slices}]"
puts $summary "slice_placed_instances $slice_instances"
puts $summary "whole_placed_instances $whole"
puts $summary "worst_slack_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $summary "total_negative_slack_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
close $summary
puts "placed instances: [expr {$top_instances - $slices}] in the top, $slice_instances in each of $slices slices, $whole in all"

save_stage 3_3_place_dp
