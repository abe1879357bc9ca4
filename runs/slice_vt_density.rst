Vt in synthesis and placement density
=====================================

Two settings of the slice flow were decided by pairs of runs on the same RTL and outline:
which threshold voltages synthesis may use, and the global placer's target density. All
runs went to detailed placement with the committed stages. Overflow is from a global
route of the placed database with the stock adjustment of 0.25 on M2 to M5.

SLVT in synthesis
-----------------

With all three Vt libraries open, ABC's choice of SLVT moved with the RTL's size and not
with timing: 19.1% of the cells at ``DESC_DEPTH = 24``, 32.7% at 18 and 16.7% at 19. The
specification allows 28% at most. We synthesized again with SLVT barred (``*_ASAP7_75t_SL``
in synthesis's ``DONT_USE_CELLS`` only), so that repair adds SLVT where a path needs it.

.. list-table::
   :header-rows: 1

   * - Figure
     - SLVT allowed (run C)
     - SLVT barred (run D)
   * - Cell area at synthesis (um2)
     - 3,414.6
     - 3,411.5
   * - WNS after global placement (ps)
     - -84.3
     - -318.5
   * - Cells swapped to a faster Vt by repair
     - 23
     - 272
   * - WNS placed (ps)
     - 9.8
     - 8.3
   * - SLVT share of the placed cells
     - 14.8%
     - 0.9%

The placed slack is the same within 1.5 ps, and the SLVT share drops to under 1%, which
leaves the clock tree and hold repair room under the 28% limit. We keep SLVT barred in
synthesis at both levels.

Placement density
-----------------

At the target density of 0.60 the placer packs the logic into a block over the weight
tables and down the read channel, and leaves the north end of the slice almost empty. A
density of 0.45 spreads it up to the ``dist_*`` pins:

.. list-table::
   :header-rows: 1

   * - Figure
     - Density 0.60
     - Density 0.45
   * - WNS placed (ps)
     - 8.3
     - 7.9
   * - Legalized wire length, HPWL (um)
     - 261,204
     - 277,275
   * - Global route overflow (gcells, total)
     - 3,117, 3,329
     - 5,322, 7,203

The spread placement has 6% more wire and twice the overflow, so we keep 0.60. Of the
3,117 overflowing gcells at 0.60, 1,817 lie on the weight tables' footprint, 731 on the
schedule slots' and 569 in the read channel between y = 60 and 110 um. The tables' 530
pins occupy every M4 track of their east face, and over the macros only M5 is left to
route on.

.. code-block:: text

   violation type: Horizontal congestion
       srcs: ... net:u_wt_1.rdata\[107\] net:u_wt_1.rdata\[109\] net:u_wt_1.rdata\[86\] ...
       comment: capacity:16 usage:17 overflow:1
       bbox = (41.6100, 68.9700) - (42.1800, 69.5400) on Layer -

Not done: detailed routing, which decides whether this overflow matters. A global route
takes 6 to 7 minutes here, so it is not part of the CI flow.
