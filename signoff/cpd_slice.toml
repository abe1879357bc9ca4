# Beam-weight slice: implementation settings. The specification's limits are in the included file.
include = "signoff/cpd_slice.limits.toml"
design = "designs/cpd_slice.json"

[files]
synth = "build/cpd_slice/1_synth.v"
odb = "build/cpd_slice/final.odb"
gds = "build/cpd_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpd_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpd_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched in the physical stages"

# Port environment of the plan, and the slice's own budgets. dist_* and sts_* meet the drop
# stage right above the slice; ring ports get half a ring period less the channel hop.
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["dist_*"]
input_ns = [0.0, 0.35]

[[timing.port]]
name = ["sts_*"]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["bf_req_*"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["bf_rsp_*"]
output_ns = [0.0, 0.435]

[[timing.port]]
name = ["ring_in_*"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["ring_out_*"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["slice_id*"]
input_ns = [0.0, 0.1]

# Power and IR from the sustained workload, over the weight burst, as at the top
[power]
workload = "test=workload"
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"

# Clock-domain crossings of the ring node and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.stable"]
reason = "the core reset asserts at once and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.meta", "u_ring_reset_sync.stable"]
reason = "the ring reset asserts at once and is released through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req", "u_ring_node.ack", "u_reset_sync.stable", "u_ring_reset_sync.stable"]
reason = "handshake levels and each domain's reset level, each through a two-flop cpd_sync into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.frame_addr", "u_ring_node.frame_op"]
reason = "held from the rising req until ack returns; the core takes them when req_core, out of u_sync_req, starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.resp_data", "u_ring_node.resp_not_ready"]
reason = "held from ack until req falls; the ring side takes them when ack_ring, out of u_sync_ack, answers"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "the top ties slice_id to a constant beside the pins"
