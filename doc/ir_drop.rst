Static IR drop
==============

Every cell draws its supply from the bumps of its rail, through the top's M9, M8 and M7
straps. A cell in a slice is fed on from there through the slice's M6 supply pins, its M5
straps and its M1 and M2 rails. We analyze the two levels apart and add their drops for each
slice instance. The top is fed only at points on M9 under its bump pads, 15 under each (the
``power.sources`` of its sign-off configuration). The slice is fed at its
42 M6 pins of each rail. Both analyses are static, on the routed grid, at the 0.7 V of the
typical corner and with the kit's layer and via resistances. The grid itself is laid out in
"Bump and strap map of cpd_top", and its sizing in "Power grid sizing".

The limit is the specification's 3% per rail at 1.25 times peak power. A static solution is
linear in the currents, so the drop at 1.25 times peak is 1.25 times the drop at peak. One
run of ours at 1.25 times confirms it (below).

The figures below are those of release 1.4 (run record "Release 1.4: faults at the ports mended,
one bump lattice, slice power at peak"), whose layout is commit 85f65b5. Power and the drops with
the slices as blocks come from the sign-off of each level with the release bars in that record's
fourth run, which gave the figures of the third run to the last digit. The drop table, the top's
drop at the slice pins and the two maps come from ``make top-ir-maps`` on the final databases
and the results of that sign-off. Two
figures have not been made again since our first probe run, on an earlier layout and bump array.
These are the run at 1.25 times peak and the comparison of our setup with sign-off's slices as
blocks.

Power
-----

Peak power is the testbench's sustained workload (``test=workload``): the 64-beam weight
burst into every slice while all eight read ports read in every cycle. Sign-off takes the
activity of the final netlist from that run, between the ``burst_start_ns`` and
``burst_end_ns`` that it prints, and computes power at TT with the extracted parasitics. Both
levels' configurations set this window. The top counts each slice instance at the power of the
slice's own sign-off run, and our probe run and the own check take the slice's currents and
drop from that run's IR results, so every figure of a slice rests on its power over the burst.

.. list-table::
   :header-rows: 1

   * - Level or instance
     - Power (mW)
     - Current a rail at 0.7 V (mA)
     - Activity over
     - Run
   * - ``cpd_top``, its own cells
     - 32.78
     - 46.8
     - the burst, 9,563 to 10,738 ns
     - top sign-off, release 1.4
   * - Each of ``u_slice_0`` to ``u_slice_7``
     - 45.09
     - 64.4
     - the burst, 9,563 to 10,738 ns
     - slice sign-off, release 1.4, as the top's sign-off counts it
   * - ``cpd_top`` with its eight slices, peak
     - 393.51
     - 562.2
     -
     - top sign-off, release 1.4
   * - The same at 1.25 times peak
     - 491.9
     - 702.7
     -
     -
   * - ``cpd_slice``, its own run
     - 45.09, of which 5.14 in cells and 39.95 in SRAMs
     - 64.4
     - the burst, 9,563 to 10,738 ns
     - slice sign-off, release 1.4

Every copy of the slice counts with the same power, that of its own run, which is taken from
``u_slice_0`` in the top's testbench. The plan had estimated 376 mW (176 mW of SRAM and about
200 mW of logic). The logic came out far lower (74 mW in all), and the SRAMs far higher, as
the next table shows.

SRAM power (estimates)
~~~~~~~~~~~~~~~~~~~~~~

The specification counts each 64x256 at 5 mW and each 256x64 at 3 mW with one access per
cycle. Sign-off adds these figures (``power.macro_mw`` of the slice's limits) to the
Liberty power of each macro at the workload's activity, so every SRAM counts with both.
The SRAM views are typical only, so all power and IR figures here are estimates.

.. list-table::
   :header-rows: 1

   * - Macro
     - A slice
     - Estimate (mW)
     - Liberty (mW)
     - Counted (mW)
   * - ``fakeram7_64x256`` (``u_wt_0``, ``u_wt_1``)
     - 2
     - 5
     - 3.00
     - 8.00
   * - ``fakeram_256x64`` (``u_sched_0`` to ``u_sched_3``)
     - 4
     - 3
     - 2.99
     - 5.99
   * - All six of a slice
     - 6
     - 22
     - 17.95
     - 39.95
   * - All 48
     - 48
     - 176
     - 143.6
     - 319.6

Counting both makes the SRAM current 1.8 times the specification's, so the drops below are
on the safe side.

Two analyses of the top
-----------------------

Sign-off's top run sees each slice as a block. The solver joins the middles of all the
slice's M6 pins into one node and draws the slice's whole current there, so the pins of a
slice share one voltage and the current spreads over them as the grid likes best. That
hides the drop where a slice draws much current on a small area, under its SRAMs.

Our own run (``scripts/ir/top_ir.tcl``) solves the top again from the same source points,
with the top's cells at sign-off's power. Each slice instance becomes its M6 pins as plain
wires, and a probe cell on each of its 588 M5 to M6 vias a rail draws the current that the
slice's own sign-off run sends through that via (64.4 mA a slice in release 1.4). The probes
then give the top's drop at every point where the slice takes its current. In our first probe
run, on an earlier layout, the same setup with the slices as blocks read the slices' pins
within 0.02 mV of sign-off and the top's worst cell 0.4 mV lower (6.28 against 6.66 mV on VDD,
7.45 against 7.64 mV on VSS). That comparison has not been repeated since.

