Release 1.2 from an empty folder: one make signoff at 8277fba
=============================================================

``make signoff`` from a clean clone of commit 8277fba, with ``build`` a link to an empty folder, at 8
threads, in one invocation: synthesis of both levels, the slice to GDS, the top from its floorplan to
GDS, sign-off of both levels with the release bars, ``make handoff`` and ``make own``. Commit 8277fba has
the RTL, constraints, flow and sign-off configuration of release 1.2 (commit b6514c3); the commits
between them change documents, run records and an emptied signoff/pending only. Nothing else ran on
the machine but the CI run of commit a62d268 (at a nice level of 10, 04:20 to 04:45). Afterwards
``make own-fourstate-netlist`` ran in the same checkout on sign-off's final netlists.

How it ran
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Start, synthesis of both levels
     - 03:23
   * - Top through scan stitching (beside the slice)
     - 03:42
   * - Slice detailed routing; slice ECO rounds, fill and GDS
     - 03:54; 04:53
   * - Slice views, top clock-tree stage
     - 04:55; 04:58
   * - Top detailed routing; top ECO rounds, fill and GDS
     - 05:12; 05:46
   * - Slice sign-off (beside the top's stages)
     - 05:18
   * - Top sign-off
     - 06:50
   * - Hand-off views; own checks
     - 06:55; 07:23

``make signoff`` ended with status 0 after 236 minutes (``real 236m11.670s``).

Sign-off
--------

::

    SIGNOFF PASS cpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpd_top: 31 passed; not applicable: frozen, antenna, faults

Both ``record`` checks passed against runs/signoff.csv, which was not written again. Every figure and
item text of both sign-off reports equals that of release 1.2's build (run record "Release 1.2: both
levels built by make signoff, with ring_clk's register branch at its root"), compared field by field;
only the check times, the build folder's path and the content digests of the input files differ. The
slice's and the top's final databases, GDS and Verilog have the same size to the byte as release 1.2's,
and the top's final Verilog is the same file (``cmp``). The layout picture of the final top, written by
``flow/common/layout_image.py`` at 0.5 um a pixel, is byte for byte ``runs/ring_clk_build.png``.

The top's figures: setup +24.4 ps at SS in ``func`` and +259.8 ps in ``shift``, hold +5.2 ps at FF, port
skew 37.2 ps, clock slew 36.4 ps, IR drop 0.76% at 384.2 mW. The slice's: setup +6.6 ps, hold +1.5 ps,
``shift`` setup +187.4 ps, port skew 27.9 ps, clock slew 59.88 ps, IR drop 0.39% at 44.0 mW.

Own checks
----------

::

    PASS fourstate: 3594 core and 336 ring cycles, 3320 responses, RTL
    PASS scan_shift: 36 chains of 72 to 1621 flops, 1717 shift cycles
    PASS flat_timing: func at slow: setup 6.6 ps, hold 12.3 ps; func at fast: setup 201.8 ps, hold 1.5 ps;
         shift at slow: setup 90.2 ps, hold 19.6 ps; shift at fast: setup 331.7 ps, hold 3.5 ps
    PASS boundary_hold: 4240 slice pins at FF in func, top's view minus flat from -118.7 to +0.1 ps;
         worst hold 18.6 ps in the top's view, 21.5 ps flat; 3092 pins read more than 10 ps worse in the
         top's view
    PASS utilization: 52.4% of the core in cpd_slice
    PASS channel_width: widest channel 8.640 um between u_slice_0 and u_slice_1, narrowest 8.640 um
    PASS slvt_share: 5.2% in cpd_slice, 2.0% in cpd_top, 4.8% in the whole design
    PASS synthesis_cells: 190,449 cells at synthesis (16,793 in cpd_top and 8 x 21,707 in cpd_slice), 1.3% under 193,000
    PASS port_clock_skew: clk at slow: insertion 690 ps, u_slice_2/u_read_port.rsp_weight[199]$_DFF_P_/CLK 34 ps
         from it; ring_clk at slow: insertion 636 ps, u_ring_node.ring_out_data[0]$_SDFF_PN0_/CLK 30 ps from it;
         clk at fast: insertion 442 ps, u_passthru.out_data[323]$_DFF_P_/CLK 29 ps from it; ring_clk at fast:
         insertion 432 ps, u_ring_node.ring_out_data[0]$_SDFF_PN0_/CLK 46 ps from it
    PASS level_clock_balance: clk at slow: top 689.5 ps, slices 684.0 to 694.5 ps, 10.5 ps from u_slice_2 to
         u_slice_6; ring_clk at slow: top 639.7 ps, slices 633.8 to 637.6 ps, 5.9 ps from u_slice_2 to cpd_top;
         clk at fast: top 445.2 ps, slices 436.4 to 447.1 ps, 10.7 ps from u_slice_7 to u_slice_3; ring_clk at
         fast: top 428.2 ps, slices 428.5 to 435.0 ps, 6.8 ps from cpd_top to u_slice_3
    PASS ir_drop: VDD 0.98% at u_slice_7, VSS 1.21% at u_slice_2
    PASS build/handoff/cpd_slice.func.sdc: standard SDC commands only, every figure a number
    PASS build/handoff/cpd_slice.shift.sdc: standard SDC commands only, every figure a number
    PASS build/handoff/cpd_top.func.sdc: standard SDC commands only, every figure a number
    PASS build/handoff/cpd_top.shift.sdc: standard SDC commands only, every figure a number

``make own-fourstate-netlist`` afterwards (3.5 minutes)::

    PASS fourstate_netlist: 3594 core and 336 ring cycles, 3320 responses, netlist
         build/signoff/cpd_top/layout/final.v, build/signoff/cpd_slice/layout/final.v

The placed instances by kind (own targets) are release 1.2's: 225,922 over the top and 8 slices (slice
24,791, top 27,594), of them 190,407 synthesis cells, 7,868 port buffers, 5,138 clock tree, 17,471
repair, 3,302 hold, 78 ties and 1,658 other.

What it shows
-------------

``make signoff`` builds release 1.2 from the committed files alone, from an empty folder, in one
invocation of about four hours at 8 threads, and gives SIGNOFF PASS at both levels with every own check
passing. This closes the one open point of run record "Release 1.2: both levels built by make
signoff, with ring_clk's register branch at its root", whose build had copied the slice and the top's
first stages from a build beside it.

What stays weak
---------------

The same as in release 1.2: the flat port register skew of ``ring_clk`` at FF is 46 ps against 47 ps,
and pin by pin the top's view reads 3,092 of 4,240 slice pins more than 10 ps worse than flat timing,
all on the safe side.
