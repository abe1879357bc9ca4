Release 1.0
===========

Release 1.0 is commit 5d34d7b. Both levels were built from a clean checkout with an empty build folder
and signed off with the release bars; the hand-off views and the project's own checks ran on the same
databases.

How it ran
----------

1. A clean clone of commit 8d2a1e1, with ``build`` a link to an empty folder, ran ``make signoff``
   (8 threads, pinned by the Makefile) from 23:55 to 02:16 (UTC): synthesis of both levels, every stage
   of the slice to its GDS and its views, every stage of the top to its GDS. Its sign-off step stopped
   at once: ``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of its
   own``, since that commit's recipe passed ``--release`` and ``--record`` together. The hand-off and
   the own checks that followed had no sign-off to read.
2. Commit 5d34d7b gives the recipe ``--release`` alone and changes no stage script or constraint (the
   commits after 8d2a1e1 touch the Makefile's sign-off recipe, the own checks and documents). The same
   clone, checked out at 5d34d7b, ran ``make signoff SIGNOFF_TOP_JOBS=8 SIGNOFF_RUN_JOBS=3`` from 02:37:
   make rebuilt nothing (``make -n`` listed only the two sign-off commands), ran ``signoff run
   --release`` on both levels side by side, then ``make handoff`` and ``make own``.

A second clean clone of 5d34d7b was started at 01:32 to run the whole ``make signoff`` in one go. It was
stopped at its slice's ECO stage at 02:37, when the kernel killed the top's sign-off of step 2's first
attempt for want of memory (both runs, an experiment's DRC and four Verilator builds side by side); the
sign-off step was then started again alone, with fewer jobs.

Same databases as run E
-----------------------

Every stage summary that the build wrote equals the one of the databases signed off before (the slice
of run record "Both levels rebuilt from the committed flow" and the top of run E in run record "Top: the
slice's views with derated setup and hold ..."): ``cmp`` finds ``6_final.v`` and ``6_final.def`` of both
levels identical, and ``reports/5_5_clock_slew.summary`` of the slice and ``5_3_eco``, ``5_4_eco`` and
``5_5_eco`` summaries of the top identical. The GDS files have the same size and differ in 1,456 bytes
(slice) and 1,648 bytes (top), which were not compared record by record (a GDS structure carries the
date it was written). The layout picture of the release's top, written by ``flow/common/layout_image.py`` from its
``final.odb``, is byte for byte ``runs/top_views_trim_pass.png``.

Sign-off with the release bars
------------------------------

::

    SIGNOFF PASS cpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpd_top: 31 passed; not applicable: frozen, antenna, faults

Both runs' ``record`` check passes: every recorded figure lies within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``cpd_slice``
     - ``cpd_top``
   * - Setup, func at SS
     - +6.6 ps
     - +12.2 ps
   * - Hold, func at FF
     - +1.5 ps
     - +5.1 ps
   * - Setup, shift at SS
     - +187.4 ps
     - +323.8 ps
   * - Port register skew
     - 27.9 ps
     - 28.2 ps
   * - Clock slew
     - 59.88 ps
     - 48.3 ps
   * - Power at the workload
     - 43.97 mW
     - 384.7 mW
   * - Static IR drop, worst rail
     - 0.39% (2.75 mV)
     - 0.93% (6.49 mV)
   * - Routing, DRC, LVS
     - 0 violations, 0 shorts, pass, pass
     - 0 violations, 0 shorts, pass, pass
   * - Die area
     - 18,393.7 um2
     - 205,361.0 um2

Own checks
----------

``make own`` on the release's sign-off (``OWN_THREADS=6``, beside the hand-off), in the order it runs::

    PASS fourstate: 3594 core and 336 ring cycles, 3320 responses, RTL
    PASS scan_shift: 36 chains of 72 to 1621 flops, 1717 shift cycles
    PASS flat_timing: func at slow: setup 6.6 ps, hold 19.1 ps; func at fast: setup 142.5 ps, hold 1.5 ps;
         shift at slow: setup 159.4 ps, hold 28.4 ps; shift at fast: setup 394.5 ps, hold 5.1 ps
    PASS boundary_hold: 4240 slice pins at FF in func, top's view minus flat from -122.9 to +0.1 ps; worst
         hold 10.9 ps in the top's view, 12.4 ps flat; 3288 pins read more than 10 ps worse in the top's view
    PASS utilization: 52.4% of the core in cpd_slice
    PASS channel_width: widest channel 8.640 um between u_slice_0 and u_slice_1, narrowest 8.640 um
    PASS slvt_share: 5.2% in cpd_slice, 2.0% in cpd_top, 4.8% in the whole design
    PASS synthesis_cells: 190,453 cells at synthesis (16,797 in cpd_top and 8 x 21,707 in cpd_slice, macros
         included), 1.3% under 193,000
    PASS port_clock_skew: clk at slow: insertion 759 ps, u_slice_4/u_read_port.rsp_weight[199]$_DFF_P_/CLK
         40 ps from it; ring_clk at slow: 12 ps; clk at fast: insertion 484 ps, 43 ps; ring_clk at fast: 23 ps
    MISS level_clock_balance: clk at slow: top 766.1 ps, slices 748.6 to 763.7 ps, 17.5 ps from u_slice_4 to
         cpd_top, over 15 ps; clk at fast: top 471.7 ps, slices 481.8 to 490.6 ps, 19.0 ps from cpd_top to
         u_slice_4, over 15 ps
    PASS ir_drop: VDD 1.01% at cpd_top, VSS 1.21% at u_slice_2

``make signoff`` therefore exits with status 2, on ``level_clock_balance`` alone. The figures are run E's
to the last digit. ``own-fourstate-netlist``, outside ``make own``, was not run on the release; on run
E's netlists, which are the same, it misses (doc/own_checks.rst).

Hand-off
--------

``make handoff`` wrote all 17 views into ``build/handoff`` (doc/integration.rst lists them), and
``flow/handoff/check_sdc.py`` passed each of the four SDC files (standard SDC commands only, every figure
a number). Against the views that ``make handoff`` wrote from run E: the three Liberty views, the LEF and
the top's func SDC are byte for byte the same; the SPEF files differ in their ``*DATE`` line, and the
slice's func SDC in the order of two ``set_timing_derate`` lines of ``fakeram7_64x256``.
