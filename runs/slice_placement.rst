First placements of the slice
=============================

These runs took the synthesized slice (``DESC_DEPTH = 24``, 259.2 um outline) through our
own stages to detailed placement: floorplan with macros, taps and pins, power grid, scan
flop swap, global placement, repair and detailed placement. Timing is at the slow corner
with scan flops and clock gates in, 5% OCV on cells and nets, 10% on the SRAMs, 28 ps of
setup uncertainty, ideal clocks and wires estimated from placement. Each stage ran at 4
threads, and the whole flow takes under 3 minutes after a synthesis of about 1.5 minutes.

.. image:: slice_place_dp.png
   :width: 220

The picture (``make slice-image IMAGE=runs/slice_place_dp.png``) shows the weight tables
stacked at the west edge with their pins (black) facing the read channel, the schedule
slots at the east edge, the south strip with the read port's registers, and the pins in
red. Standard cells are blue, taps light blue, halos light grey.

Bring-up
--------

Two faults were met while the stages were brought up, before the first synthesis of the
RTL. With rows up to the outline, the outermost rail lay on the die edge and got no via:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (0.000um, -0.009um) - (76.032um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

pdngen also removed the via stacks at both ends of every M5 strap (``PDN-0195``), where the
north and south pins lay on or next to the straps' tracks. We changed two things at once,
so the second fault is not pinned on either: the rows now stop one row (0.27 um) short of
the north and south edges, and the pin placement counts the free M5 tracks outside each
strap pair and a 0.1 um clearance and spreads the pins over those. Both faults are gone.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS after global placement (ps)
     - WNS after repair (ps)
     - WNS placed (ps)
     - TNS placed (ps)
   * - A
     - first run
     - -115.9
     - 10.8
     - 9.1
     - 0
   * - B
     - ``slice_id`` input delay 0
     - -115.9
     - 29.7
     - 29.0
     - 0
   * - C
     - read-port registers fenced in the south strip
     - -84.3
     - 11.6
     - 9.8
     - 0
   * - D
     - SLVT barred in synthesis (``slice_vt_density.rst``)
     - -318.5
     - 10.1
     - 8.3
     - 0
   * - E
     - ``scan_en`` behind its port buffer, free in the flow
     - -1087.6
     - 11.2
     - 8.8
     - 0

In run A the ten worst paths all started at ``slice_id``, which we had budgeted like the
``dist_*`` inputs (350 ps). The BFP unpacker derives its bit offset from it:

.. code-block:: text

   Startpoint: slice_id[2] (input port clocked by clk)
   Endpoint: u_bfp_unpack.beat_group[4]$_DFFE_PP_
   9.14   slack (MET)

The top ties ``slice_id`` to a constant beside the pins, so it has no arrival to budget.
Run B gave it an input delay of 0. Sign-off wants every input budget above zero, so the
constraints now give it a token 100 ps, and run D came out the same with either.

Runs A and B left the south strip almost empty: the output registers sat in the read
channel, up to 35 um from their pins. An inclusive region did not help, since global and
detailed placement ignore it (226 of 301 registers stayed outside). Run C fences the
read port's request and output registers, their port buffers and the inverter or gate
between them (892 cells) into the strip as an exclusive region. The placer now gathers
them under the channel's mouth. Other cells stay out of the strip, which costs 5% of the
rows. The worst path moved into the schedule writer.

Run D still had every SE pin on the ``scan_en`` port net itself, 4,549 loads with no buffer,
because the scan stage joined them to the net of the port and not to the net behind its
port buffer. Repair left that net alone, since the constraints hold ``scan_en`` by case
analysis. In run E the SE pins join the clock gates' test enable behind the port buffer,
and the flow (not sign-off) lifts the case analysis and gives ``scan_en`` an input delay of
0, so that repair buffers it like any other net. A first try with the broadcast's 350 ps
ended at 6.5 ps after repair had worked on 4,367 SE endpoints, although no mode of
sign-off times that path. Repair built the tree as a chain of
eleven large buffers (``BUFx16f`` and ``BUFx24``, 566 ps to the farthest SE pin), which
made the -1087.6 ps after ``repair_design``. ``repair_timing`` then recovered.

Run E is the committed flow. Its worst paths:

.. code-block:: text

   worst path: slack 8.8 ps from u_sched_0.u_ram/rd_out[58] to u_sched_3.u_ram/wd_in[43], 11 cells deep
   u_bfp_unpack.done_width[8] -> buffer chain (4 levels) -> u_bfp_unpack.word[135]              slack 8.3 (run D)
   u_sched_writer.target[0] -> buffer tree (5 levels) -> write merge -> u_sched_0.u_ram/wd_in[25]   slack 9.8 (run C)
   u_sched_0.u_ram/rd_out[30] -> entry select -> u_wt_0.u_ram/addr_in[4]                          slack 240.1 (run C)

The schedule writer's read-modify-write goes from one schedule macro's read data through
the claim check and merge into the write data of the same or another macro in one cycle.
The writer has two cycles a word, so a register on the read data would give that path a
cycle of its own. The two paths below it begin at a register with a wide fanout
(``done_width``, ``target``) that repair splits into a chain of four or five buffers, about
250 ps. A copy of each register for each group of loads would give that time back. The
read port's cycle 2, which the plan names as the hazard, has 240 ps to spare with ideal
clocks: the derated SRAM clock-to-output is 239.8 ps, as the plan assumed.

Placed figures of run E
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed instances
     - 33,660 (6 macros, 2,660 taps and end caps, 4,559 ties, 26,435 other cells)
   * - Vt of the cells
     - RVT 86.4%, LVT 12.2%, SLVT 1.3%
   * - Utilization (cells, taps and macros over the core)
     - 51.2% (4,144 um2 of cells, 5,921 um2 of SRAM, 19,666 um2 of core)
   * - Floorplan check
     - all targets met

A later run (F) of the same flow on the RTL as it stands now (24,976 cells at synthesis,
3,367.8 um2) gave 8.0 ps and no negative slack, with 33,232 placed instances, 51.0%
utilization and 2.3% SLVT. Its worst path runs from ``u_slot_state.live_same[8]`` to
``u_desc_buffer.candidates[18]``, 13 cells deep. The outline rule still gives 259.2 um.

4,553 of the ties hold the SI pins low until the chains are stitched, and they leave
then (about 200 um2, one point of utilization). Eight slices of this size and the top's
own 30,000 or so come to about 299,000 placed instances against the plan's 193,000. The plan's
figure counts synthesized cells: taps, ties and repair buffers come on top, and the slice
is 15% over its estimate.

Not done or not checked
-----------------------

Hold is not repaired or reported before the clock tree. The chains are not stitched, so
shift timing is open. The ``scan_en`` tree is larger than it needs to be. Global routing
of run D shows overflow at the SRAM pin faces (``slice_vt_density.rst``), and detailed
routing was not run.
