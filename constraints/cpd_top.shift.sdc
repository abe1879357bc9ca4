# cpd_top in scan shift mode (ps, fF)

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Every flop shifts and every clock gate is held open while scan_en is high.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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

# Fronthaul ingress, west edge
set_input_delay {*}$core -max 425 [get_ports fh_*]
set_input_delay {*}$core -min 0 [get_ports fh_*]

# Pass-through bus, in on the west edge and out on the east edge
set_input_delay {*}$core -max 425 [get_ports pt_in_*]
set_input_delay {*}$core -min 0 [get_ports pt_in_*]
set_output_delay {*}$core -max 425 [get_ports pt_out_*]
set_output_delay {*}$core -min 0 [get_ports pt_out_*]

# Beamformer requests, air time, weights and entries, south edge
set_input_delay {*}$core -max 470 [get_ports {bf_req_* bf_sym_*}]
set_input_delay {*}$core -min 0 [get_ports {bf_req_* bf_sym_*}]
set_output_delay {*}$core -max 375 [get_ports bf_rsp_*]
set_output_delay {*}$core -min 0 [get_ports bf_rsp_*]

# Register ring, west edge
set_input_delay {*}$ring -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# Scan chains, north edge
# Bits 3:0 are the top's own chains and bits 4s+7:4s+4 those of slice s. Chain 3 of each group shifts on
# ring_clk, the others on clk.
# The tester gets 4 ns of the 10 ns shift period at the scan ports, each way.
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set bit 0} {$bit < 36} {incr bit} {
    if {$bit % 4 == 3} {
        lappend ring_scan_in scan_in\[$bit\]
        lappend ring_scan_out scan_out\[$bit\]
    } else {
        lappend core_scan_in scan_in\[$bit\]
        lappend core_scan_out scan_out\[$bit\]
    }
}
set_input_delay {*}$core -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$ring -max 4000 [get_ports $ring_scan_in]
set_input_delay {*}$ring -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring -max 4000 [get_ports $ring_scan_out]
set_output_delay {*}$ring -min 0 [get_ports $ring_scan_out]

# Resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$ring 0 [get_ports ring_rst_n]
# rst_n and ring_rst_n assert asynchronously and enter only the reset synchronizers of the top and of each
# slice, which own their release. One core period from the pin to the farthest synchronizer keeps the nine
# of them within a cycle of each other.
# The reset's input delay counts from the registers' mean clock arrival, which -ignore_clock_latency
# leaves in, so the bound adds that arrival back. With two corners in one session the later one counts.
set_max_delay -ignore_clock_latency [expr {941 + [latest_mean_arrival clk]}] -from [get_ports rst_n]
set_max_delay -ignore_clock_latency [expr {941 + [latest_mean_arrival ring_clk]}] -from [get_ports ring_rst_n]
# Removal of an asynchronous assertion is not a hold check, because the synchronizer re-times the release.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Crossings between clk and ring_clk
# The ring node's request and acknowledge levels pass two-flop synchronizers, and its address and data are held
# stable from the request until the acknowledge. One function-mode clk period (941 ps) bounds their skew
# against the request. The paths are the same in both modes, and so is the bound.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 941 -from [get_clocks ring_clk] -to [get_clocks clk]
# The two clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
