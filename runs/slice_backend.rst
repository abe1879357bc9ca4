Slice back end: scan chains, clock tree, routing
================================================

This run takes the placed slice (``DESC_DEPTH`` 19, outline 76.032 x 241.92 um) on
through the new back-end stages: scan stitching, the clock tree with setup and hold
repair, global routing with its repair, and detailed routing. Setup is judged at SS and
hold at SS and FF, with both corners loaded in one session from the clock tree on. Wires
are estimated from placement up to the clock tree and from the global route after it.
Each stage ran at 4 threads, and the scratch probes at 4 or fewer.

Detailed routing did not converge in the time we had, so there is no routed database, no
final layout, no GDS, no views from the routed slice and no sign-off run yet. The stages
for them are written but have not run. Only the GDS streamer was tried, once, on a DEF of
the globally routed database.

.. image:: slice_backend.png
   :width: 160

The picture shows the global-route overflow of the first probe (stock reserve of 0.25 on
every layer) over the slice, with the macros in grey and the overflowing gcells in red. It
was drawn from that probe's congestion report by ``flow/slice/congestion_image.py``.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold at SS / FF (ps)
     - Overflow
     - Area (um2)
     - Instances
     - SLVT
   * - Placed, the committed flow (ideal clocks)
     - +8.8 / 0
     - not run
     - not run
     - 9,471 (52%)
     - 29,085
     - 2.1%
   * - Scan chains stitched (ideal clocks)
     - -58.8 / -944.8
     - not run
     - not run
     - not reported
     - 25,171
     - 2.4%
   * - Clock tree, before repair
     - -213.3 / -25,849
     - -37.4 / -43.3
     - not run
     - not reported
     - not reported
     - not reported
   * - Clock tree, repaired
     - -168.7 / -337.5
     - +24.4 / +8.8
     - not run
     - 9,525 (52%)
     - 27,272
     - 3.3%
   * - Global route, repaired
     - -162.4 / -520.1
     - +16.4 / -3.3
     - 0
     - 9,538 (52%)
     - 27,362
     - 3.7%
   * - Detailed route, stopped in the fifth pass
     - not reached
     - not reached
     - 26,414 violations
     - not reached
     - not reached
     - not reached

Area is that of the standard cells, taps and SRAMs, with the utilization of the core in
brackets. The ties of the scan stage account for the drop in instances after stitching.
At FF, setup slack after the global route is +66.7 ps. The worst setup path of every
stage after the clock tree is the reset input (see below). Without it, the worst setup
slack after the global route is -14.6 ps, at the unpacked weight word of the BFP
decompressor (``u_bfp_unpack.word[14]``).

Scan chains
-----------

The scan stage had held every SI pin low with its own tie cell. We take out all 3,914
ties and stitch four chains by location: chains 0 to 2 take the 3,842 flops on ``clk``
and chain 3 the 72 flops on ``ring_clk``. Each clock domain is found by tracing the
clock pin back through clock gates to its port. The ``clk`` flops are cut into three
stripes of equal count by x. Each chain runs down the west half of its stripe and back
up the east half, so it starts and ends near the north edge where ``scan_in`` and
``scan_out`` sit. ``scan_in`` gets a port buffer at its pin, and the ``scan_out`` port
buffer, which the tie held low, now takes the last flop's QN.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop
     - Last flop
   * - 0
     - ``clk``
     - 1,281
     - ``desc_num_symbol[3]``
     - ``u_desc_buffer.g_entry[3].u_entry.fields[46]``
   * - 1
     - ``clk``
     - 1,281
     - ``desc_start_prb[7]``
     - ``u_bfp_unpack.g_byte[13].value[1]``
   * - 2
     - ``clk``
     - 1,280
     - ``desc_rbg_mask[5]``
     - ``u_bfp_unpack.g_byte[0].value[7]``
   * - 3
     - ``ring_clk``
     - 72
     - ``u_ring_node.u_sync_ack.meta``
     - ``u_ring_node.req``

SDFH has only QN, so every flop inverts the shifted data, and the buffers on the chains
do not. A bit leaves chains 0 and 1 (1,281 flops each) inverted and chains 2 and 3
(1,280 and 72 flops) as it entered, and the flop at position k holds the bit that
entered k + 1 shifts earlier, inverted k + 1 times. The chain order is written to
``build/cpd_slice/scan_chains.txt``, one line per flop with the chain, the position from
``scan_in`` (0 first) and the instance name as in the netlist.

No chain ends on a synchronizer. In chain 3 the U order ended on the first stage of the
core-reset synchronizer, so the stage moved the last ordinary flop (``u_ring_node.req``)
to the end. The stage stops on a flop whose clock traces to neither port, which we
checked once by disconnecting the clock pin of ``u_ring_node.req`` in a copy of the
placed database.

The first ordering followed location only, and hopped between flops behind different
clock gates at almost every step. Hold repair then added 2,787 buffers, 1,946 of them on
the SI pins or on chains of hold buffers in front of them. Keeping the flops behind each
clock gate together in the U order brought the count to 1,457.

Clock tree
----------

