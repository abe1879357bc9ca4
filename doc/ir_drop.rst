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

The figures below are those of release 1.2 (commit b6514c3), the build of run record "Release
1.2: both levels built by make signoff, with ring_clk's register branch at its root". It differs
from release 1.1 only in the top's clock trees. Power and the drops with the slices as blocks come
from that build's release run of sign-off on each level. The drop table, the top's drop at the
slice pins and the two maps come from ``make top-ir-maps`` on that build's final databases and
sign-off results. The slice's layout and netlist are those of release 1.0, and its sign-off
figures have not changed. Two figures have not been made again since our first probe run, on the
top's routing pass and the slice after its ECO stage. These are the run at 1.25 times peak and
the comparison of our setup with sign-off's slices as blocks. The grid scripts have not changed
since that run.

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
     - 32.5
     - 46.4
     - the burst, 9,563 to 10,738 ns
     - top sign-off, release 1.2
   * - Each of ``u_slice_0`` to ``u_slice_7``
     - 43.97
     - 62.8
     - the whole workload, 18.2 us
     - slice sign-off, release 1.2, as the top's sign-off counts it
   * - ``cpd_top`` with its eight slices, peak
     - 384.2
     - 548.9
     -
     - top sign-off, release 1.2
   * - The same at 1.25 times peak
     - 480.3
     - 686.1
     -
     -
   * - ``cpd_slice``, its own run
     - 43.97, of which 4.03 in cells and 39.94 in SRAMs
     - 62.8
     - the whole workload, 18.2 us
     - slice sign-off, release 1.2

Every copy of the slice counts with the same power, that of its own run, which is taken from
``u_slice_0`` in the top's testbench. The plan had estimated 376 mW (176 mW of SRAM and about
200 mW of logic). The logic came out far lower (65 mW in all), and the SRAMs far higher, as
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
     - 2.99
     - 7.99
   * - ``fakeram_256x64`` (``u_sched_0`` to ``u_sched_3``)
     - 4
     - 3
     - 2.99
     - 5.99
   * - All six of a slice
     - 6
     - 22
     - 17.94
     - 39.94
   * - All 48
     - 48
     - 176
     - 143.5
     - 319.5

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
slice's own sign-off run sends through that via (62.8 mA a slice in release 1.2). The probes
then give the top's drop at every point where the slice takes its current. In our first probe
run, on the top's routing pass, the same setup with the slices as blocks read the slices' pins
within 0.02 mV of sign-off and the top's worst cell 0.4 mV lower (6.28 against 6.66 mV on VDD,
7.45 against 7.64 mV on VSS). That comparison has not been repeated since. In release 1.2 the
probe run finds the same worst cell of the top as sign-off, 0.07 mV lower on VDD and 0.09 mV
lower on VSS.

Drop
----

For the top's cells the table gives the worst cell of each run of the top, and the total
takes the higher. For a slice instance sign-off gives the drop at its one pin node and our
run the worst of its probes, which lie over the SRAMs. The total adds the worst probe to the
slice's own worst drop, although the two lie in different places, so it overstates the drop.
The slice's own worst lies at (56.2, 199.3) um in its own frame for VDD, at a flop of the
descriptor buffer beside the schedule macro ``u_sched_3``, and at (55.7, 156.3) um for VSS, at
the clock buffer of ``u_sched_2``.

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
     - ``cpd_top`` cells, worst at ``clkbuf_5_14_0_clk`` (297.4, 277.0)
     - 5.33
     - 5.26
     -
     - 5.33
     - 0.76%
     - 0.95%
   * - VDD
     - ``u_slice_0``
     - 2.68
     - 6.23
     - 2.75
     - 8.98
     - 1.28%
     - 1.60%
   * - VDD
     - ``u_slice_1``
     - 2.56
     - 6.96
     - 2.75
     - 9.71
     - 1.39%
     - 1.73%
   * - VDD
     - ``u_slice_2``
     - 2.24
     - 7.92
     - 2.75
     - 10.67
     - 1.52%
     - 1.91%
   * - VDD
     - ``u_slice_3``
     - 2.54
     - 6.68
     - 2.75
     - 9.43
     - 1.35%
     - 1.68%
   * - VDD
     - ``u_slice_4``
     - 2.65
     - 6.74
     - 2.75
     - 9.49
     - 1.36%
     - 1.69%
   * - VDD
     - ``u_slice_5``
     - 2.19
     - 7.60
     - 2.75
     - 10.35
     - 1.48%
     - 1.85%
   * - VDD
     - ``u_slice_6``
     - 2.47
     - 7.11
     - 2.75
     - 9.86
     - 1.41%
     - 1.76%
   * - VDD
     - ``u_slice_7``
     - 2.74
     - 5.98
     - 2.75
     - 8.73
     - 1.25%
     - 1.56%
   * - VSS
     - ``cpd_top`` cells, worst at ``clkbuf_5_15_0_clk`` (297.2, 276.8)
     - 5.35
     - 5.26
     -
     - 5.35
     - 0.76%
     - 0.96%
   * - VSS
     - ``u_slice_0``
     - 4.07
     - 10.33
     - 2.63
     - 12.96
     - 1.85%
     - 2.31%
   * - VSS
     - ``u_slice_1``
     - 3.76
     - 8.65
     - 2.63
     - 11.28
     - 1.61%
     - 2.02%
   * - VSS
     - ``u_slice_2``
     - 4.14
     - 6.37
     - 2.63
     - 9.00
     - 1.29%
     - 1.61%
   * - VSS
     - ``u_slice_3``
     - 4.03
     - 8.21
     - 2.63
     - 10.85
     - 1.55%
     - 1.94%
   * - VSS
     - ``u_slice_4``
     - 3.63
     - 8.84
     - 2.63
     - 11.47
     - 1.64%
     - 2.05%
   * - VSS
     - ``u_slice_5``
     - 4.07
     - 7.05
     - 2.63
     - 9.68
     - 1.38%
     - 1.73%
   * - VSS
     - ``u_slice_6``
     - 3.99
     - 7.11
     - 2.63
     - 9.74
     - 1.39%
     - 1.74%
   * - VSS
     - ``u_slice_7``
     - 3.87
     - 11.08
     - 2.63
     - 13.72
     - 1.96%
     - **2.45%**

