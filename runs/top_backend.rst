Top back end: scan chains, clock trees and routing
==================================================

This run took the placed top (``build/cpd_top/3_3_place_dp.odb`` of the committed flow)
through the new stages: scan stitching, clock trees with repair at SS and FF, global
route, detailed route, fill and the stream. Timing is at SS and FF together in one session,
with 5% OCV, 28 ps of setup and 8 ps of hold uncertainty. Up to the global route, wires are
estimated from placement and clock wires on M5. Every stage ran at 4 threads.

The slice views came from the slice's clock tree database (``build/cpd_slice/4_2_cts.odb``
of the slice's own back end, written with the view stage of the committed flow and
``CLOCK_TREE_BUILT = 1``, beside the placed slice's abstract), because the placed views make the top's clock tree meaningless
(see below). They lie in a scratch folder, so the stages after placement were run by hand
with ``SLICE_VIEWS`` pointing there and not by ``make``. The top's placement is the
committed one, made with the placed views. Each slice's clk pin has 17.7 fF and a clock
tree path of 299 to 380 ps at SS in these views.

Scan chains
-----------

The top's 4,934 scan flops form four chains by location. The clk flops split into west,
centre and east thirds, and each chain runs out along the lower half of its third in 4 um
columns and back along the upper half. Chain 3 holds the flops on ``ring_clk``. The four
``DFFASRHQN`` flops of the reset synchronizers have no scan twin and stay off the chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop (um)
     - Last flop (um)
   * - 0
     - clk
     - 1,621
     - 268.1, 251.2
     - 268.1, 292.0
   * - 1
     - clk
     - 1,621
     - 268.6, 251.0
     - 270.0, 292.3
   * - 2
     - clk
     - 1,620
     - 332.9, 251.0
     - 333.5, 278.0
   * - 3
     - ring_clk
     - 72
     - 22.2, 253.7
     - 247.7, 263.9

A flop counts as a synchronizer's first stage when its D comes, through buffers, from a
flop of the other clock or from a reset synchronizer. The stage found four, all in the ring
node (``u_sync_ack``, ``u_sync_core_rst``, ``u_sync_req`` and ``u_sync_ring_rst``, each at
``meta``), and none was at a chain's end. The stage then traces each chain from its port and
compares it with the order it stitched, and it stops on a fork, a change of clock, a chain
end on a first stage, a flop left off or an SI still on a tie. A copy of the placed
database with a flop renamed to ``u_window.u_sync_fake.meta`` stopped it as it should:

.. code-block:: text

   Error: scan_stitch.tcl, 71 u_window.u_sync_fake.meta$_DFF_P_ looks like a synchronizer's first stage, but its D is not from another domain

The 4,938 temporary ties on SI and on the ``scan_out[3:0]`` buffers are gone, and
``scan_in[3:0]`` have port buffers. The order is in ``build/cpd_top/scan_chains.txt``.

The scan pins are spread along the north edge (``scan_in[0]`` at x = 1.0 um,
``scan_out[0]`` at 357.4 um), while the stage assumed both ends of a chain at one side of
its third. Chain 0 therefore starts 267 um from its input pin. In the run the
``scan_out[3:0]`` buffers also stayed where the ties had been. ``scan_out[0]`` then missed
its function-mode budget by 73.7 ps after the tree, 143 ps of that in the wire from the
buffer to the pin. The stage now moves those buffers to their pins. That change came after
this run and was checked only at stitching.

Clock trees with the placed views
---------------------------------

The first trees were built against the views of the placed slice. Such a view gives no
insertion delay, and its clk pin carries the slice's whole unbuffered clock net:

.. code-block:: text

   pin("clk") { direction : input; clock : true; capacitance : 871.1691; }

The tree builder puts the eight slice pins on a macro tree of their own and balances the
register tree against it. It read 2.2 ns on the macro tree and put 128 delay buffers ahead
of every register of the top:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 128 delay buffers

Clustering the slices one to a buffer (``-macro_clustering_size 1``) gave the same tree.
We then took the slice pins out before the tree and hung each on the net after the tree's
first buffer, behind a ``BUFx24`` of its own. Driving 986 fF still cost about 270 ps at FF
(a slew of 508 ps at the pin), so each slice was clocked 100 to 250 ps after its drop
stage, and hold repair toward the broadcast pins stopped at the resizer's buffer limit. The
stage keeps that way only for views without a clock tree.

