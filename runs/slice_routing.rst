Slice routing: new macro arrangement and a lower placement density
===================================================================

The slice's first back end (`slice_backend.rst`_) did not finish detailed routing, because
about 1,000 nets crossed the 22 um read channel between the weight tables and the
schedule slots. This run moves the schedule slots, lowers the placement density and takes
the slice through detailed routing, fill, the final database and the GDS. The stages are
the committed ones. Timing is at SS and FF together in one session up to the global route,
with 5% OCV, 28 ps of setup and 8 ps of hold uncertainty.

.. image:: slice_routing_place.png
   :width: 160

The picture shows the placed slice at density 0.40: the weight tables at the south-west,
the schedule slots in two stacks above them, pins (black) facing the middle, and the
cells in blue.

Macro arrangement
-----------------

All four schedule slots had been stacked at the east edge beside the tables. They now
stand above the tables, slots 0 and 1 mirrored at the west edge and 2 and 3 in R0 at the
east edge. The tables' 523 M4 pins a face then look onto the whole east half of the
slice, 42.8 um wide, and the two schedule stacks are 42.6 um apart. The floorplan check
(`scripts/check_floorplan.tcl`) holds the new arrangement and asks for a channel of at
least 38 um.

With a reserve of a fifth of M2 and a tenth of M3 to M5, the global route needed ten
rounds of overflow repair and ended with no overflow. The same reserve had left 554 with
the old arrangement.

Placement density
-----------------

The first detailed route on the new arrangement started from a placement at density
0.60. The placer packed the logic between the schedule stacks and beside the tables and
left the north strip nearly empty, and the router's count fell slowly. At 0.40 the cells
spread over the free rows, and the first two passes left a third of the violations:

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.60
     - Density 0.40
   * - Setup WNS at SS after the global route and its repair (ps)
     - -55.3
     - -17.2
   * - Hold WNS at FF after the global route and its repair (ps)
     - -23.5
     - -17.7
   * - Global route usage, M2 to M5
     - 32.1%
     - 36.7%
   * - Router violations after pass 0
     - 23,186
     - 15,109
   * - After pass 1
     - 13,728
     - 5,081
   * - After pass 5
     - 6,103
     - 1,699

We stopped the run at 0.60 in its seventh pass. The run at 0.40 continued in the committed
stage, which runs at 8 threads and stops after 24 passes.

Detailed route
--------------

The committed stage stops after pass 6 (seven passes). A longer run on the same global
route showed where the count stalls:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 3
     - 6
     - 9
     - 11
     - 13
     - 14
   * - Violations
     - 15,109
     - 5,081
     - 1,886
     - 1,665
     - 1,066
     - 784
     - 530
     - 530

Passes 0 to 2 took about 10 minutes each at 8 threads and passes 3 to 8 about 4. From
pass 11 on, each took 8 to 14 minutes, almost all of it in one worker, so we stopped that
run in pass 15 and cut the stage to seven passes for this first full pass.

.. image:: slice_routing.png
   :width: 160

The picture shows the routed slice with the router's 1,665 markers in orange. 1,583 of
them lie in one patch in front of ``u_wt_0``'s pin face, between x = 32 and 40 um and
y = 30 and 60 um, and the rest of the slice has almost none:

.. code-block:: text

   Viol/Layer   M2  V2   M3  V3   M4  V4   M5    (pass 14 of the longer run)
   Short        64   3   27   1   47   1    2
   eolKeepOut   87   0   51   0   90   0   15

The placed picture shows a dense column of cells along the tables' pin faces. We take
them for the hold buffers of the tables' inputs, which need about 50 ps of hold at FF,
but we have not yet taken the patch apart net by net. If that holds, the next pass
should spread those buffers away from the pin face of ``u_wt_0``, for example with a
partial blockage in front of it.

Sign-off
--------

``signoff run signoff/cpd_slice.toml -j 8 --record`` on the routed slice, in both modes
at SS, TT and FF, gave SIGNOFF FAIL with 18 checks passed. Each miss is now a row in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -49.7 ps at SS in ``func`` (87 endpoints, from ``u_slot_state.far_symbol``
       to the descriptor entries' ``pending`` bits); hold -13.3 ps at FF in both modes
       (22 scan hops); setup in ``shift`` +149 ps at SS
   * - clocks
     - one of 519 port registers, ``u_read_port.rsp_weight[105]``, 72 ps from the mean
       arrival against 47 ps, and its clock pin's slew 207 ps at TT against 60
   * - electrical
     - 39 pins over the 0.32 ns slew limit at SS, worst 0.377 ns
   * - routing, drc, lvs
     - 1,663 router violations, 83 deck markers and 83 shorts in the GDS (VDD to VSS
       among them), all at the patch in front of ``u_wt_0``
   * - crossings
     - 100 crossings had no ``[[crossing]]`` entry. The entries now listed pass on their
       own (``--only crossings``, 8 of 8 items)
   * - coverage, mutants
     - 83.6% of branches and 20 of 30 and 11 of 20 mutants, because the slice's
       design listed only the workload run. It now lists all ten runs of the top's bench,
       and a run of ``--only lock,design,bench,coverage,mutants`` with them covered every
       line and branch of the slice's modules
   * - ir
     - passed: 0.39% on VDD and 0.37% on VSS against 0.5%, at 43.9 mW of workload power
   * - placement, grid, macros, power, equiv, rtl, gatesim, structure, sdc,
       constrained, exceptions, corners, parasitics
     - passed

Not run or not checked
----------------------

- The patch in front of ``u_wt_0`` was located from the router's markers, but no net in
  it was traced.
- The longer detailed route to its end, and setup repair on the routed database.
