Top: clock trees balanced by measurement
========================================

The top of the previous pass (run record "Top: the west pin field") had its registers balanced
against the slices to within 11 ps on the mean, but the tree itself was not balanced: the top's
port registers spread over 105 to 151 ps at SS, and the slices' clock pins 70 ps apart
(``u_slice_0``, 1, 6 and 7 at 212 ps, ``u_slice_2`` to 5 at 139 ps, early to late at SS).
Sign-off's port skew missed by 110 ps against 47, and flat timing could not meet the closure's
15 ps between the top's registers and every slice instance's.

Cause
-----

- The builder counts each slice's clock pin as a sink with the insertion delay of the views that
  the top is placed with, and reaches the eight pins over unequal wires. The slices at the ends
  came 20 to 26 ps after the middle ones at SS and 24 ps at FF after balancing by buffers, a lag of
  wire: delay buffers slow down 1.65 to 2 times from FF to SS and wire barely, so no count of
  buffers fills a lag of wire at both corners.
- The builder repairs long clock wires after it balances, and its register tree ends in branches
  of very different length along the 679 um strip.
- ``ring_clk`` enters at the west edge. With the register tree fed there and the slices' tree
  through a trunk of 380 um, the two branches differ in wire, and the best count of delay
  buffers left the top 17 ps after the slices at SS and 13 ps before them at FF.

Fix (``flow/top/cts.tcl``, ``flow/top/clock_balance.tcl``, ``flow/top/eco.tcl``)
--------------------------------------------------------------------------------

1. The slices' clock pins leave the builder's trees. A binary tree along the strip drives them:
   a root midway between the outer pins, each node midway between its halves, a repeater every
   90 um at most and one ``BUFx12f_ASAP7_75t_SL`` beside each pin. The slices sit on one pitch,
   so every pin gets the same wire and buffers. The builder's register tree branches off at the
   root of that tree, at the end of the trunk from the port.
2. Every branch point's early children get delay buffers at their input, ``BUFx2_ASAP7_75t_R``
   and ``BUFx2_ASAP7_75t_SL`` mixed so that the delay meets the lag at SS and at FF, and never
   more than 3 ps over it at either corner. A slice counts at its pin's arrival plus the routed
   slice's mean insertion from its views. A leaf buffer counts at the mean of its registers, any
   other node at its latest child. Last, the two trees are aligned on the means of their sinks.
   Delay is only added.
3. The top's ECO stage does the same again on the extracted wires, before its setup repair.
4. The flow no longer times ``scan_en`` into ``ring_clk`` registers under the crossings' bound,
   which ignores clock latency: with a tree of 600 ps it read -313 ps at the clock-tree stage and
   would have taken the resizer's effort (``free_scan_enable``).

Clock-tree stage
----------------

Placement wires, the slice's insertion of the previous pass (clk 347.1 ps at SS and 215.6 ps at
FF, ring_clk 156.3 and 104.6 ps). Mean clock arrival in ps; the slices' figures are the lowest
and highest of the eight.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Builder's tree, before balancing: top / slices
     - After: top / slices
     - After: all sinks, earliest to latest
   * - ``clk`` SS
     - 254.4 / 579.6 to 581.1
     - 594.2 / 587.6 to 589.1
     - 577.9 to 617.8
   * - ``clk`` FF
     - 166.8 / 364.4 to 365.8
     - 370.5 / 369.6 to 371.1
     - 356.2 to 394.8
   * - ``ring_clk`` SS
     - 439.3 / 520.5 to 522.1
     - 520.3 / 519.5 to 521.1
     - 510.8 to 530.2
   * - ``ring_clk`` FF
     - 306.2 / 351.6 to 353.0
     - 350.2 / 350.9 to 352.3
     - 339.0 to 358.4

The ``clk`` balancing added 148 delay buffers (91, 7, 10, 1 and 1 below the port, then 18, 1 and
1 between the two trees), the slices' trees 17 and 24 buffers. 159 branches of the register tree
kept lags of more than 3 ps for which no count of the two buffers came within 3 ps at both
corners without overshooting; they leave the register tree's sinks within -16 / +24 ps of its
mean at SS. Before the ``ring_clk`` trunk was joined to the register tree's
feed, the same measurement read 553.7 / 536.0 to 537.3 at SS and 348.2 / 360.0 to 361.4 at FF.
The stage's repair then left setup +5.8 ps at SS and hold +0.6 ps at FF on placement wires.

Global route
------------

The global route's parasitics moved the slices apart again: their registers came 630.4 to 709.1
ps at SS and 404.0 to 476.5 ps at FF, against the top's 631.2 and 392.8, because the router took
the tree's spans on different layers. That is why the ECO stage balances again on the extracted
wires.

ECO stage, on the extracted wires
---------------------------------

Detailed route left 0 violations after 6 passes. On its extraction, with the routed slice's new
insertion (run record "Slice: ECO margins and the last router marker"), the slices' clock pins
were 52 ps apart at SS and 49 ps at FF:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Routed: top / slices (mean arrival, ps)
     - After the ECO's balance: top / slices
   * - ``clk`` SS
     - 612.0 / 614.5 to 666.5
     - 654.6 / 651.1 to 668.0
   * - ``clk`` FF
     - 384.3 / 394.2 to 443.0
     - 407.8 / 414.9 to 427.7
   * - ``ring_clk`` SS
     - 537.1 / 530.4 to 592.5
     - 560.9 / 549.5 to 587.4
   * - ``ring_clk`` FF
     - 370.7 / 366.3 to 423.9
     - 386.9 / 379.4 to 425.5

