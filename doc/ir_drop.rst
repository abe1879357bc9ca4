Static IR drop
==============

Every cell draws its supply from the bump array of its rail, through the top's M9, M8 and M7
straps. A cell in a slice is fed on from there through the slice's M6 supply pins, its M5
straps and its M1 and M2 rails. We analyze the two levels apart and add their drops for each
slice instance. The top is fed only at the points of the bump pads on M9 (1,260 for VDD and
1,170 for VSS, the ``power.sources`` of its sign-off configuration). The slice is fed at its
42 M6 pins of each rail. Both analyses are static, on the routed grid, at the 0.7 V of the
typical corner and with the kit's layer and via resistances. The grid itself is laid out in
"Bump and strap map of cpd_top", and its sizing in "Power grid sizing".

The limit is the specification's 3% per rail at 1.25 times peak power. A static solution is
linear in the currents, so the drop at 1.25 times peak is 1.25 times the drop at peak. One
run of ours at 1.25 times confirms it (below).

The current final databases are the top's routing pass (``build/cpd_top/final.odb``) and the
slice after its ECO stage (``build/cpd_slice/final.odb``). The final run writes both again,
and its sign-off and a new run of ``make top-ir-maps`` replace every figure below.

Power
-----

Peak power is the testbench's sustained workload (``test=workload``): the 64-beam weight
burst into every slice while all eight read ports read in every cycle. Sign-off takes the
activity of the final netlist from that run and computes power at TT with the extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Level or instance
     - Power (mW)
     - Current a rail at 0.7 V (mA)
     - Activity over
     - Run
   * - ``cpd_top``, its own cells
     - 35.3
     - 50.5
     - the burst, 9,563 to 10,738 ns
     - top sign-off
   * - Each of ``u_slice_0`` to ``u_slice_7``
     - 43.94
     - 62.8
     - the whole workload, 17.6 us
     - the slice's sign-off of the routing pass, as the top's sign-off counts it
   * - ``cpd_top`` with its eight slices, peak
     - 386.9
     - 552.7
     -
     - top sign-off
   * - The same at 1.25 times peak
     - 483.6
     - 690.8
     -
     -
   * - ``cpd_slice`` after its ECO stage
     - 43.92, of which 3.98 in cells and 39.94 in SRAMs
     - 62.7
     - the whole workload, 17.6 us
     - slice ECO sign-off

Every copy of the slice counts with the same power, that of its own run, which is taken from
``u_slice_0`` in the top's testbench. The plan had estimated 376 mW (176 mW of SRAM and about
200 mW of logic). The logic came out far lower (67 mW in all), and the SRAMs far higher, as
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
wires, and a probe cell on each of its 630 M5 to M6 vias a rail draws the current that the
slice's own sign-off run sends through that via (62.7 mA a slice). The probes then give the
top's drop at every point where the slice takes its current. With the slices as blocks
instead, the same setup reads the slices' pins within 0.02 mV of sign-off and the top's worst
cell 0.4 mV lower (6.28 against 6.66 mV on VDD, 7.45 against 7.64 mV on VSS).

Drop
----

For the top's cells the table gives the worst cell of each run of the top, and the total
takes the higher. For a slice instance sign-off gives the drop at its one pin node and our
run the worst of its probes, which lie over the SRAMs. The total adds the worst probe to the
slice's own worst drop, although the two lie in different places, so it overstates the drop.
The slice's own worst lies beside the schedule macro ``u_sched_3``, at (56.2, 199.3) um in
its own frame for VDD and (55.7, 199.0) um for VSS.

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
     - ``cpd_top`` cells, worst at ``clkbuf_leaf_60_clk_regs`` (237.1, 301.3)
     - 6.66
     - 6.24
     -
     - 6.66
     - 0.95%
     - 1.19%
   * - VDD
     - ``u_slice_0``
     - 2.69
     - 6.20
     - 2.75
     - 8.95
     - 1.28%
     - 1.60%
   * - VDD
     - ``u_slice_1``
     - 2.57
     - 6.82
     - 2.75
     - 9.57
     - 1.37%
     - 1.71%
   * - VDD
     - ``u_slice_2``
     - 2.24
     - 7.84
     - 2.75
     - 10.59
     - 1.51%
     - **1.89%**
   * - VDD
     - ``u_slice_3``
     - 2.54
     - 6.81
     - 2.75
     - 9.56
     - 1.37%
     - 1.71%
   * - VDD
     - ``u_slice_4``
     - 2.65
     - 6.60
     - 2.75
     - 9.35
     - 1.34%
     - 1.67%
   * - VDD
     - ``u_slice_5``
     - 2.19
     - 7.53
     - 2.75
     - 10.28
     - 1.47%
     - 1.84%
   * - VDD
     - ``u_slice_6``
     - 2.47
     - 7.04
     - 2.75
     - 9.78
     - 1.40%
     - 1.75%
   * - VDD
     - ``u_slice_7``
     - 2.74
     - 5.85
     - 2.75
     - 8.60
     - 1.23%
     - 1.54%
   * - VSS
     - ``cpd_top`` cells, worst at ``wire13338`` (7.5, 257.9)
     - 7.64
     - 7.18
     -
     - 7.64
     - 1.09%
     - 1.36%
   * - VSS
     - ``u_slice_0``
     - 4.10
     - 10.42
     - 2.55
     - 12.97
     - 1.85%
     - 2.32%
   * - VSS
     - ``u_slice_1``
     - 3.76
     - 8.68
     - 2.55
     - 11.23
     - 1.60%
     - 2.01%
   * - VSS
     - ``u_slice_2``
     - 4.13
     - 6.36
     - 2.55
     - 8.92
     - 1.27%
     - 1.59%
   * - VSS
     - ``u_slice_3``
     - 4.03
     - 8.21
     - 2.55
     - 10.76
     - 1.54%
     - 1.92%
   * - VSS
     - ``u_slice_4``
     - 3.63
     - 8.85
     - 2.55
     - 11.40
     - 1.63%
     - 2.04%
   * - VSS
     - ``u_slice_5``
     - 4.07
     - 7.06
     - 2.55
     - 9.61
     - 1.37%
     - 1.72%
   * - VSS
     - ``u_slice_6``
     - 3.99
     - 7.12
     - 2.55
     - 9.67
     - 1.38%
     - 1.73%
   * - VSS
     - ``u_slice_7``
     - 3.87
     - 11.08
     - 2.55
     - 13.64
     - 1.95%
     - **2.44%**