In release 1.4 the probe run reads the top's worst cell higher than sign-off, 7.77 against
5.70 mV on VDD and 7.89 against 7.24 mV on VSS. Its worst cells are row-end cells in the
channels between slices (``PHY_EDGE_ROW_591_3_Left_11402`` at (167.0, 159.8) um between
``u_slice_1`` and ``u_slice_2``, ``PHY_EDGE_ROW_590_7_Left_4217`` at (505.7, 159.6) um between
``u_slice_5`` and ``u_slice_6``). They share the M7 straps with the schedule macros beside
them, whose current the probe run draws where the macros lie and sign-off spreads over the
slice's pins.

Drop
----

For the top's cells the table gives the worst cell of each run of the top, and the total
takes the higher. For a slice instance sign-off gives the drop at its one pin node and our
run the worst of its probes, which lie over the SRAMs. The total adds the worst probe to the
slice's own worst drop, although the two lie in different places, so it overstates the drop.
The slice's own worst lies at the clock buffer of the schedule macro ``u_sched_2``
(``clkbuf_sram_u_sched_2_u_ram``), at (55.7, 156.1) um in its own frame for VDD and (55.7,
156.3) um for VSS.

.. list-table::
   :header-rows: 1

   * - Rail
     - Where
     - Top, sign-off (mV)
     - Top, probe run (mV)
     - Slice (mV)
     - Total (mV)
     - At peak
     - At 1.25 x peak
   * - VDD
     - ``cpd_top`` cells, worst at ``clkbuf_5_14_0_clk`` (297.2, 277.6)
     - 5.70
     - 7.77
     -
     - 7.77
     - 1.11%
     - 1.39%
   * - VDD
     - ``u_slice_0``
     - 3.51
     - 8.47
     - 2.66
     - 11.13
     - 1.59%
     - 1.99%
   * - VDD
     - ``u_slice_1``
     - 3.68
     - 9.48
     - 2.66
     - 12.14
     - 1.73%
     - 2.17%
   * - VDD
     - ``u_slice_2``
     - 3.14
     - 9.14
     - 2.66
     - 11.80
     - 1.69%
     - 2.11%
   * - VDD
     - ``u_slice_3``
     - 3.85
     - 9.77
     - 2.66
     - 12.43
     - 1.78%
     - 2.22%
   * - VDD
     - ``u_slice_4``
     - 3.77
     - 9.56
     - 2.66
     - 12.22
     - 1.75%
     - 2.18%
   * - VDD
     - ``u_slice_5``
     - 3.85
     - 8.31
     - 2.66
     - 10.97
     - 1.57%
     - 1.96%
   * - VDD
     - ``u_slice_6``
     - 3.60
     - 7.66
     - 2.66
     - 10.33
     - 1.48%
     - 1.84%
   * - VDD
     - ``u_slice_7``
     - 4.25
     - 11.62
     - 2.66
     - 14.29
     - 2.04%
     - 2.55%
   * - VSS
     - ``cpd_top`` cells, worst at ``wire11957`` (316.2, 252.4)
     - 7.24
     - 7.89
     -
     - 7.89
     - 1.13%
     - 1.41%
   * - VSS
     - ``u_slice_0``
     - 6.59
     - 13.43
     - 2.83
     - 16.26
     - 2.32%
     - **2.90%**
   * - VSS
     - ``u_slice_1``
     - 6.27
     - 9.66
     - 2.83
     - 12.49
     - 1.78%
     - 2.23%
   * - VSS
     - ``u_slice_2``
     - 6.27
     - 7.97
     - 2.83
     - 10.80
     - 1.54%
     - 1.93%
   * - VSS
     - ``u_slice_3``
     - 5.46
     - 9.61
     - 2.83
     - 12.44
     - 1.78%
     - 2.22%
   * - VSS
     - ``u_slice_4``
     - 5.36
     - 10.39
     - 2.83
     - 13.22
     - 1.89%
     - 2.36%
   * - VSS
     - ``u_slice_5``
     - 4.53
     - 9.82
     - 2.83
     - 12.65
     - 1.81%
     - 2.26%
   * - VSS
     - ``u_slice_6``
     - 5.27
     - 10.10
     - 2.83
     - 12.93
     - 1.85%
     - 2.31%
   * - VSS
     - ``u_slice_7``
     - 5.58
     - 9.42
     - 2.83
     - 12.25
     - 1.75%
     - 2.19%

