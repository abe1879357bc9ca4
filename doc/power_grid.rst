Power grid sizing
=================

The grid has two levels. The slice carries M1 and M2 rails on its rows, M5 straps and M6
straps, and its M6 straps are its supply pins. The top adds its own rails and M5 and M6
straps in the strips and channels, M7 strap pairs over the whole die, and M8 and M9 rails
under its bump arrays, one array for each rail. This record gives the current that the grid
carries, how the drop budget is shared, what was built and why, and the margin left. The
currents and drops come from release 1.2 (commit b6514c3), the build of run record "Release 1.2:
both levels built by make signoff, with ring_clk's register branch at its root", from its sign-off
of each level and from our own IR run of the top on its final databases.

Current
-------

Currents are at the 0.7 V of the typical corner, where IR is analyzed. Power is given in
"Static IR drop", and the SRAMs in it are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Peak (mA)
     - 1.25 x peak (mA)
   * - Whole die, each rail (384.2 mW)
     - 548.9
     - 686.1
   * - Top's own cells (32.5 mW)
     - 46.4
     - 58.0
   * - One slice (43.97 mW), of which SRAMs 57.1 and cells 5.8
     - 62.8
     - 78.5
   * - One VDD bump (84) and one VSS bump (78)
     - 6.5 and 7.0
     - 8.2 and 8.8
   * - One M7 strap over a slice, 8 of each rail across its width (a slice's current / 8)
     - 7.85
     - 9.81
   * - One M6 pin of a slice (42 a rail)
     - 1.5
     - 1.9
   * - One ``fakeram_256x64`` (5.99 mW) and one ``fakeram7_64x256`` (7.99 mW)
     - 8.6 and 11.4
     - 10.7 and 14.3

Drop budget
-----------

The specification allows 3% per rail at 1.25 times peak power, 2.4% at peak. The drops of
the two levels add, so we share the 2.4% as 1.9% in the top and 0.5% in each slice, since the
top's current comes from all eight slices through the upper layers. Sign-off holds each
level to its share at the workload's power. "Static IR drop" adds the two for every instance
from our own run of the top, which feeds each slice's current in where the slice draws it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak
     - At 1.25 x peak
     - Found at peak, VDD and VSS
   * - Top, bumps to its cells
     - 1.9%, 13.3 mV
     - 2.375%, 16.6 mV
     - 5.33 and 5.35 mV (top sign-off)
   * - Top, bumps to the slice pins
     - 1.9%, 13.3 mV
     - 2.375%, 16.6 mV
     - 7.92 and 11.08 mV (our probe run)
   * - Slice, M6 pins to its cells
     - 0.5%, 3.5 mV
     - 0.625%, 4.4 mV
     - 2.75 and 2.63 mV (slice sign-off)
   * - Sum in the worst instance
     - 2.4%, 16.8 mV
     - 3%, 21.0 mV
     - 10.67 and 13.72 mV

Straps and vias as built
------------------------

Queried from ``build/cpd_slice/final.odb`` and ``build/cpd_top/final.odb`` by
``scripts/ir/grid_summary.py``. Sizes are in um, and each row holds for both rails, the two
rails side by side.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Strap of one rail
     - Pitch
     - Count a rail
     - Vias to the layer below
   * - Slice
     - M1, M2
     - 0.018 rail on every row
     - 0.54
     - 447 or 448
     - M1 to M2 along the whole rail, M2 to M5 stacks of 3, 2 and 2 cuts
   * - Slice
     - M5
     - 0.12
     - 5.184
     - 14
     - 1 x 2 cuts to the M2 stacks and to the SRAMs' M4 bars
   * - Slice
     - M6 (pins)
     - 0.288
     - 5.76
     - 42
     - 1 x 2 cuts to M5, at all 588 crossings
   * - Top
     - M5, M6
     - 0.12 and 0.288, in the strips and channels
     - 4.704 and 8.64
     -
     - as in the slice
   * - Top
     - M7
     - 3 wires of 0.544 on 0.616 (1.776)
     - 9.408
     - 72
     - 3 x 2 cuts (0.544 x 0.288) onto each slice M6 pin, 1,050 VDD and 1,008 VSS a slice
   * - Top
     - M8
     - 5 wires of 1.6 on 2.6 (12, 8 of metal)
     - 50
     - 6
     - 21 x 7 cuts (0.544 x 1.6) at every wire crossing, 6,505 a rail
   * - Top
     - M9
     - 5 wires of 1.6 on 2.6 (12, 8 of metal)
     - 50
     - 14 VDD, 13 VSS
     - 14 x 14 cuts (1.6 x 1.6), 2,100 VDD and 1,950 VSS

The widths are the widest that the technology LEF allows on one wire (0.544 um on M7, 2 um
on M8 and M9), so the plan's straps of about 2 um and 8 um are groups of wires. The M7 pitch
is a ninth of the slice pitch, so every slice meets the same straps. "Bump and strap map of
cpd_top" gives the straps, the bumps and the landing in each slice.

How the straps follow from the current
--------------------------------------

The resistances are the kit's, as sign-off uses them: 0.401 ohm a square on M7 to M9, and
11.8 ohm a cut on V5, 8.2 on V6 and V7 and 6.3 on V8. An M7 strap of one rail (1.632 um of
metal) is then 0.246 ohm/um, and an M8 or M9 rail (8 um of metal) 0.050 ohm/um. The via
arrays between M7, M8 and M9 (147 and 196 cuts) are 0.06 and 0.03 ohm, and the 1,050 M6 to
M7 vias of a slice take 60 uA each through 1.4 ohm. Neither matters. The drop builds up along
three wires in turn, and for a load spread evenly over a slice it goes as follows.

.. list-table::
   :header-rows: 1

   * - Wire
     - Load
     - Fed
     - Drop
   * - M8 rail over the slices
     - about 160 uA/um (a 50 um band of slice)
     - at the bumps, every 50 um
     - 160 uA/um x 0.050 ohm/um x (50 um)^2 / 8 = 2.5 mV at mid-span
   * - M8 VSS rail beyond the outermost VSS column
     - the same
     - from one end, over 34 um
     - 160 x 0.050 x 34^2 / 2 = 4.6 mV
   * - M7 strap over a slice
     - 7.85 mA over 242 um, 32 uA/um
     - at the M8 rails of its net, every 50 um
     - 32 x 0.246 x 50^2 / 8 = 2.5 mV at mid-span
   * - M7 VSS strap below the lowest VSS rail
     - the same
     - from one end, over 30.3 um
     - 32 x 0.246 x 30.3^2 / 2 = 3.6 mV (VDD 5.3 um, 0.1 mV)

Over the SRAMs the load is not even. A schedule macro draws 8.6 mA on 16.7 x 42 um, 3.6
times the slice's mean density, and the slice's M6 pins (1.32 ohm/um) carry it sideways to
the nearest M7 wire of the rail, a few microns away. That adds up to about 2 mV. Together
this gives the 11.08 mV that our run finds on VSS over the east schedule macros of
``u_slice_7``, where all three add, and the 6.0 to 7.9 mV on VDD, whose outermost bump
columns lie 9 um inside the outer slice edges. M8, M7 and the slice's M6 pins each take a
similar part of the top's drop, so widening one of them alone gains little.

In the slice the drop gathers at the SRAMs too. Each M5 strap over a macro takes the macro's
current from its M4 bars to the M6 pins through vias of two V5 cuts, 5.9 ohm each. A
schedule macro of the east stack lies under 3 M5 straps and 7 M6 pins of each rail, so its
8.6 mA leaves through 21 vias, 0.41 mA and 2.4 mV each. The slice's worst drop, 2.75 mV, lies
beside ``u_sched_3``. The weight tables spread 11.4 mA over 7 straps and 8 pins (56 vias),
1.2 mV.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
     - Where recorded
   * - Bumps and upper straps
     - One checkerboard of bumps, 1.6 um M8 and M9 straps. A resistive model read 5 to 7% from
       the bumps to the slice pins, against a top share of 1.8%.
     - An array for each rail on 50 um, VSS offset by 25 um, 8 um rails, the split moved to
       1.9% and 0.5%. Model 1.2 to 1.7%. Our run on release 1.2 finds 1.13% VDD and 1.58% VSS
       at the slice pins.
     - "Design review of the C-plane section decoder", R8, and "Static IR drop"
   * - Slice pitch
     - 85 um, so no M7 pitch met every instance alike
     - 84.672 um, M7 pairs on 9.408 um, all eight slices alike
     - "Design review of the C-plane section decoder", R11
   * - Wires of a strap
     - One ``add_pdn_stripe`` a wire. pdngen kept every other wire, the M9 wires of a rail on
       5.2 um instead of 2.6 um.
     - One call for the group with the net repeated in ``-nets``, all 5 and 3 wires laid
     - "Top floorplan and power grid, first build"
   * - Outermost rails
     - Rows up to the outline put a rail on the die edge without vias (``PSM-0038``), in the
       slice and the top
     - Rows stop one row short of the north and south edges, every shape connected
       (``PSM-0040``)
     - "First placements of the slice", "Top floorplan and power grid, first build"
   * - M5 strap ends in the slice
     - pdngen removed the via stacks at both ends of every M5 strap next to the pins
       (``PDN-0195``)
     - Pins placed off the strap tracks with 0.1 um clearance
     - "First placements of the slice"
   * - Slice height at ``DESC_DEPTH`` 19
     - 259.2 um slice, 319.68 um die, 98 VDD and 78 VSS bumps, 45 M6 pins a rail, 2,205 M6 to
       M7 vias a slice
     - 241.92 um slice, 302.40 um die, 84 VDD and 78 VSS bumps, 42 pins, 2,058 vias
     - "Trial netlist: both levels placed at DESC_DEPTH 19", "Bump and strap map of cpd_top"

The grid was analyzed for IR only once it was routed, so the model figures of the design
review are the only ones from before the change.

Margin
------

At 1.25 times peak the worst drop is 2.45% (VSS, ``u_slice_7``), 0.55 points under the 3%
limit, so the grid would carry 1.22 times that current before the limit. This figure adds
the top's worst drop at the slice's pins to the slice's own worst, which lie in different
places, and the worst point of the VSS map reads 1.98%. The top's own cells read at most 0.96%.
Each share holds at peak: the top's drop at the slice pins is 1.58% of 1.9%, and the slice's
own drop 0.39% of 0.5%. Both rest on the SRAMs counted with their Liberty power and the
specification's estimate, 1.8 times the estimate alone. If more room is needed, the VSS feed
at the outer edges of ``u_slice_0`` and ``u_slice_7`` is the first place to look, then a
fourth M5 strap over the east schedule macros in the slice.

Open
----

* The M8 rails are centred 0.27 um north of the bump rows, because pdngen counts their
  offset from the core, which starts one row above the die's edge. Each 12 um rail still lies
  under its 16 um pad, and the source points are on M9.
* In every slice 42 of the VDD vias onto the M6 pins are slivers 0.04 um wide at the slice's
  east edge, where the first wire of the next VDD strap overhangs the outline. No deck has
  judged them on their own.
* Sign-off's top run ties each slice's pins into one node and reads 2.2 to 4.1 mV there,
  against 6.0 to 11.1 mV in our probe run. The own targets script still adds sign-off's
  figure.
* The slice's power is counted over the whole workload and not over the burst, as "Static IR
  drop" says.
