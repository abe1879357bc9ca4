# Release 1.3 of the beam-weight slice: the ENTRIES_PEAK register added by ECO on release 1.2's final slice.
# The specification's limits are the slice's own. RTL, model and bench are the patched copy (eco/entries_peak).
include = "signoff/cpd_slice.limits.toml"
design = "build/eco/src/designs/cpd_slice.json"

[files]
synth = "build/eco/cpd_slice/1_synth.v"
odb = "build/eco/cpd_slice/final.odb"
gds = "build/eco/cpd_slice/final.gds"

# Every existing cell keeps its place and the clock tree its cells. The except list holds the gates of the
# read data's old cones, which the patch leaves without a load and removes (7_1_eco_apply's log), and the
# six new flops on the register block's clock leaf.
[frozen]
start = "build/cpd_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_28474_", "_28475_", "_28476_", "_28477_", "_28478_", "_28479_", "_28480_", "_28481_", "_28482_",
    "_28483_", "_28484_", "_28491_", "_28492_", "_28493_", "_28494_", "_28495_", "_28496_", "_28498_",
    "_28499_", "_28500_", "_28501_", "_28503_", "_28504_", "_28506_", "_28507_", "_28508_", "_28509_",
    "_28511_", "_28512_", "_28513_", "_28514_", "_28515_", "_28516_", "_28517_", "_28518_",
    "u_slice_regs.entries_peak*",
]
reason = "an ECO on release 1.2's routed slice: the removed cells are the dead gates of the replaced cones, and the new flops are the only new clock sinks"

# The ECO's targets on the frozen check's figures, derived in the run record of release 1.3
[[goal]]
figure = "cells_added"
max = 152

[[goal]]
figure = "cells_removed"
max = 35

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 320

[[mode]]
name = "func"
sdc = ["constraints/cpd_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpd_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/eco/src/sim/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/sim/fakeram_256x64.v"]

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
