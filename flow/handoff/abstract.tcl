# cpd_slice abstract for the top, and its count of placed instances
source flow/top/netlist_query.tcl

read_db $::env(SLICE_DB)

# Every layer that the slice uses is covered whole, so the top routes nothing across it below M7.
write_abstract_lef -bloat_occupied_layers $::env(SLICE_VIEWS)/cpd_slice.lef

set count [open $::env(SLICE_VIEWS)/cpd_slice.instances w]
puts $count [placed_instances [ord::get_db_block]]
close $count
