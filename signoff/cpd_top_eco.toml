# Release 1.3 of the top: release 1.2's top database around the ECO's slice (the ENTRIES_PEAK register).
# The specification's limits are the top's own. RTL and bench are the patched copy (eco/entries_peak).
include = ["signoff/cpd_top.limits.toml", "signoff/cpd_top.sources.toml"]
design = "build/eco/src/designs/cpd_top.json"
patience = 4

[files]
synth = "build/eco/cpd_top/1_synth.v"
odb = "build/cpd_top/final.odb"
gds = "build/eco/cpd_top/final.gds"

# Nothing of the top may change: its database is release 1.2's, and only the stream takes the new slice
[frozen]
start = "build/cpd_top/6_final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the change is inside the slice, whose pins and outline stay, so the top is re-signed off as it stands"

[[mode]]
name = "func"
sdc = ["constraints/cpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpd_top.shift.sdc"]

# SRAM views of the kit are typical only; the behavioural models are our own
[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/sim/fakeram_256x64.v"]

# Hardened partition, placed eight times
[[macro]]
name = "cpd_slice"
lef = "build/eco/cpd_slice/views/cpd_slice.lef"
gds = "build/eco/cpd_slice/final.gds"
lib = { slow = "build/eco/cpd_slice/views/cpd_slice_slow.lib", typical = "build/eco/cpd_slice/views/cpd_slice_typical.lib", fast = "build/eco/cpd_slice/views/cpd_slice_fast.lib" }
report = "build/signoff/eco/cpd_slice/report.json"

# Scan is stitched after synthesis; the RTL ties scan_out low
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the physical stages"

# Port environment of the plan; scan ports in both modes, and the function-mode budgets kept in shift.
# The scan pins stand still in function mode, so their clk budget there is a token 100 ps.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["fh_*", "pt_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["pt_out_*"]
modes = ["shift"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["bf_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Power and IR from the sustained workload, over the weight burst
[power]
workload = "test=workload"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

# The bump source points are generated from the floorplan and kept with the configuration
[[rebuilt]]
committed = "signoff/cpd_top.sources.toml"
built = "build/cpd_top/bump_map/power_sources.toml"

# Clock-domain crossings of the top's ring node and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.rst_n_sync"]
reason = "the core reset asserts at once and is released through the top's two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta", "u_ring_reset.rst_n_sync"]
reason = "the ring reset asserts at once and is released through the top's two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_slice_*"]
reason = "each slice releases both resets through synchronizers of its own, which the slice's sign-off checks as reset crossings"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.ack", "u_core_reset.rst_n_sync", "u_ring_reset.rst_n_sync"]
reason = "handshake levels and each domain's reset level, each through a two-flop cpd_sync into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_addr", "u_ring_node.frame_op", "u_ring_node.frame_data"]
reason = "held from the rising req until ack returns; the core takes them when req_core, out of u_sync_req, starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.resp_data", "u_ring_node.resp_not_ready"]
reason = "held from ack until req falls; the ring side takes them when ack_ring, out of u_sync_ack, answers"

# The ECO's targets on the frozen check's figures: the top takes no change at all
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
