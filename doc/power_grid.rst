Power grid sizing
=================

The grid has two levels. The slice carries M1 and M2 rails on its rows, M5 straps and M6
straps, and its M6 straps are its supply pins. The top adds its own rails and M5 and M6
straps in the strips and channels, M7 strap pairs over the whole die, and M8 and M9 straps
fed from one bump array of both rails on a 50 um pitch. This record gives the current that the
grid carries, how the drop budget is shared, what was built and why, and the margin left. The
currents and the drops found come from release 1.4 (run record "Release 1.4: faults at the ports
mended, one bump lattice, slice power at peak"), from the sign-off of each level in its third
run and from ``make top-ir-maps`` on that run's final databases ("Static IR drop"). The bump
lattice was chosen on the grid database, before routing, with release 1.2's power (see "Drop
on the grid database" below).

Current
-------

Currents are at the 0.7 V of the typical corner, where IR is analyzed. Power is given in
"Static IR drop", and the SRAMs in it are estimates.

.. list-table::
   :header-rows: 1

   * - Path
     - Peak (mA)
     - 1.25 x peak (mA)
   * - Whole die, each rail (393.51 mW)
     - 562.2
     - 702.7
   * - Top's own cells (32.78 mW)
     - 46.8
     - 58.5
   * - One slice (45.09 mW), of which SRAMs 57.1 and cells 7.3
     - 64.4
     - 80.5
   * - One bump (42 a rail)
     - 13.4
     - 16.7
   * - One M7 strap over a slice, 8 of each rail across its width (a slice's current / 8)
     - 8.05
     - 10.1
   * - One M6 pin of a slice (42 a rail)
     - 1.5
     - 1.9
   * - One ``fakeram_256x64`` (5.99 mW) and one ``fakeram7_64x256`` (8.00 mW)
     - 8.6 and 11.4
     - 10.7 and 14.3

Drop budget
-----------

The specification allows 3% per rail at 1.25 times peak power, 2.4% at peak. The drops of
the two levels add, so we share the 2.4% as 1.9% in the top and 0.5% in each slice, since the
top's current comes from all eight slices through the upper layers. Sign-off holds each
level to its share at the workload's power. "Static IR drop" adds the two for every instance
from our own run of the top, which feeds each slice's current in where the slice draws it. The
figures found are those of the final layout of release 1.4.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak
     - At 1.25 x peak
     - Found at peak, VDD and VSS
   * - Top, bumps to its cells
     - 1.9%, 13.3 mV
     - 2.375%, 16.6 mV
     - 5.70 and 7.24 mV (top sign-off, slices as blocks)
   * - Top, bumps to the slice pins
     - 1.9%, 13.3 mV
     - 2.375%, 16.6 mV
     - 11.62 (``u_slice_7``) and **13.43 mV** (``u_slice_0``) (probe run)
   * - Slice, M6 pins to its cells
     - 0.5%, 3.5 mV
     - 0.625%, 4.4 mV
     - 2.66 and 2.83 mV (slice sign-off)
   * - Sum in the worst instance
     - 2.4%, 16.8 mV
     - 3%, 21.0 mV
     - 14.29 (``u_slice_7``) and 16.26 mV (``u_slice_0``)

Straps and vias as built
------------------------

Queried from ``build/cpd_slice/final.odb`` and ``build/cpd_top/final.odb`` by
``scripts/ir/grid_summary.py``. Sizes are in um, and each row holds for both rails. M8 and M9
are not touched after the grid stage, so their rows hold from ``2_2_pdn.odb`` on.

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
     - 4 wires of 1.6 on 2.6 (9.4, 6.4 of metal)
     - 25, the two rails alternating
     - 12
     - 21 x 7 cuts (0.544 x 1.6) at every wire crossing, 10,408 a rail
   * - Top
     - M9
     - 9 wires of 1.6 on 2.6 (22.4, 14.4 of metal), under each bump column
     - 100, the two rails alternating by column
     - 7
     - 14 x 14 cuts (1.6 x 1.6), 3,024 a rail

The widths are the widest that the technology LEF allows on one wire (0.544 um on M7, 2 um
on M8 and M9), so the straps are groups of wires. The M7 pitch
is a ninth of the slice pitch, so every slice meets the same straps. "Bump and strap map of
cpd_top" gives the straps, the bumps and the landing in each slice.

How the straps follow from the current
--------------------------------------

The resistances are the kit's, as sign-off uses them: 0.401 ohm a square on M7 to M9, and
11.8 ohm a cut on V5, 8.2 on V6 and V7 and 6.3 on V8. An M7 strap of one rail (1.632 um of
metal) is then 0.246 ohm/um, an M8 strap (6.4 um of metal) 0.063 ohm/um and an M9 strap
(14.4 um) 0.028 ohm/um. The via arrays between M7, M8 and M9 (147 and 196 cuts) are 0.06 and
0.03 ohm, and the 1,050 M6 to M7 vias of a slice take 61 uA each through 1.4 ohm. Neither
matters. The drop builds up along four wires in turn, and for a load spread evenly over a
slice (3.4 uA/um2) it goes as follows.

.. list-table::
   :header-rows: 1

   * - Wire
     - Load
     - Fed
     - Drop
   * - M9 strap over the slices
     - about 340 uA/um (a 100 um band of slice)
     - at the bumps, every 50 um
     - 340 uA/um x 0.028 ohm/um x (50 um)^2 / 8 = 3.0 mV at mid-span
   * - M8 strap over the slices
     - about 85 uA/um (a 25 um band)
     - at the M9 straps of its net, every 100 um
     - 85 x 0.063 x 100^2 / 8 = 6.7 mV at mid-span
   * - M8 strap beyond the outermost column of its net
     - the same
     - from one end, over 59.4 um (VSS at the west edge of ``u_slice_0``, VDD at the east
       edge of ``u_slice_7``)
     - 85 x 0.063 x 59.4^2 / 2 = 9.4 mV
   * - M7 strap over a slice
     - 8.05 mA over 242 um, 33 uA/um
     - at the M8 straps of its net, every 25 um
     - 33 x 0.246 x 25^2 / 8 = 0.6 mV at mid-span

Both rails share one bump lattice, so each rail has a bump column only every 100 um, and M8
has to carry the current across half that distance, or 59.4 um at the outer edges, where the
14 columns of the lattice leave each rail one edge without a column nearby. That is why the
M8 straps of a rail repeat every 25 um and fill half of the layer with the other rail's, and
why M8 takes the largest part of the top's drop. M8 wires of 1.6 um at 1 um spacing cannot be
packed closer. Each M9 strap carries the current of a 100 um band, so it is wider than the
16 um pad (22.4 um), which took 0.5 mV off the worst drop against a strap of 17.2 um.

Over the SRAMs the load is not even. A schedule macro draws 8.6 mA on 16.7 x 42 um, 3.6
times the slice's mean density, and the slice's M6 pins (1.32 ohm/um) carry it sideways to
the nearest M7 wire of the rail, a few microns away. That adds up to about 2 mV. On the final
layout the top's worst drop at the slice pins lies at the outer edges, 13.43 mV on VSS over
the west macros of ``u_slice_0`` and 11.62 mV on VDD over the east ones of ``u_slice_7``,
where the M8 overhang, M9, M7 and the M6 pins add.

In the slice the drop gathers at the SRAMs too. Each M5 strap over a macro takes the macro's
current from its M4 bars to the M6 pins through vias of two V5 cuts, 5.9 ohm each. A
schedule macro of the east stack lies under 3 M5 straps and 7 M6 pins of each rail, so its
8.6 mA leaves through 21 vias, 0.41 mA and 2.4 mV each. The slice's worst drop, 2.83 mV on VSS
and 2.66 mV on VDD, lies at the clock buffer of ``u_sched_2``. The weight tables spread 11.4 mA over 7 straps and 8 pins (56 vias),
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
   * - Bump pitch
     - An array for each rail on 50 um, VSS 25 um off VDD in x and y, so a VDD and a VSS bump
       stood 35.4 um apart, 162 bumps
     - One lattice of both rails on 50 um, rails alternating by column, 84 bumps. M9 straps of
       22.4 um under the columns, M8 straps of 9.4 um every 25 um a rail
     - "Drop on the grid database" below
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

Drop on the grid database
-------------------------

We solved the top on its grid database (``2_2_pdn.odb``) for both bump arrays, on the same
floorplan, with ``scripts/ir/top_ir.tcl``'s method and release 1.2's power as the load: each
slice 44.0 mW, the top's own cells 32.7 mW (384.7 mW in all). The top's cells are not placed
at that stage, so their power is drawn evenly at the top's M5 to M6 vias outside the slices,
and their figure leaves out the drop from M6 down to the cells' rails. Each slice's current
leaves through its 588 M5 to M6 vias a rail, each SRAM's power through the vias over it and
the cells' power spread evenly. The probe run gives the top's drop at those vias, and a second
run with the slices as blocks, as sign-off sees them, gives the drop at each slice's one pin
node. On the earlier array this setup reads within 0.1 mV of release 1.2's sign-off at every
slice's node, and its probe run 0.1 mV above release 1.2's own probe run on VDD and 0.9 mV
above it on VSS. The slice's own worst drop is release 1.2's sign-off figure.

.. list-table::
   :header-rows: 1

   * - Rail
     - Figure
     - Earlier array (mV)
     - Present array (mV)
     - Present, at 1.25 x peak
   * - VDD
     - Top at its M6 straps, slices as blocks
     - 2.49
     - 4.21
     - 0.75%
   * - VDD
     - Top at the slice pin nodes, worst instance
     - 2.79 (``u_slice_7``)
     - 4.19 (``u_slice_7``)
     - 0.75%
   * - VDD
     - Top at the slice pins, probe run, worst instance
     - 7.99 (``u_slice_2``)
     - 12.09 (``u_slice_7``)
     - 2.16%
   * - VDD
     - Probe run plus the slice's own 2.75 mV
     - 10.74
     - 14.84
     - 2.65%
   * - VSS
     - Top at its M6 straps, slices as blocks
     - 3.69
     - 5.77
     - 1.03%
   * - VSS
     - Top at the slice pin nodes, worst instance
     - 4.17 (``u_slice_2``)
     - 6.38 (``u_slice_0``)
     - 1.14%
   * - VSS
     - Top at the slice pins, probe run, worst instance
     - 12.03 (``u_slice_7``)
     - 12.92 (``u_slice_0``)
     - 2.31%
   * - VSS
     - Probe run plus the slice's own 2.63 mV
     - 14.66
     - 15.55
     - **2.78%**

Margin
------

At 1.25 times peak the worst drop of the final layout is 2.90% (VSS, ``u_slice_0``), 0.10
points under the 3% limit, so the grid would carry 1.03 times that current before the limit.
This figure adds the top's worst drop at the slice's pins to the slice's own worst, which lie
in different places. The slice's own drop holds its share at peak (0.40% of 0.5%). The top's
drop at the slice pins does not hold its share on VSS in ``u_slice_0``, 1.92% against 1.9%,
and holds it on VDD (1.66%). Sign-off's view, with each slice as one node, reads 1.03% at the
top.
These figures rest on the SRAMs counted with their Liberty power and the specification's
estimate, 1.8 times the estimate alone. The bump lattice is the specification's and cannot be
made denser, so more room would have to come from M8, whose wires are at the minimum spacing,
or from the slice's M6 pins and M5 straps over the outer schedule and weight macros.

Open
----

* In every slice 42 of the VDD vias onto the M6 pins are slivers 0.04 um wide at the slice's
  east edge, where the first wire of the next VDD strap overhangs the outline. No deck has
  judged them on their own.
* Sign-off's top run ties each slice's pins into one node. On the final layout that view
  reads 3.14 to 4.25 mV on VDD and 4.53 to 6.59 mV on VSS there, against 7.66 to 13.43 mV in
  our probe run. The own targets script still adds sign-off's figure.
* One M7 to M8 via of VSS at the west edge is 0.288 um tall, where the single M7 wire that
  pdngen keeps there overlaps the lowest VSS M8 wire by that much. No deck has judged it yet.
