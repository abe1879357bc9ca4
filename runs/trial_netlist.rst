Trial netlist: both levels placed at DESC_DEPTH 19
==================================================

This run takes the full-size RTL through the committed flow at both levels, after the
descriptor depth was set from the first synthesis. The slice was synthesized through ORFS
and placed by our own stages (floorplan, grid, scan flop swap, global placement, repair,
detailed placement). Its placed database then gave the abstract and the timing views with
which the top was synthesized, floorplanned with the eight slices as blocks, gridded from
the bump array and placed. Timing is at SS with scan flops and clock gates in, 5% OCV on
cells and nets, 10% on the SRAMs, 28 ps of setup uncertainty, ideal clocks and wires
estimated from placement. Each stage ran at 4 threads.

.. image:: top_place_dp.png
   :width: 100%

.. image:: slice_place_dp.png
   :width: 120

Descriptor depth
----------------

The first synthesis of the slice at the plan's depth of 24 gave 25,395 cells, 15% over the
22,000 planned. An entry costs about 600 cells (sweep in `slice_synthesis.rst`_), and 19 is
the depth within the accepted 16 to 32 that comes nearest. The slice outline shrinks from
259.2 to 241.92 um (28 x 8.64 um) by the same growth rule, and the die from 319.68 to
302.40 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Result
   * - Slice cells at synthesis
     - 22,000
     - 21,707
   * - Top's own cells at synthesis
     - 17,000
     - 16,778
   * - All cells at synthesis
     - 193,000 (placed, estimate)
     - 190,434
   * - Slice placed, WNS / TNS (ps)
     - -47 at worst
     - +8.8 / 0
   * - Slice utilization, placed
     - 54%
     - 52% (9,471 um2; clock tree and hold buffers to come)
   * - Slice SLVT share
     - at most 28%
     - 2.1%
   * - Top placed, WNS / TNS (ps)
     - -47 at worst
     - -1.2 / -12.4
   * - Placed instances, taps excluded
     - about 193,000
     - 243,586 (30,394 top, 26,649 each slice)
   * - Die
     - about 680 x 316 um
     - 679.104 x 302.40 um

The slice's worst path runs inside the BFP unpacker, 13 cells deep:

.. code-block:: text

   worst path: slack 8.8 ps from u_bfp_unpack.g_byte[3].value[3]$_DFF_P_/QN to u_bfp_unpack.word[229]$_DFF_P_/D, 13 cells deep

At the top every violating path ends on a scan enable pin. The flow leaves ``scan_en``
free, so that repair builds its buffer tree (4,943 loads in the strip), and it arrives with
the clock edge; sign-off holds it by case analysis instead. The function-mode paths of
this run were not reported apart from it; in the earlier top run C they had 45.2 ps to
spare (`top_placement.rst`_).

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
     18   24.7  847.3 v clone13590/Y (BUFx16f_ASAP7_75t_SL)
          1.9  849.2 v u_ingress.ing_keep[0]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
                -1.2   slack (VIOLATED)

Placed instances
----------------

The placed count is 26% over the plan's estimate. The plan counted synthesized cells, which
come to 190,434. On top of them each slice carries 3,924 tie cells that hold the scan inputs
of the swapped flops until the chains are stitched, and repair adds port and slew buffers
(3,616 port buffers at the top alone). Stitching will remove the ties, 31,392 in the
slices and about 4,950 at the top, which leaves about 207,000.

Not run or not checked
----------------------

Clock trees, hold, the fast corner, routing, IR and DRC are not run at either level. The
slice's views come from its placed database with ideal clocks. At the top, the check of the
constraints lets through ``scan_out[35:4]``, which have no path while the slices' chains are
unstitched (the slice's scan outputs are tied low in the RTL); any other finding stops the
stage.

.. _slice_synthesis.rst: slice_synthesis.rst
.. _top_placement.rst: top_placement.rst