Both rails meet the 3% limit at 1.25 times peak in the top and in every instance. The worst
is VSS in ``u_slice_7`` at 2.44%, under the schedule macro ``u_sched_2`` at its east edge.
The same place is the worst square of the VSS map, where the top alone drops 11.08 mV. Our
run at 1.25 times peak reads 13.86 mV there, 1.25 times as much. Each level also keeps to its
share of the plan:

.. list-table::
   :header-rows: 1

   * - Level
     - Share at peak
     - VDD at peak
     - VSS at peak
     - Run
   * - Top, from the bumps to its cells
     - 1.9% (13.3 mV)
     - 0.95% (6.66 mV)
     - 1.09% (7.64 mV)
     - top sign-off
   * - Top, from the bumps to the slice pins
     - 1.9% (13.3 mV)
     - 1.12% (7.84 mV)
     - 1.58% (11.08 mV)
     - our probe run
   * - Slice, from its M6 pins to its cells
     - 0.5% (3.5 mV)
     - 0.39% (2.75 mV)
     - 0.36% (2.55 mV)
     - slice ECO sign-off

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
under the bump pads, and the cross marks the worst square.

Runs
----

.. list-table::
   :header-rows: 1

   * - Figures
     - Run
     - Command
   * - Top power, the top's drop with the slices as blocks
     - Sign-off of the top's routing pass, whole run (``build/signoff/cpd_top``), on
       ``build/cpd_top/final.odb`` with the slice's views of its routing pass
     - ``signoff run signoff/cpd_top.toml``
   * - Slice power and drop
     - Sign-off of the slice after its ECO stage, whole run (``build/signoff/cpd_slice``),
       on ``build/cpd_slice/final.odb``
     - ``signoff run signoff/cpd_slice.toml``
   * - The top's drop at the slice pins, the drop table and the maps
     - Our probe run (``scripts/ir/top_ir.tcl``, then ``scripts/ir/drop_map.py``) on the
       top's routing pass and the two sign-off runs above, in ``build/own/top_ir``
     - ``make top-ir-maps``
   * - VSS at 1.25 times peak (13.86 mV)
     - The solve step of the probe run with ``POWER_SCALE=1.25``
     - ``IR_STEP=solve POWER_SCALE=1.25 NET=VSS ... openroad scripts/ir/top_ir.tcl``
   * - Worst drop per rail at 1.25 times peak with sign-off's figure at the slice pins
     - Own targets script on the two sign-off runs (``PASS ir_drop: VDD 1.19% at cpd_top,
       VSS 1.36% at cpd_top``). It does not yet read the probe run.
     - ``make own-targets``

Not covered
-----------

* The slice's sign-off counts its activity over the whole workload (17.6 us), while the top
  counts its own over the burst. The slice's cells draw 3.98 mW of its 43.92 mW, and its
  SRAMs count at one access per cycle whatever the window, so the burst can move the slice
  little, but its power over the burst alone has not been measured.
* The top's sign-off ran before the slice's ECO and counts each slice at 43.94 mW, the power
  of the slice's routing pass. The probe run uses the slice after its ECO (43.92 mW).
* The two levels are never solved as one network. The probes draw the currents that the
  slice's run finds with ideal M6 pins, so in a joint solution some current would shift to
  other pins through the slice's M5 straps, and the drop over the SRAMs would be a little lower.
* Current density is not judged. The largest current in one segment of sign-off's grid is
  1.35 mA in the top (VDD) and 0.66 mA in the slice.
* IR is analyzed at the typical corner only.