.. list-table::
   :header-rows: 1

   * - Figure after repair
     - Placed views, slices hung
     - Clock tree views, insertion from the view
   * - Setup WNS / TNS at SS (ps)
     - -73.7 / -434.6
     - -219.4 / -3,109.5
   * - Setup WNS at FF (ps)
     - 63.1
     - -40.0
   * - Hold WNS / TNS at SS (ps)
     - -49.9 / -49.9
     - 32.9 / 0
   * - Hold WNS / TNS at FF (ps)
     - -98.4 / -40,308.4
     - 5.0 / 0
   * - Hold buffers
     - 9,186 (limit reached)
     - 1,641
   * - Top's placed instances
     - 35,475
     - 28,012

Clock trees with the clock tree views
-------------------------------------

With a light clk pin and a clock tree path in the view, the tree builder clocks each slice
early by its insertion delay. The registers get a tree of 430 buffers, 8 to 9 deep, and
both trees 20 and 19 delay buffers to meet the slices.

.. list-table::
   :header-rows: 1

   * - Slice
     - clk pin at SS (ps)
     - Drop stage at SS (ps)
     - clk pin at FF (ps)
     - Drop stage at FF (ps)
   * - u_slice_0
     - 283.4 to 321.8
     - 569.8 to 675.9
     - 211.3 to 238.4
     - 374.6 to 449.1
   * - u_slice_1
     - 235.7 to 269.1
     - 563.3 to 656.7
     - 163.9 to 185.9
     - 368.2 to 432.5
   * - u_slice_2
     - 153.9 to 177.6
     - 567.1 to 665.1
     - 93.3 to 107.0
     - 372.8 to 438.9
   * - u_slice_3
     - 203.2 to 232.1
     - 569.4 to 662.0
     - 141.2 to 160.1
     - 374.1 to 439.5
   * - u_slice_4
     - 204.4 to 233.4
     - 565.6 to 668.9
     - 142.4 to 161.4
     - 372.6 to 441.4
   * - u_slice_5
     - 155.1 to 178.9
     - 564.6 to 660.2
     - 94.4 to 108.4
     - 371.5 to 435.9
   * - u_slice_6
     - 235.4 to 268.7
     - 564.5 to 658.5
     - 163.5 to 185.5
     - 371.0 to 434.0
   * - u_slice_7
     - 283.1 to 321.4
     - 566.8 to 671.6
     - 210.9 to 238.0
     - 373.1 to 447.3

Each range runs from the earliest early arrival to the latest late one, OCV included. With
the view's 299 to 380 ps inside the slice, the input registers of slices 0 and 7 land near
their drop stages, and those of slices 2 and 5 about 100 ps earlier. The top's registers at
its ports spread widely:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS (ps)
     - FF (ps)
   * - Ingress (``fh_*``)
     - 588.5 to 675.1
     - 392.4 to 448.3
   * - First pass-through stage (``pt_in_*``)
     - 564.1 to 837.3
     - 371.5 to 579.4
   * - Second pass-through stage (``pt_out_*``)
     - 556.7 to 690.1
     - 367.0 to 456.5

The first pass-through stage spans 273 ps at SS, far beyond the few tens of ps around the
mean arrival that port timing allows. The register tree reaches 837 ps at SS, with the
delay buffers that meet the slices ahead of it. Both need work on the tree.

After repair only scan paths miss setup. The scan ports have half the period in function
mode, and the pins on the north edge lie up to 300 um from the slices' scan ports. The
others end on SE pins of the ring node, on ``scan_en`` as the flow leaves it free.

.. code-block:: text

   -219.38 u_slice_0 -> scan_out[6]
   -137.92 scan_in[32] -> u_slice_7
   -109.05 scan_en -> u_ring_node.ring_out_data[7]$_SDFF_PN0_/SE
    -73.69 u_top_regs.gen_counter[0].count[13]$_SDFF_PP0_ -> scan_out[0]

Global route
------------

Signals route on M2 to M7 and clocks on M4 to M7. M7 is blocked over the slices, and M8
and M9 carry only the grid. The first global route kept the platform's adjustment of 0.25
and the trees' double spacing. After 30 minutes it was past 90 rounds of overflow repair
and had started to drop the spacing net by net (``GRT-0273``), and we stopped it. With an
adjustment of 0.15 and the trees built without the spacing rule it routed in 1 minute 49
seconds without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1828313        505959           27.67%             0 /  0 /  0
   M3             2168310        128973            5.95%             0 /  0 /  0
   M4             1711773        339460           19.83%             0 /  0 /  0
   M5             1623279         52248            3.22%             0 /  0 /  0
   M6             1135608        144793           12.75%             0 /  0 /  0
   M7              778791           699            0.09%             0 /  0 /  0
   Total          9246074       1172132           12.68%             0 /  0 /  0

.. image:: top_backend.png
   :width: 100%

