Top floorplan and power grid, first build
=========================================

This run built the top's outline, pins, fences and power grid around the slice abstract
written from the slice's placed database. It settled the die size, the strip heights and
how the upper straps are drawn.

Outline
-------

The die comes out at 679.104 x 319.680 um (393 x 1.728 um by 37 x 8.64 um) around the
slice outline of 76.032 x 259.2 um. The eight slices sit in R0 at x = 5.184 + 84.672 k
and y = 8.64 um, with 8.64 um channels. The top strip is 51.84 um high, from
y = 267.84 um. The port strip under the slices is 8.64 um and
not the planned 5 um, because a slice origin off the 8.64 um grid would put its M4 ring
pins and M6 supply pins off the top's tracks.

The floorplan puts every ``bf_*`` pin on the free M5 track nearest below the slice pin it
serves (2,408 pins), the strobe pins in the centre channel, fronthaul, pass-through in and
ring pins on M4 and M6 along the west side of the top strip, ``pt_out_*`` on the east side,
and clock, resets and scan on M5 along the north edge. Pins keep clear of the top's own M5
and M6 straps.

Upper straps
------------

The plan's straps of about 2 um on M7 and about 8 um on M8 and M9 cannot be single wires.
The technology LEF allows only the widths 0.032 to 0.544 um on M7 (``WIDTHTABLE``) and at
most 2 um on M8 and M9 (``MAXWIDTH 2.0``). Each M7 strap is therefore three wires of
0.544 um at minimum spacing (1.776 um), and each M8 or M9 rail is five wires of 1.6 um on a
2.6 um pitch (8 um of metal, 12 um overall).

Our first grid laid each wire of a group with its own ``add_pdn_stripe``. pdngen kept only
every other wire of the group, without a message:

.. code-block:: text

   7.752 9.352 VDD M9 11.49 273.49
   12.952 14.552 VDD M9 11.49 273.49
   18.152 19.752 VDD M9 11.49 273.49

One call for the whole group, with the net repeated in ``-nets`` (``{VDD VDD VDD VDD VDD}``),
lays all five wires, and the same form gives the M7 pairs. The first build also left the
south rail of the outer row half outside the die with its vias removed:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (679.104um, 0.009um), layer: M2.

The core now stops one row short of the south and north edges.

Result
------

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - VDD and VSS
     - all shapes connected (``PSM-0040``)
   * - Bumps
     - 98 VDD and 78 VSS on a 50 um pitch
   * - IR source points
     - 1,470 VDD and 1,170 VSS, each on an M9 wire of its net
   * - Slices
     - all eight meet the grid alike, 2,205 M6 to M7 vias each

The bumps and rails are laid out in "Bump and strap map of cpd_top". The grid stage checks
the last two rows itself. Both checks were seen to fail on a bad input: a source point
moved into the gap between two M9 wires, and ``u_slice_3`` turned to MY.

.. code-block:: text

   Error: pdn.tcl, 159 source point (10.650, 9.840) of VDD is on no M9 wire of VDD
   Error: pdn.tcl, 121 u_slice_3 meets the grid differently from u_slice_0 (2205 against 2205 M6 to M7 vias)

Not checked
-----------

No IR analysis, DRC or routing was run on this grid. The cut pitches of the M6 to M7 and
M8 to M9 vias follow the kit's known spacing problems, but no deck has judged them yet.
The slice abstract came from the slice's placed database, before its clock tree and
routing.