The tree is built with LVT buffers (``BUFx12`` at the root, ``BUFx8`` and ``BUFx12``
below), clusters of up to 24 sinks within 40 um, and no non-default rule. Clock wires
are estimated as M5 (19 ohm/um rather than the platform's average of 51) and routed on
M4 and M5. The first build with RVT buffers and clusters of 10 sat at 466 ps of
insertion at SS, against about 345 ps with these settings.

The six SRAM clock pins are taken off the clock net before the tree is built, because
the builder would put them on a tree of their own, and are hung on the register tree
after it. Each SRAM gets its own ``BUFx8`` leaf beside its clock pin, driven from the
net that feeds the nearest leaf of ungated flops. The 53 clock gates (19 descriptor
entries, the read port's output gate and the decompressor's 33) sit on the builder's
macro tree, which it balances against the register tree with delay buffers.

.. list-table::
   :header-rows: 1

   * - Figure, after the global route
     - SS
     - FF
   * - ``clk`` latency, least to most (ps)
     - 349 to 469
     - 194 to 271
   * - ``clk`` skew, rising edge (ps)
     - 120
     - 77
   * - ``ring_clk`` latency (ps)
     - 173 to 199
     - 92 to 106

The latest ``clk`` sink is the schedule slot ``u_sched_0``, whose nearest ungated leaf
is 43 um away, so its clock comes up to 120 ps after the flops'. Each clock gate's clock
pin sees the clock about 200 ps before its flops do (188 ps at SS for the read port's
output gate, against up to 430 ps at the flops). This is what every gated branch costs,
and it leaves the gate's enable path a period less that amount. Repair closed these
paths.

Repair adds 1,457 hold buffers at the clock tree stage and 8 more after the global
route. The SRAM inputs need hold at FF (-43 ps on ``u_wt_0`` data before repair), and so
do the scan hops between flops on different leaves.

Global route and congestion
---------------------------

The overflow of an earlier placement, 3,329 with the stock reserve, lay at the weight
tables' pin faces and in the read channel. After the clock tree, the hold buffers and the
scan nets it is 10,511. It sits between y = 48 and 112 um, where the 22 um channel
between the weight tables and the schedule slots carries every net between the north
logic and the south strip, beside the tables' 530 pins a face. Over the SRAMs only M5 is
left for signals. Timing-driven global routing took over a quarter of an hour with two
corners loaded, so it is off, and the repair on the routed estimate stands in for it.

.. list-table::
   :header-rows: 1

   * - Track reserve (layer adjustment)
     - Overflow, total
     - M2
     - M3
     - M4
     - M5
   * - 0.25 on M2 to M5 (stock)
     - 10,511
     - 1,898
     - 6,942
     - 486
     - 1,185
   * - 0.10 on M2 to M5
     - 554
     - 74
     - 244
     - 51
     - 185
   * - 0.20 on M2, 0 on M3 to M5 (committed)
     - 0
     - 0
     - 0
     - 0
     - 0

These probes ran on the clock tree of the first chain order. The committed stage, on the
final chain order, also finished with no overflow, since it stops on any. We keep a
fifth of M2 for the cells' pin access and no reserve on M3 to M5, whose tracks in the
channel carry long straight runs. The price is paid in detailed routing.

Detailed route
--------------

Detailed routing of the committed global route did not converge. Each pass took 10 to
17 minutes at 4 threads, and the violation count barely moved:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
   * - Violations
     - 36,194
     - 29,870
     - 31,102
     - 26,414

We stopped it early in the fifth pass, after an hour, so there is no routed database.
The DRC report is written only at the end and was not written, so the violation types
are unknown.

Floorplan changes we would make
-------------------------------

The congestion comes from the floorplan, and the track reserve only moves it from the
global to the detailed router. On the routed estimate 1,031 nets cross y = 80 um, and
apart from M5 over the SRAMs they all pass the 22 um channel, which also holds the
logic that is placed there. The north 35 um of the slice is nearly empty. We would
make these changes, in this order:

- Move two schedule slots to the north-east corner, above the logic, so that the
  channel beside the weight tables widens from 22 to about 39 um where the tables' pins
  face it.
- Give global placement a partial blockage of about 50% over the channel beside the
  weight tables, so that the tracks there stay free for the nets that pass through.
- Keep the weight tables' pin faces clear of cells for one more halo (2.16 um), placed
  so that the row end caps stay outside it, since a blockage over them stopped the
  earlier attempt at this in legalization.

Views for the top
-----------------

The timing-model script now reads the parasitics before the constraints when the tree
is built, because the port budgets count from the registers' mean clock arrival, and
again after them, so that the port loads are annotated. We checked it once on the
globally routed database at FF, with wires estimated from placement: the model's clock
tree paths came out at 192 to 271 ps. The views from the routed slice were not written.

What failed or was not checked
------------------------------

- Detailed routing, fill, the final database, DEF, netlist, SPEF and GDS, the views from
  the routed slice and the sign-off run were not reached.
- The reset input misses its bound by 162 ps at every stage after the clock tree. The
  constraints bound ``rst_n`` to the reset synchronizer at 350 ps with
  ``-ignore_clock_latency``, but the port's input delay counts from the registers' mean
  clock arrival, which that option does not remove. The arrival therefore carries the
  insertion delay of about 380 ps, and the bound can be met only with a tree of under
  150 ps. Sign-off reads the same constraints, so it will report this too. The same
  holds for the ``clk`` to ``ring_clk`` bound of 941 ps from ports such as ``slice_id``,
  which repair met with 3 ps to spare.
- The floorplan check's scan walk reports chains 1 to 3 as stopping after their full
  length. The chains are complete. At the last flop the walk follows whichever buffer it
  meets last on the QN net, and there the flop also drives functional buffers besides
  the ``scan_out`` port buffer. Chain 0 passes.
- Registers on port paths are clocked between 349 and 430 ps at SS. We did not balance
  them toward the mean, and sign-off's port skew limit may fail.
- ``scan_en`` is left free in the flow, as before, so repair also timed it against a
  function-mode period. Its paths to SE pins went to -199 ps on the routed estimate
  before repair. They are not timed by sign-off in either mode.
- The SRAM views are read for both corners. OpenSTA warns that each library already
  exists when the second corner reads it, and also warns that the FF SIMPLE library's
  XOR2 arcs differ from the SS library's.
