Slice: ECO margins and the last router marker
=============================================

The slice of the previous pass (run record "Slice: SRAMs clocked ahead of the flops, and the
weight tables' pin face") had three misses left in its sign-off: setup -11.4 ps at SS on 8
endpoints (``u_desc_buffer.selected_kind[1]`` to ``u_sched_writer.rbg_en``), 4 slew pins over
0.32 ns (worst 0.340 ns at ``output234/Y``) and one M4 short at ``u_wt_1``'s pin face, which was
both the routing and the LVS miss. This run changed only the ECO stage and ran it again on the
same routed database (``5_2_route.odb`` of that pass), then the final stage, the views and the
GDS.

Cause
-----

- **Setup.** The ECO's repair keeps the extracted parasitics of every net it leaves alone and
  estimates the nets it changes from their placement. It met its setup margin of 5 ps there
  (+5.1 ps), and sign-off then read -11.4 ps on the rerouted slice: the estimate of the changed
  nets was about 16 ps kinder than their routed wires. The path runs through ``BUFx2`` and
  ``BUFx3`` cells at fan-out 9 and 10 with 120 to 160 ps of slew, which the estimate read
  smaller.
- **Slew.** The same estimates: the 4 pins were within the limit on placement wires.
- **Short.** The ECO stage routes every signal net again (the incremental route had left
  11,546 violations). The router's 16 passes ended with one short at ``u_wt_1``'s west face,
  where the SRAM's M4 pins stand one track apart and the nets of the neighbouring pins pass.

Fix (``flow/slice/eco.tcl``, ``flow/common/eco.tcl``)
-----------------------------------------------------

- ``repair_timing -setup -setup_margin 25`` in place of 5, and ``repair_design -slew_margin 20
  -cap_margin 10``.
- After the full route, up to two rounds reroute the wires of every net whose global-route guides
  come within 1.5 um of a marker of the router's report, everything else kept
  (``marker_window_nets``).

This run first had a cleanup that rerouted only the nets named in each marker. That left the
short, then moved it: 1 marker after the full route, 2 after the first round (both between
``u_wt_1.rdata[97]`` and its neighbours at x 33.35 um), 3 after the second. A third round with
the window, run as a session of its own on the saved database with the commands that
``marker_window_nets`` and the cleanup loop now hold (1.5 um, 8 passes, 8 threads), rerouted 184
nets and left 0 violations after 4 passes. That database became ``5_3_eco.odb``; the committed
stage does the window rounds from the start, which this run did not do in one piece.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Setup SS (ps)
     - Hold FF (ps)
     - Router
   * - Route stage, extracted (ECO input)
     - -32.7
     - +0.1
     - 4
   * - ECO repair, estimated on the changed nets
     - +25.0
     - +8.1
     -
   * - ECO route, 16 passes
     -
     -
     - 1
   * - Marker nets only, two rounds
     -
     -
     - 2, then 3
   * - 184 nets around the markers, one round
     -
     -
     - 0
   * - Final stage, extracted (flow)
     - +6.6
     - +1.5
     - 0

The repair added 180 cells, resized 41 and swapped 61 in Vt, and moved 15 clock sinks to a nearer
leaf. The gap between the repair's estimate and the extracted result was 18.4 ps this time,
against 16.5 ps before, so the 25 ps of margin is about 7 ps more than it needs.

The routed slice's mean insertion delay moved with the new routes: clk 347.1 to 357.2 ps at SS
and 215.6 to 222.0 ps at FF, ring_clk 156.3 to 147.6 ps and 104.6 to 97.1 ps. The top of the same
session was balanced against the earlier figures at its clock-tree stage and against these at its
ECO stage (run record "Top: clock trees balanced by measurement").

Sign-off
--------

``signoff run signoff/cpd_slice.toml -j 4 --record --out build/signoff/cpd_slice``, every check,
on ``build/cpd_slice/final.odb`` and ``final.gds`` of this run (commit fddae66 of the flow, with
the slice rows taken out of signoff/pending). Last line::

    SIGNOFF PASS cpd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, SS (``func`` / ``shift``)
     - +6.6 ps / +187.3 ps
   * - Hold slack, FF (both modes)
     - +1.5 ps
   * - Clock slew at TT
     - 59.8 ps (60 allowed)
   * - Port skew
     - 27.5 ps
   * - Router violations, DRC violations
     - 0, 0
   * - Placed cells
     - 24,785
   * - Utilization
     - 52.4%
   * - IR drop
     - 0.39%
   * - Power
     - 44.0 mW

A first run of every check on the same database (``build/signoff/cpd_slice_pass4``) failed only
on the four pending rows that no longer had a miss under them, and on the record, whose figures
``--record`` then wrote to runs/signoff.csv. Hold at FF has 1.5 ps, less than the 4 to 6 ps by
which hold inside a block has read worse in flat timing; flat timing of this pass shows what it
reads there.

.. image:: slice_eco_margins.png

The slice after the ECO stage, one pixel per 0.25 um: cells blue, SRAMs grey, pins red.