Two attempts ran. The first balanced every branch again, the register tree's too: it added 95, 142,
110, 116, 96 and 99 buffers in six rounds, the lags did not shrink (194, then 217, 225, 212, 204
and 212 branches), and every arrival rose by about 245 ps (clk 827.5 to 925.9 ps at SS). Its unit
delays, measured as the change of a branch's lag, read 18.0 / 10.0 ps and 10.0 / 4.4 ps against
27.0 / 13.8 and 14.2 / 8.4 at the clock-tree stage, so each round overshot. That run was stopped
before its route. The second measures a probe buffer's delay as the change of the arrival at the
pin that it now drives, and balances the slices' tree only; its test of which branches belong to
that tree also let through the repeaters that feed the register tree (fixed afterwards in
``clock_balance.tcl``), and 6 buffers went there. It added 12 buffers in all, and setup repair 3
more.

What is left is a lag of wire. The slices' spans are equal in length but the router put them on
different layers, and such a lag barely changes from SS to FF, while every buffer slows down 1.65
to 2 times: ``ring_clk``'s slices lag 38 ps at SS and 46 ps at FF behind the latest, and no count
of buffers comes within 3 ps at both. Class 1 of the closure is therefore not closed by this run.
The cause is in the routing of the slices' tree: its spans need the same layers (a rule for
those nets, or routes laid by the clock-tree stage), or shorter spans with less wire in them.

ECO result
----------

The ECO stage then repaired setup, slew and hold on the extracted wires (231 cells added, 51 resized,
25 swapped in Vt, 155 of them hold buffers) and routed the 271 changed nets again: 1,911 violations
after the first pass and 0 after the last. Its extraction reads setup -30.7 ps at SS on one
endpoint, hold +1.0 ps at FF, output hold +57.8 ps at FF and one slew pin. The setup miss and the
slew pin are the same net, from ``wire13496`` to ``wire13495`` on the way from the input
``bf_sym_time[13]`` to ``u_window.strobe_time[13]``: 39 fF and 455 ps of slew, which the repair's
placement estimate of that net did not see.

Flat timing
-----------

``make own-flat-timing`` on both levels' sign-off netlists and parasitics of this pass, stitched at
the slice pins (no driver partly annotated):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS / TNS (ps)
     - Hold WNS / TNS (ps)
   * - ``func`` SS
     - -79.6 / -360.2
     - +20.0 / 0
   * - ``func`` FF
     - passes
     - -13.5 / -142.8
   * - ``shift`` SS
     - -79.6 / -290.2
     - passes
   * - ``shift`` FF
     - passes
     - -13.5 / -142.8

Against -133.1 ps of setup and -31.3 ps of hold in the previous pass. The setup misses are
``ring_rst_n`` into the reset synchronizers of ``u_slice_7`` and ``u_slice_6`` (-79.6 and
-65.5 ps): the top drives the eight slices' ``ring_rst_n`` pins from one ``BUFx24`` over 104 fF,
and the pins see 1 ns of slew. The slice's views give those pins no slew limit, so neither repair
nor the top's timing sees it, and only flat timing counts the slow edge into the slice. The hold
misses are the drop stage above ``u_slice_2`` into its input registers (-13.5 ps at
``desc_rbg_mask[15]``), where the top's own timing reads +1.0 ps: the slices' registers come up to
34 ps later than the top's at FF.

The targets script on the same flat arrivals:

- ``port_clock_skew`` passes: every port register of either level within 46 ps of its clock's mean
  at SS and 47 ps at FF (the bar is 47 ps).
- ``level_clock_balance`` misses: clk 25.7 ps at SS (top 696.4 ps, slices 698.0 to 722.1) and
  32.2 ps at FF (top 427.6, slices 443.3 to 459.8); ring_clk 27.9 and 33.7 ps.

Sign-off of the top
-------------------

``final.odb`` and ``final.gds`` of this pass, in two partial runs of ``signoff run
signoff/cpd_top.toml``: every check but drc and routing (``-j 10``, ``build/signoff/cpd_top``),
and drc with routing (``-j 5``, ``build/signoff/cpd_top_phys``). A first run of the first set was
killed by the kernel's out-of-memory killer while flat timing's four sessions ran beside it; it had
passed design, size, structure, equiv, bench and gatesim before. Its second run left out bench,
gatesim, coverage, mutants and rtl, to finish within the pass.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, rebuilt, crossings, grid, placement, macros, parasitics, corners
     - pass
   * - design, size, structure, equiv, bench, gatesim (first run)
     - pass
   * - slack
     - hold and output hold pass in both modes at every corner; setup ``func`` SS -31.1 ps on 1 of
       11,696 endpoints (``bf_sym_time[13]`` to ``u_window.strobe_time[13]``); ``shift`` passes
   * - electrical
     - 1 slew pin, ``wire13495/A`` at 0.455 ns, in every mode and corner
   * - lvs
     - no short (9 in the previous pass); fails only on the pending row, since removed
   * - routing
     - passes on its own (25 markers in the previous pass); fails only on the pending row, since removed
   * - clocks
     - port skew passes at every corner (110 ps in the previous pass); clock slew at TT misses:
       118.75 ps at ``u_passthru.out_data[125]``, 19 of 4,939 clock pins over 60 ps (7 before)
   * - power, sdc, constrained, exceptions
     - pass
   * - ir, levels, goals, faults, record, drc
     - not finished when the pass was recorded

The ``lvs``, ``routing``, port skew and hold rows left signoff/pending on these results.

.. image:: top_clock_tree.png

The top after its ECO stage, one pixel per 0.5 um: cells blue, slices grey, pins red.