Both rails meet the 3% limit at 1.25 times peak in the top and in every instance. The worst
is VSS in ``u_slice_7`` at 2.45%. The top alone drops 11.08 mV there in the probe run, over the
east schedule macros, and the slice's own worst lies beside ``u_sched_2``. Both figures are from
``make top-ir-maps`` on the final databases and sign-off results of release 1.2.

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak
     - VDD at peak
     - VSS at peak
     - Run
   * - Top, from the bumps to its cells
     - 1.9% (13.3 mV)
     - 0.76% (5.33 mV)
     - 0.76% (5.35 mV)
     - top sign-off, release 1.2
   * - Top, from the bumps to the slice pins
     - 1.9% (13.3 mV)
     - 1.13% (7.92 mV)
     - 1.58% (11.08 mV)
     - our probe run, release 1.2
   * - Slice, from its M6 pins to its cells
     - 0.5% (3.5 mV)
     - 0.39% (2.75 mV)
     - 0.38% (2.63 mV)
     - slice sign-off, release 1.2

The outer slices read highest on VSS because the VSS bump columns nearest the die's west
and east edges lie 34 um inside the outer edges of ``u_slice_0`` and ``u_slice_7``, so their
outer schedule macros are fed along an M8 rail with no bump beyond them. The outermost VDD
columns lie 9 um inside those edges.

Drop maps
---------

.. image:: ir_drop_vdd.png
   :width: 100%

.. image:: ir_drop_vss.png
   :width: 100%

VDD above, VSS below, at peak power, on a 1 um grid that shows the worst point in each
square. The scale runs from 0 to 12 mV (1.71% of 0.7 V). The top strip and the channels
show the top's cells from our probe run. Over a slice each square shows the top's drop at the
nearest probe plus the slice's own drop at its cells there, and over the SRAMs (outlined in
white), which hold no cells, the top's drop alone. The black dots are the source points
under the bump pads, and the cross marks the worst square. In release 1.2 the worst square
of VDD reads 9.92 mV (1.42%) at (191.5, 97.5) um in ``u_slice_2``, and that of VSS 11.08 mV
(1.58%) at (673.5, 161.5) um in ``u_slice_7``, which is 1.77% and 1.98% at 1.25 times peak.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figures
     - Run
     - Command
   * - Top power, the top's drop with the slices as blocks
     - The top's release run of sign-off at b6514c3 in release 1.2, on its ``cpd_top/final.odb``
       with the slice's final views (``signoff/cpd_top`` of the release 1.2 build folder)
     - ``make signoff`` (``signoff run signoff/cpd_top.toml --release``)
   * - Slice power and drop
     - The slice's release run of sign-off in release 1.2, on its ``cpd_slice/final.odb``, with
       the layout and netlist of release 1.0 (``signoff/cpd_slice`` of the same folder)
     - ``make signoff`` (``signoff run signoff/cpd_slice.toml --release``)
   * - The top's drop at the slice pins, the drop table and the maps
     - Our probe run (``scripts/ir/top_ir.tcl``, then ``scripts/ir/drop_map.py``) on the
       final databases of release 1.2 and the two sign-off runs above (``own/top_ir`` of the
       same folder)
     - ``make top-ir-maps``
   * - VSS at 1.25 times peak (13.86 mV)
     - The solve step of our first probe run with ``POWER_SCALE=1.25``, on the top's routing
       pass and the slice after its ECO stage. It has not been run again since.
     - ``IR_STEP=solve POWER_SCALE=1.25 NET=VSS ... openroad scripts/ir/top_ir.tcl``
   * - Worst drop per rail at 1.25 times peak with sign-off's figure at the slice pins
     - Own targets script of release 1.2 on the two sign-off runs (``PASS ir_drop: VDD 0.98%
       at u_slice_7, VSS 1.21% at u_slice_2``). It adds sign-off's drop at a slice's pin node
       to the slice's own worst and does not read the probe run, so it reads lower than the
       drop table.
     - ``make own-targets``

Not covered
-----------

* The slice figures above are release 1.2's, whose slice sign-off counted the activity over
  the whole workload (18.2 us). The slice's cells draw 4.03 mW of its 43.97 mW, and its SRAMs
  count at one access per cycle whatever the window, so the burst can move the slice little.
* The two levels are never solved as one network. The probes draw the currents that the
  slice's run finds with ideal M6 pins, so in a joint solution some current would shift to
  other pins through the slice's M5 straps, and the drop over the SRAMs would be a little lower.
* Current density is not judged. The largest current in one segment of sign-off's grid in
  release 1.2 is 1.35 mA in the top (VDD) and 0.66 mA in the slice.
* IR is analyzed at the typical corner only.
