# cpd_slice in function mode (ps, fF)

# Clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift is off in function mode, so the scan muxes and the clock gates' test enables stay low.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views exist at the typical corner only, so the SRAMs carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Latest of the mean clock arrivals over the corners in the session, 0 before the tree
proc latest_mean_arrival {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set latest 0.0
    dict for {corner seconds} $means { set latest [expr {max($latest, $seconds)}] }
    return [sta::time_sta_ui $latest]
}

# Broadcast from the top, north edge
set_input_delay {*}$core -max 350 [get_ports dist_*]
set_input_delay {*}$core -min 0 [get_ports dist_*]

# Slice number, north edge
# The top ties slice_id to a constant beside the pins, so it needs no more than a token budget of 100 ps.
# Its paths stay timed within one cycle.
set_input_delay {*}$core -max 100 [get_ports slice_id*]
set_input_delay {*}$core -min 0 [get_ports slice_id*]

# Credits and status to the top, north edge
# The top registers sts_* in the drop stage right above the slice, over the same wires as dist_* in
# reverse, so the outside gets the same 350 ps.
set_output_delay {*}$core -max 350 [get_ports sts_*]
set_output_delay {*}$core -min 0 [get_ports sts_*]

# Beamformer read port, south edge
set_input_delay {*}$core -max 500 [get_ports bf_req_*]
set_input_delay {*}$core -min 0 [get_ports bf_req_*]
set_output_delay {*}$core -max 435 [get_ports bf_rsp_*]
set_output_delay {*}$core -min 0 [get_ports bf_rsp_*]

# Register ring, in on the west edge and out on the east edge
# A hop between neighbouring slices must fit one ring_clk period. Each slice keeps 4.5 ns for its own
# logic behind either port and the top 1 ns for the channel and the ring_clk skew between the two slices,
# so each port gives the outside 5.5 ns.
set_input_delay {*}$ring -max 5500 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 5500 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chains 0 to 2 on clk, chain 3 on ring_clk
# Nothing shifts in function mode, but the flops at the chain ends still check SI and drive scan_out, so the
# scan ports get half of their clock's period each way.
set_input_delay {*}$core -max 470 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[3]}]

# Resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n assert asynchronously and enter only the reset synchronizers, which own their
# release. The bound keeps each synchronizer close to its pin.
# The reset's input delay counts from the registers' mean clock arrival, which -ignore_clock_latency
# leaves in, so the bound adds that arrival back. With two corners in one session the later one counts.
set_max_delay -ignore_clock_latency [expr {350 + [latest_mean_arrival clk]}] -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {350 + [latest_mean_arrival ring_clk]}] -from [get_ports ring_rst_n]
# Removal of an asynchronous assertion is not a hold check, because the synchronizer re-times the release.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The ring node's request and acknowledge levels pass two-flop synchronizers, and its address and data are held
# stable from the request until the acknowledge. One function-mode clk period (941 ps) bounds their skew
# against the request. The paths are the same in both modes, and so is the bound.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks clk]
# slice_id's input delay counts from the mean clk arrival, which -ignore_clock_latency leaves in, so its
# bound into the ring node adds that arrival back.
set_max_delay -ignore_clock_latency [expr {941 + [latest_mean_arrival clk]}] -from [get_ports slice_id*] \
    -to [get_clocks ring_clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
