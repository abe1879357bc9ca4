Top routing: first full pass of cpd_top
=======================================

This run takes the top through the committed stages, from the floorplan to the final
database and the stream, against the views of the slice's clock tree database
(``build/cpd_slice/views_cts``). The top starts from these so that it can run while the
slice routes. The abstract of the routed slice is the same file, line for line, and its
timing views (``build/cpd_slice/views``, written with the routed SPEF, one corner a
session) are the ones that sign-off and flat timing read. Timing in the flow is at SS and
FF together, with 5% OCV, 28 ps of setup and 8 ps of hold uncertainty, and ``scan_en``
left free, so the flow's figures include shift paths that sign-off holds by case analysis.

Margins beside the slices
-------------------------

The first global route of this pass failed with 19 overflows, all in the 5.2 um west
margin just below the top strip:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:30 usage:32 overflow:2
       bbox = (3.4200, 249.6600) - (3.9900, 250.2300) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion.

The placer had put 315 cells in the margin's rows, almost all of them port buffers of the
west pins (``input120`` and so on), because the ingress fence keeps them out of the strip
next to their pins. Hard placement blockages over the margins and channels made global
placement diverge in the broadcast fence (``GPL-0304``). Cutting every row of the slices'
height across the whole margin and channel width made ``check_placement`` stop with an
index error, since the detailed placer wants a row at every height. The committed
floorplan removes the rows of the two margins only, after ``cut_rows`` and before
``tapcell``. The buffers then sit east of the ingress fence, and global routing finished
with no overflow.

Clock trees
-----------

The builder added 39 delay buffers (18 and 21 in its two balancing steps) to meet the slices, whose clock pins
the builder clocks early by the insertion that the view gives. After repair the arrivals
at SS are:

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - Ingress registers (``fh_*``)
     - 606.4 to 694.7
     - 406.8 to 464.7
   * - First pass-through stage (``pt_in_*``)
     - 579.6 to 683.4
     - 382.6 to 453.4
   * - Second pass-through stage (``pt_out_*``)
     - 571.9 to 743.3
     - 377.3 to 494.1
   * - Slice clock pins, slices 2 and 5
     - 156.3 to 180.7
     - 94.7 to 109.2
   * - Slice clock pins, slices 0 and 7
     - 306.4 to 351.6
     - 232.1 to 265.9
   * - Drop stages above the slices
     - 575.2 to 695.4
     - 379.1 to 464.4

Hold repair added 781 buffers at the tree stage.

Routing
-------

Global route finished with no overflow. Detailed routing ran its 24 passes at 8 threads
and left 21 violations:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 3
     - 6
     - 10
     - 15
     - 18
     - 23
   * - Violations
     - 11,517
     - 2,118
     - 904
     - 454
     - 187
     - 120
     - 100
     - 21

.. image:: top_routing.png
   :width: 100%

The picture shows the routed top with the router's markers in orange: the slices in grey,
the top strip along the north edge and the port strip along the south edge. The fill stage
placed 1,589,594 filler cells. The stream merges the slice's GDS into each of the eight
instances, with the kit's SRAMs as empty cells.

Flow figures after extraction, both corners in one session, with ``scan_en`` held low as
in function mode:

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - SS
     - FF
   * - Setup WNS / TNS
     - -52.6 / -158.4
     - +129.4 / 0
   * - Hold WNS / TNS
     - +22.4 / 0
     - -10.5 / -56.3

The top's placed instances are 27,314 besides the eight slices, taps and fill excluded.

Sign-off
--------

There was no time for a whole sign-off run of the top in this pass. We ran it in three
parts, each with its own output folder, on the final database and GDS above and the views
of the routed slice:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
     - Result
   * - ``--only power,ir``
     - power, ir
     - passed: 386.9 mW on ``test=workload`` at TT (each slice with its own 43.9 mW);
       static drop from the bumps' 1,260 VDD and 1,170 VSS points 0.95% on VDD and 1.09% on
       VSS, against 1.9%
   * - ``--only lock,design,size,structure,equiv,crossings,placement,macros,grid,``
       ``corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``
     - as listed
     - lock, design, size, structure, equiv, placement, grid, macros, parasitics and
       corners passed. Slack failed: setup -52.4 ps at SS (12 endpoints, from ``fh_tdata``
       into the ingress registers), hold -10.5 ps at FF (16 scan hops) and output hold
       -11.8 ps at FF (152 ``bf_rsp_*`` paths straight from the slices to the ports).
       Electrical failed on 132 slew misses at SS. Crossings failed on five unlisted
       crossings and on the raw resets that go on to the slices' pins; with the entries
       now in ``signoff/cpd_top.toml`` the check passes on its own (``--only crossings``,
       8 of 8 items). Clocks, sdc, constrained and exceptions had not finished when the
       pass ended
   * - ``--only drc,lvs,routing``
     - drc, lvs, routing
     - LVS failed on 9 shorts, VDD to VSS and ``pt_in_data`` pins among them, not yet
       located one by one; DRC and routing had not finished when the pass ended

The checks not run on the top in this pass are bench, coverage and mutants (CI runs them
on every landing), gatesim, rtl, levels, goals and record.
