Top: the west pin field, the register tree and the scan enable
==============================================================

The routing pass of the top left 21 router violations, and sign-off found 25 markers and 10 LVS
shorts, between ``pt_in_data`` nets and VSS at the west edge (x 0.15 to 9.9 um, y 257 to 270 um).
The first pair of the strip's M5 straps stood at x 0.3 um, and its via stacks down to the M2 rails
put VSS on M3 and M4 every 0.54 um right beside the pins, so the router had no M4 way out of the
pins there. The ingress fence (x 0 to 6.9 um) and the port buffers filled the rest of the field.

Changes
-------

- The strip's M5 pairs start half a pitch in (offset 2.652 um), so the first stands at x 2.6 um
  and the last 3.5 um from the east edge (``flow/top/geometry.tcl``).
- Pins keep two tracks apart on M4 and M6 (``place_pins -min_distance 2``), over the strip's whole
  height as before.
- A placement blockage keeps the 3.456 um next to the west and east edges of the strip free of
  cells, end caps aside, and the ingress fence starts behind it. The blockage is made in the
  detailed-placement stage: made with the floorplan, global placement counted it into the fence
  beside it and stopped (GPL-0301, a fence with no room).
- The ``scan_en`` port buffer is ``buffer_ports``' own now; a second one by name had stood in
  series with it.

The register tree
-----------------

The top's port registers spread over 156 ps of clock arrival at SS after the clock-tree stage,
against the 47 ps that sign-off allows around their mean. Measured per register with placement
wires, the tree spread from 617 to 731 ps; the late ones all sat behind one buffer (``wire13505``)
that the builder's repair of long clock wires had put on a branch to the parser after the tree was
balanced. Leaves now hold at most 16 registers within 20 um (leaves at the ingress fence had also
clocked registers 60 um east of it) and the builder puts a buffer every 100 um of a branch while it
builds the tree. It still reported 6 long wires and 10 buffers from its repair, and the port
registers' early-to-late range at SS went from 161 to 138 ps at the ingress, stayed at 105 ps at
the first pass-through stage and grew from 134 to 151 ps at the second. This is not closed.

Figures of this run
-------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold FF (ps)
     - Overflow
   * - Clock tree (placement wires)
     - -86.7
     - +3.7
     -
   * - Global route (routed estimate, before any repair at this stage)
     - -109.8
     - -56.7
     - 0, 241 tiles at 90% or more

Every setup miss is a ``scan_en`` path to the ring node's SE pins, which the flow times at the
function clock because it leaves ``scan_en`` free; sign-off holds ``scan_en`` at 0 in ``func``
and times it at 10 ns in ``shift``. The hold misses are the slices' inputs (``scan_in``,
``bf_req_prb``, ``dist_*``), which now need the delay that the top's late registers had given them
for free; the top's ECO stage repairs hold at both corners on the routed wires. Global route took
19 minutes, against 4 in the routing pass, in 25 extra rounds to clear overflow in the strip
between the first pass-through stage and the centre (x 230 to 340 um).

The ECO stage's repair
----------------------

The ECO stage then read the routed top's extracted wires with the routed slice's views of this pass
(``5_3_eco_repair.summary``). Its detailed route was still running when the pass was recorded, so
the figures after repair rest on placement estimates for the 318 nets that it changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before repair
     - After repair (estimate)
   * - Setup at SS
     - -21.9 ps, 1 endpoint
     - +12.9 ps
   * - Hold at FF
     - -25.4 ps, 106 endpoints
     - +5.0 ps
   * - Output hold at FF
     - +21.1 ps (-11.8 ps in the previous pass's sign-off)
     - +21.1 ps
   * - Slew misses at SS
     - 39
     - 1
   * - Cells added / resized
     -
     - 264 (206 hold buffers) / 42
