Slice: SRAMs clocked ahead of the flops, and the weight tables' pin face
=======================================================================

After the ECO pass the slice's router left 1,123 violations, 1,092 of them in a strip about 10 um
wide in front of ``u_wt_0``'s 256 write data pins (x 32 to 42 um, y 28 to 62 um). Sign-off's 30
deck markers and its 82 LVS shorts lay in the same strip. That face carries 523 pins on 46.8 um of
M4, and each write data pin had a chain of hold buffers in front of it: the SRAM needs 50 ps of hold
at every corner, and it was clocked from a leaf beside the flops' leaves, at their latency. Spreading
the cells there had made it worse (1,929 violations against 1,665).

Cause and fix
-------------

The hold buffers came from the clock arrangement, not from the data path. ``flow/slice/cts.tcl`` now
hangs each SRAM's clock buffer on a branch higher up the register tree, above its nearest ungated
leaf, so that the SRAM is clocked about 60 ps ahead of the flops' mean at FF. The branch is found by
measurement: the script walks up from the leaf's input while the SRAM's clock arrives less than
55 ps early. All six SRAMs come out on a similar offset, so the schedule-to-weight-table address
path, which launches at one SRAM and ends at another, keeps its whole cycle. The flop-to-SRAM paths
(write data, addresses, enables) give the offset up from their setup slack, and the SRAM-to-flop
paths gain it.

.. list-table:: SRAM clock ahead of the flops' mean, trial ``exp_a`` (cts.tcl of this run)
   :header-rows: 1

   * - SRAM
     - SS (ps)
     - FF (ps)
   * - ``u_wt_0``, ``u_wt_1``
     - 112, 117
     - 64, 69
   * - ``u_sched_0`` to ``u_sched_3``
     - 49 to 57
     - 33 to 41

The trial (``exp_a``) started from the scan-stitched database of the ECO pass's slice, with
nothing else changed, and ran the clock tree, global route and seven detailed-route passes.

.. list-table:: Trial against the ECO pass's own stages
   :header-rows: 1

   * - Figure
     - ECO pass
     - Trial
   * - Hold buffers after the clock-tree stage
     - 1,213
     - 367
   * - Of them driving an SRAM pin
     - 223
     - 0
   * - Cells in the strip in front of ``u_wt_0`` (x 32 to 42, y 28 to 62 um)
     - 1,753 (640 hold buffers)
     - 1,137 (9 hold buffers)
   * - Global route overflow
     - 0
     - 0
   * - Router violations after passes 0 to 6
     - 15,109, 5,081, 5,145, 1,886, 1,790, 1,699, 1,665
     - 12,954, 3,404, 3,139, 299, 101, 41, 31
   * - Setup / hold after the clock-tree stage (flow's estimate)
     - +9.0 / +8.0 ps
     - +9.4 / +8.2 ps

The 31 violations left lay along the west stack's face: ``u_wt_1``'s read data nets, which run
south past ``u_wt_0`` to the output registers, at x 33.1 to 33.6 um, and two ring pins at the west
edge against the first M5 strap's via stacks. The M5 straps now start one pitch in from the west
edge (offset 5.484 um), which keeps every other strap where it was. A first choice of offset
(4.224 um) put a strap pair 2.0 um from the weight tables' face instead of 3.3 um, and its detailed
route stalled at 352 violations after nine passes; it was stopped and the slice rebuilt from the
floorplan.

The run of this pass
--------------------

The slice was then built again from its floorplan with everything of this pass: the early SRAM
clocks, the clock port buffers (`top_clock_balance.rst`_), the wire estimates fitted to the routed
extraction (`slice_rc_calibration.rst`_), the planned ``scan_en`` tree and the M5 straps at offset
5.484 um. Detailed route now runs up to 17 passes and stops when nothing is left.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO pass
     - This pass
   * - Hold endpoints / buffers inserted at the clock-tree stage
     - 614 / 1,213
     - 110 / 271
   * - Hold buffers in the final slice
     - 1,312
     - 297
   * - Placed instances, SRAMs included, taps excluded
     - 25,515
     - 24,652
   * - Router violations, route stage
     - 1,665 after 7 passes
     - 4 after 17 passes (14,089, 4,362, 4,169, 833, ... 11, 4)
   * - Router violations after the ECO stage's route from scratch
     - 1,123 after 7 passes
     - 1 after 17 passes, a short at ``u_wt_1``'s face (x 33.3, y 91.2 um)
   * - ECO stage
     - 15 far sinks moved
     - 15 far sinks moved, 41 cells added, 7 resized
   * - Flow's extracted timing after fill (SS setup / FF hold)
     - not recorded
     - -11.4 ps at ``u_sched_writer.rbg_en`` / +2.2 ps
   * - Mean clock insertion of the routed slice (clk, SS / FF)
     - 312.4 / 197.0 ps
     - 347.1 / 215.6 ps (374.0 / 246.5 ps in the clock-tree-stage view)

Sign-off of this slice, every check but the function checks (``--only`` without bench, coverage,
mutants, gate-level simulation, equivalence, power and IR), gave 15 passes. DRC passes on the 40 of
200 windows that the deck drew, with no marker where 30 stood in front of ``u_wt_0``, and the clocks'
slew passes (72.1 ps in the ECO pass). Open: setup -11.4 ps at SS (8 endpoints, from
``u_desc_buffer.selected_kind[1]`` to ``u_sched_writer.rbg_en``; -40.7 ps and 43 endpoints before),
the router's one short, which is also sign-off's one LVS short (82 before), and 4 pins over the
0.32 ns slew limit (16 before). Hold passes at both corners. Setup is
therefore not closed: the path is 1.2% of the period, within the 5% under which we planned to
retime it in the RTL, and that was not done in this pass.

.. image:: slice_sram_clock.png

The picture is the slice after its ECO stage, at 0.25 um a pixel, with the router's one marker in
orange at ``u_wt_1``'s face.

.. _top_clock_balance.rst: top_clock_balance.rst
.. _slice_rc_calibration.rst: slice_rc_calibration.rst