Both rails meet the 3% limit at 1.25 times peak in the top and in every instance. The worst
is VSS in ``u_slice_0`` at 2.90%, 0.10 points under the limit. The top alone drops 13.43 mV
there in the probe run, at (5.5, 133.2) um in the slice's frame, over the west schedule macros,
and the slice's own worst lies beside ``u_sched_2``. Both figures are from ``make top-ir-maps``
on the final databases and sign-off results of release 1.4.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak
     - VDD at peak
     - VSS at peak
     - Run
   * - Top, from the bumps to its cells
     - 1.9% (13.3 mV)
     - 0.81% (5.70 mV)
     - 1.03% (7.24 mV)
     - top sign-off, release 1.4
   * - Top, from the bumps to the slice pins
     - 1.9% (13.3 mV)
     - 1.66% (11.62 mV)
     - **1.92% (13.43 mV)**
     - our probe run, release 1.4
   * - Slice, from its M6 pins to its cells
     - 0.5% (3.5 mV)
     - 0.38% (2.66 mV)
     - 0.40% (2.83 mV)
     - slice sign-off, release 1.4

The top's drop at the slice pins of ``u_slice_0`` on VSS is 0.13 mV over the top's share of
1.9%. The share is our own split of the specification's limit, and the sum with the slice's
own drop stays within the 3% limit. Sign-off holds the top to its share with the slices as
blocks, where it reads 1.03%.

The outer slices read highest because each rail lacks a bump column near one die edge. The
14 columns of the lattice alternate by rail, so the VSS column nearest the west edge stands at
x = 64.552 um and the VDD column nearest the east edge 64.552 um from it. The west schedule and
weight macros of ``u_slice_0`` are then fed on VSS along M8 straps with no bump beyond them,
and the east ones of ``u_slice_7`` on VDD.

Drop maps
---------

.. image:: ir_drop_vdd.png
   :width: 100%

.. image:: ir_drop_vss.png
   :width: 100%

VDD above, VSS below, at peak power, on a 1 um grid that shows the worst point in each
square. The scale runs from 0 to 16 mV (2.29% of 0.7 V). The top strip and the channels
show the top's cells from our probe run. Over a slice each square shows the top's drop at the
nearest probe plus the slice's own drop at its cells there, and over the SRAMs (outlined in
white), which hold no cells, the top's drop alone. The black dots are the source points
under the bump pads, and the cross marks the worst square. In release 1.4 the worst square
of VDD reads 11.86 mV (1.69%) at (665.5, 187.5) um in ``u_slice_7``, and that of VSS 15.56 mV
(2.22%) at (21.5, 96.5) um in ``u_slice_0``, which is 2.12% and 2.78% at 1.25 times peak.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figures
     - Run
     - Command
   * - Top power, the top's drop with the slices as blocks
     - The top's sign-off with the release bars in the fourth run of release 1.4, on the layout of
       85f65b5 (its ``cpd_top/final.odb`` with the slice's final views)
     - ``make signoff-top`` (``signoff run signoff/cpd_top.toml --release``)
   * - Slice power and drop
     - The slice's sign-off with the release bars in the same run, on its ``cpd_slice/final.odb``
     - ``make signoff-slice`` (``signoff run signoff/cpd_slice.toml --release``)
   * - The top's drop at the slice pins, the drop table and the maps
     - Our probe run (``scripts/ir/top_ir.tcl``, then ``scripts/ir/drop_map.py``) on the
       final databases of release 1.4 and the two sign-off runs above
     - ``make top-ir-maps``
   * - VSS at 1.25 times peak (13.86 mV)
     - The solve step of our first probe run with ``POWER_SCALE=1.25``, on an earlier layout and
       bump array. It has not been run again since.
     - ``IR_STEP=solve POWER_SCALE=1.25 NET=VSS ... openroad scripts/ir/top_ir.tcl``
   * - Worst drop per rail at 1.25 times peak with sign-off's figure at the slice pins
     - Own targets script of release 1.4 on the two sign-off runs (``PASS ir_drop: VDD 1.23% at
       u_slice_7, VSS 1.68% at u_slice_0``). It adds sign-off's drop at a slice's pin node to the
       slice's own worst and does not read the probe run, so it reads lower than the drop table.
     - ``make own-targets``

Not covered
-----------

* The two levels are never solved as one network. The probes draw the currents that the
  slice's run finds with ideal M6 pins, so in a joint solution some current would shift to
  other pins through the slice's M5 straps, and the drop over the SRAMs would be a little lower.
* Current density is not judged. The largest current in one segment of sign-off's grid in
  release 1.4 is 2.57 mA in the top (VSS, on M8 at (57.5, 81.8) um) and 0.66 mA in the slice
  (a V5 via onto an M6 pin).
* IR is analyzed at the typical corner only.