The map is written by the global route stage. Each tile of 4.32 um is coloured by the
router's guides in it against the tracks of M2 to M7, blue for none, yellow at half and red
at or above the tracks. A guide box counts one track in every tile that it covers, and a
net's guides overlap at its pins, so red marks where demand gathers, not overflow. The
slices are blue because their abstract blocks M1 to M6 and the grid blocks M7 over them.
The demand gathers in three places in the top strip: the centre, where the broadcast
leaves its registers towards all eight drop stages, the two pass-through stages at
230 um and 450 um, where 513 bits enter and leave columns of 12 um, and the row above the
slices, where each drop stage meets its slice's broadcast pins. The port strip under the
slices (yellow) carries the beamformer pins straight up. The strip's traffic runs east and
west, so M2 carries most of it, and M3 and M5 are nearly free.

ASAP7's technology LEF has no antenna rules. ``check_antennas`` ran and found 0 net and
0 pin violations, and no diode was placed.

At the global route the estimate moved as follows. The setup misses are the scan paths
above and the flow's ``scan_en`` tree (SE pins), which sign-off holds by case analysis.

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - After the tree
     - Global route
   * - Setup WNS / TNS at SS
     - -219.4 / -3,109.5
     - -237.0 / -43,005.1
   * - Setup WNS / TNS at FF
     - -40.0 / -73.6
     - -50.0 / -146.6
   * - Hold WNS / TNS at SS
     - 32.9 / 0
     - 13.4 / 0
   * - Hold WNS / TNS at FF
     - 5.0 / 0
     - -23.6 / -132.6

Detailed route
--------------

Detailed routing ran on the guides at 4 threads. The first passes went as follows:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Time (min)
   * - 0
     - 11,379
     - 12.3
   * - 1
     - 2,120
     - 12.1
   * - 2
     - 1,641
     - 5.2
   * - 3
     - 485
     - 3.0
   * - 4
     - 347
     - 1.5
   * - 8 to 10
     - 127 to 126
     - about 1 each
   * - 11
     - 99
     - about 1
   * - 12
     - 65
     - about 4

Pass 12 left 65 violations and passes 13 and 14 none fewer, so we stopped the router during
pass 14, and no routed database was written. The last count by
layer:

.. code-block:: text

   Viol/Layer          M3     V3     M4     M6     V6
   CutSpcTbl            0      5      0      0      1
   EOL                  2      0      2      1      0
   Metal Spacing        2      0      4      3      0
   Short                1      0     18      1      0
   eolKeepOut           6      0     16      3      0

Most are shorts and end-of-line keep-outs on M4. Where they lie was not looked at, because
the router writes its marker file only at its end. Fill, the final database, DEF, netlist,
extracted timing and the stream (``flow/top/finish.tcl`` and the ``top-gds`` recipe) were
therefore not run at all.

Figures by stage
----------------

Instances of the whole design count the top's own placed cells and eight times the placed
slice's 26,649, since the slice's clock tree count was not at hand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Setup WNS at FF (ps)
     - Hold WNS at SS / FF (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Placed instances, top / whole
   * - Placement (committed, placed views)
     - -1.2 / -12.4
     - not run
     - not run
     - not run
     - not run
     - 152,368 (74%)
     - 30,394 / 243,586
   * - Scan stitching
     - not reported
     - not run
     - not run
     - not run
     - not run
     - not reported
     - 25,460 / 238,652
   * - Clock trees and repair
     - -219.4 / -3,109.5
     - -40.0
     - 32.9 / 5.0
     - not run
     - not run
     - 152,436 (74%)
     - 28,012 / 241,204
   * - Global route
     - -237.0 / -43,005.1
     - -50.0
     - 13.4 / -23.6
     - 0
     - not run
     - 152,436 (74%)
     - 28,012 / 241,204
   * - Detailed route, stopped in pass 14
     - not run
     - not run
     - not run
     - not run
     - 65
     - not written
     - not written

Not run or not checked
----------------------

- Detailed route did not finish, so fill, the final database, its DEF, netlist and GDS,
  extracted timing at SS and FF and the routed clock skew do not exist yet.
- The slice is an empty cell in the stream until the slice's GDS is given (``SLICE_GDS``).
- The stages after placement ran by hand against views from the slice's clock tree
  database in a scratch folder. ``make top-cts`` and the later targets were not run end to
  end, and the committed ``scan_stitch.tcl`` moves the ``scan_out[3:0]`` buffers, which this
  run did not.
- The scan chains were not shifted in simulation.
- Skew among the top's port registers (273 ps at the first pass-through stage) and the
  function-mode budgets of the scan ports are missed, and the tree was not tuned.
- The congestion map counts guides against tracks. It shows where demand gathers, and it
  is no overflow measure.
- Both corners were read in one session. The FF libraries' half adders and XOR cells have
  arcs that the SS ones lack (``STA-1111``), which the flow only warns about.
