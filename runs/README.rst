Runs
====

Every run that decided something has a short record here, failed ones too. Timing is at
the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 28 ps of setup uncertainty. Before the
clock tree the clocks are ideal and wires are estimated from placement. Figures that rest
on the SRAMs' typical-only views are estimates. Area is that of the standard cells,
taps and SRAMs, with the utilization of the core in brackets.

The releases, with the build that made each and its verdict, are listed in `releases.rst`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - Slice synthesis, ``DESC_DEPTH`` 16 to 32 (`slice_synthesis.rst`_)
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 2,697 to 4,083 of cells
   * - Slice run A, first placement (`slice_placement.rst`_)
     - detailed placement
     - 9.1
     - 0
     - not run
     - not run
     - not run
     - 10,026 (51%)
   * - Slice run B, ``slice_id`` delay 0 (`slice_placement.rst`_)
     - detailed placement
     - 29.0
     - 0
     - not run
     - not run
     - not run
     - 10,025 (51%)
   * - Slice run C, south strip fenced (`slice_placement.rst`_)
     - detailed placement
     - 9.8
     - 0
     - not run
     - not run
     - not run
     - 10,024 (51%)
   * - Slice run D, SLVT barred in synthesis (`slice_vt_density.rst`_)
     - detailed placement, global route as a probe
     - 8.3
     - 0
     - not run
     - 3,329
     - not run
     - 10,034 (51%)
   * - Slice run E, ``scan_en`` buffered, the committed flow (`slice_placement.rst`_)
     - detailed placement
     - 8.8
     - 0
     - not run
     - not run
     - not run
     - 10,065 (51%)
   * - Slice run F, the committed flow on later RTL (`slice_placement.rst`_)
     - detailed placement
     - 8.0
     - 0
     - not run
     - not run
     - not run
     - 10,022 (51%)
   * - Slice at density 0.45 (`slice_vt_density.rst`_)
     - detailed placement, global route as a probe
     - 7.9
     - 0
     - not run
     - 7,203
     - not run
     - 10,051 (51%)
   * - Slice CI faults and floorplan check (`slice_ci_checks.rst`_)
     - stopped as intended
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Top floorplan and grid (`top_floorplan_grid.rst`_)
     - power grid
     - not run
     - not run
     - not run
     - not run
     - not run
     - 606 of taps (73%)
   * - Top run A, no broadcast fence (`top_placement.rst`_)
     - detailed placement
     - 1.8
     - 0
     - not run
     - not run
     - not run
     - 5,176 (75%)
   * - Top run B, broadcast fence (`top_placement.rst`_)
     - detailed placement
     - 45.2
     - 0
     - not run
     - not run
     - not run
     - 5,191 (75%)
   * - Top run C, slice views without clock tree path, ``scan_en`` tree (`top_placement.rst`_)
     - detailed placement
     - 45.2 (2.0 with ``scan_en`` free)
     - 0
     - not run
     - not run
     - not run
     - 5,258 (75%)
   * - Trial netlist, slice at ``DESC_DEPTH`` 19 (`trial_netlist.rst`_)
     - detailed placement
     - 8.8
     - 0
     - not run
     - not run
     - not run
     - 9,471 (52%)
   * - Trial netlist, top with the eight placed slices (`trial_netlist.rst`_)
     - detailed placement
     - -1.2
     - -12.4
     - not run
     - not run
     - not run
     - 152,368 (74%)
   * - Slice back end: chains, clock tree, global route (`slice_backend.rst`_)
     - detailed route stopped at 26,414 violations after four passes
     - -162.4 (-14.6 without the reset bound)
     - -520.1
     - +16.4 SS, -3.3 FF
     - 0
     - 26,414 (router, not converging)
     - 9,538 (52%)
   * - Top back end: chains, clock tree with the slices' insertion, global route (`top_backend.rst`_)
     - detailed route stopped at 65 violations in pass 14
     - -237.0
     - -43,005
     - +13.4 SS, -23.6 FF
     - 0
     - 65 (router)
     - 152,436 (74%)

   * - Slice routing, schedule slots above the tables, density 0.60 (`slice_routing.rst`_)
     - detailed route stopped in its seventh pass at 5,299 violations
     - -55.3 at global route
     - not reported
     - +12.8 SS, -23.5 FF at global route
     - 0
     - 5,299 (router)
     - not reported
   * - Slice routing, density 0.40, the committed flow (`slice_routing.rst`_)
     - final database and GDS
     - -49.7 (sign-off)
     - -1,484 (sign-off)
     - +3.3 SS, -13.3 FF (sign-off)
     - 0
     - 1,663 (router), 83 (deck)
     - 9,561 (52.5%)
   * - Top trial on the first slice views, margins with rows (`top_routing.rst`_)
     - global route failed with 19 overflows
     - not run
     - not run
     - not run
     - 19
     - not run
     - not reported
   * - Top routing, the committed flow (`top_routing.rst`_)
     - final database and GDS
     - -52.6 (flow, extracted)
     - -158.4 (flow)
     - +22.4 SS, -10.5 FF (flow)
     - 0
     - 21 (router)
     - not reported
   * - Top sign-off, whole run on the routing pass (`eco_pass.rst`_)
     - sign-off in both modes at SS, TT and FF
     - -52.4 (sign-off)
     - -161.2 (sign-off)
     - +22.4 SS, -10.5 FF, output hold -11.8 FF (sign-off)
     - 0
     - 25 (sign-off's routing check), 10 shorts
     - not reported
   * - Flat timing of both levels on sign-off's parasitics (`eco_pass.rst`_)
     - own flat timing in sta
     - -153.3 (flat)
     - -50,510 (flat)
     - -108.9 SS, -133.8 FF (flat)
     - not run
     - not run
     - not reported
   * - Slice ECO, the committed stage (`eco_pass.rst`_)
     - final database and GDS
     - -40.7 (sign-off)
     - -352 (sign-off)
     - +11.2 SS, +7.4 FF (sign-off)
     - 0
     - 1,123 (router), 30 (deck)
     - not reported
   * - Flat timing, top of the routing pass with the slice after its ECO (`eco_pass.rst`_)
     - own flat timing in sta
     - -151.6 (flat)
     - -38,755 (flat)
     - -110.6 SS, -134.5 FF (flat)
     - not run
     - not run
     - not reported
   * - Top ECO on the slice's first views, own build folder (`eco_pass.rst`_)
     - ECO detailed route, not signed off
     - +9.3 (flow, extracted)
     - 0 (flow)
     - +34.9 SS, +3.5 FF (flow)
     - 0
     - 1 (router)
     - not reported
   * - Flat timing with both levels' parasitics stitched, same databases (`top_clock_balance.rst`_)
     - own flat timing in sta
     - -133.1 (flat)
     - -3,451 (flat)
     - -20.1 SS, -31.3 FF (flat)
     - not run
     - not run
     - not reported
   * - Slice trial, SRAMs clocked early, from the stitched database (`slice_sram_clock.rst`_)
     - detailed route, 7 passes
     - +9.4 (clock tree, placement wires)
     - 0
     - +8.2 FF (clock tree)
     - 0
     - 31 (router)
     - 9,579 (52%)
   * - Slice, M5 straps at offset 4.224 um, stopped (`slice_sram_clock.rst`_)
     - detailed route, 9 passes
     - -5.6 (global route)
     - not reported
     - -19.0 FF (global route)
     - 0
     - 352 (router)
     - not reported
   * - Slice, this pass (`slice_sram_clock.rst`_)
     - sign-off, physical checks
     - -11.4 (sign-off)
     - -52.9 (sign-off)
     - passes (sign-off)
     - 0
     - 1 (router), deck clean on 40 windows
     - 9,598 (52%)
   * - Top, this pass, to global route (`top_pin_field.rst`_)
     - global route
     - -109.8 (scan_en paths only, flow)
     - -7,567 (flow)
     - -56.7 FF (global route)
     - 0
     - not run
     - not reported

   * - Slice, ECO margins and the reroute near the last markers (`slice_eco_margins.rst`_)
     - sign-off, every check: SIGNOFF PASS
     - +6.6 (sign-off)
     - 0
     - +1.5 FF (sign-off)
     - 0
     - 0 (router), deck clean
     - 9,617 (52%)
   * - Top, clock trees balanced by measurement, routed (`top_clock_tree.rst`_)
     - sign-off, partial (drc, ir and four more checks not finished)
     - -31.1 (sign-off)
     - -31.1 (sign-off)
     - passes (sign-off)
     - 0
     - 0 (router), sign-off routing passes
     - 152,161 at the clock tree (74%)
   * - Both levels rebuilt from the committed flow: slice with its cleanup and clock slew stages (`rebuild_eco_rounds.rst`_)
     - sign-off, every check: SIGNOFF PASS
     - +6.6 (sign-off)
     - 0
     - +1.5 FF (sign-off)
     - 0
     - 0 (router), deck clean
     - 9,546 of cells and SRAMs (52.4%)
   * - Both levels rebuilt: top after three ECO rounds (`rebuild_eco_rounds.rst`_)
     - sign-off, every check: clock slew at TT misses on 6 pins
     - +11.9 (sign-off)
     - 0
     - +5.0 FF (sign-off)
     - 0
     - 0 (router), deck clean
     - 152,328 (74%)
   * - Top, run A: derated slice views, far-sink buffers, clock trim, scan pins above the slices (`views_trim_pass.rst`_)
     - sign-off, every check: setup misses on one endpoint
     - -17.9 (sign-off)
     - -17.9
     - +5.1 FF (sign-off)
     - 0
     - 0 (router), deck clean
     - 74.3% (sign-off)
   * - Top, run E: run A's route, ECO with long-wire buffers every 60 um (`views_trim_pass.rst`_)
     - sign-off, every check: SIGNOFF PASS; flat timing passes
     - +12.2 (sign-off)
     - 0
     - +5.1 FF (sign-off)
     - 0
     - 0 (router), deck clean
     - 74.3% (sign-off)
   * - Top, corridor for the slices' trees below the fences, 3 threads, outside the committed flow (`top_tree_corridor.rst`_)
     - partial sign-off (placement, routing, timing, clocks, electrical, grid, DRC, LVS): all pass; flat timing passes
     - +15.1 (sign-off)
     - 0
     - +5.0 FF (sign-off)
     - 0
     - 0 (router), deck clean
     - 74.3% (sign-off)
   * - Release 1.0: both levels from a clean checkout by ``make signoff`` (`release_1_0.rst`_)
     - sign-off with the release bars, every check: SIGNOFF PASS at both levels
     - slice +6.6, top +12.2
     - 0
     - slice +1.5, top +5.1 FF
     - 0
     - 0 (router), deck clean
     - 52.4% slice, 74.3% top (sign-off)
   * - Build after release 1.0: parser change, corridor, ECO slew list fix (`head_build.rst`_)
     - sign-off with the release bars: slice PASS, top FAIL (slack)
     - slice +6.6, top -46.3
     - not read
     - not read
     - 0
     - 0 (router), deck clean
     - 52.4% slice (own check)
   * - Release 1.1: the strobe registers in the centre channel (`strobe_fence_build.rst`_)
     - sign-off with the release bars: slice PASS, top PASS but for ``record`` before its renewal
     - slice +6.6, top +23.9
     - 0
     - slice +1.5, top +4.9 FF
     - 0
     - 0 (router), deck clean
     - 52.4% slice, 74.3% top (sign-off)
   * - Top: ``ring_clk``'s register branch ends at its root, trial on release 1.1's placement (`ring_clk_branch.rst`_)
     - top to fill; sign-off's parasitics, slack, clocks, electrical; own flat timing and targets
     - top +24.4
     - 0
     - top +5.2 FF
     - 0
     - 0 (router)
     - not run
   * - Release 1.2: both levels by ``make signoff``, and release 1.1's flow from an empty folder (`release_1_2.rst`_)
     - sign-off with the release bars: SIGNOFF PASS at both levels in both builds; every own check passes in release 1.2
     - slice +6.6, top +24.4
     - 0
     - slice +1.5, top +5.2 FF
     - 0
     - 0 (router), deck clean
     - 52.4% slice (own targets)
   * - Release 1.2 from an empty folder, one ``make signoff`` at 8277fba (`release_1_2_clean.rst`_)
     - sign-off with the release bars: SIGNOFF PASS at both levels; every own check passes; the same figures and final databases as release 1.2
     - slice +6.6, top +24.4
     - 0
     - slice +1.5, top +5.2 FF
     - 0
     - 0 (router), deck clean
     - 52.4% slice (own targets)
   * - Release 1.3, ``ENTRIES_PEAK`` as an ECO on release 1.2's slice (`release_1_3.rst`_)
     - ECO, sign-off of the ECO configurations with the release bars: SIGNOFF PASS at both levels
     - slice +7.0, top +24.4
     - 0
     - slice +1.5, top +5.2 FF
     - 0
     - 0 (router), deck clean
     - 52.5% slice (own targets)
   * - Release 1.4 from an empty folder, ``make signoff`` at f00a40d, stopped (`release_1_4.rst`_)
     - slice sign-off: SIGNOFF FAIL (slack, clocks); top at its clock tree
     - slice -19.3 (sign-off)
     - -22.1
     - slice +0.7 FF (sign-off)
     - 0
     - slice 2 (router)
     - not run
   * - Release 1.4, second run: the slice's clock slew and setup stages at cebc5b1, the top from its clock tree (`release_1_4.rst`_)
     - sign-off with ``--record``: SIGNOFF PASS ``cpd_slice``; top SIGNOFF not reached at landing, ``electrical`` failed (one scan-enable pin at 330.2 ps against 320)
     - slice +12.5, top +12.3 (sign-off)
     - 0
     - slice +2.8 FF, top +4.8 FF
     - 0
     - 0 (router), deck clean
     - 52.9% slice (sign-off)
   * - Release 1.4, third run: every symbolMask bit, the top from synthesis at 85f65b5 (`release_1_4.rst`_)
     - sign-off with ``--record``: SIGNOFF PASS at both levels; own four-state runs and flat timing pass, scan shift missed on a time-out, the rest not ended at landing
     - slice +12.5, top +20.2 (sign-off)
     - 0
     - slice +2.8 FF, top +5.2 FF
     - 0
     - 0 (router), deck clean
     - 52.9% slice (sign-off)
   * - Release 1.4, fourth run: the third run's layout signed off with the release bars, hand-off and own checks (`release_1_4.rst`_)
     - SIGNOFF PASS at both levels with the release bars (29 and 31 passed); every own check passes, ``synthesis_cells`` after its kind name fix
     - slice +12.5, top +20.2 (sign-off)
     - 0
     - slice +2.8 FF, top +5.2 FF; flat +5.1 FF
     - 0
     - 0 (router), deck clean
     - 52.9% slice (own targets)
   * - Boundary hold, the top's view of the slice pins against flat timing, run E (`boundary_hold.rst`_)
     - own check on sign-off's databases
     - not run
     - not run
     - worst 10.9 (top's view), 12.4 (flat)
     - not run
     - not run
     - not run

.. _slice_synthesis.rst: slice_synthesis.rst
.. _eco_pass.rst: eco_pass.rst
.. _slice_routing.rst: slice_routing.rst
.. _top_routing.rst: top_routing.rst
.. _slice_placement.rst: slice_placement.rst
.. _slice_vt_density.rst: slice_vt_density.rst
.. _slice_ci_checks.rst: slice_ci_checks.rst
.. _top_floorplan_grid.rst: top_floorplan_grid.rst
.. _top_placement.rst: top_placement.rst
.. _trial_netlist.rst: trial_netlist.rst
.. _slice_backend.rst: slice_backend.rst
.. _top_backend.rst: top_backend.rst
.. _top_clock_balance.rst: top_clock_balance.rst
.. _slice_sram_clock.rst: slice_sram_clock.rst
.. _top_pin_field.rst: top_pin_field.rst
.. _slice_eco_margins.rst: slice_eco_margins.rst
.. _top_clock_tree.rst: top_clock_tree.rst
.. _rebuild_eco_rounds.rst: rebuild_eco_rounds.rst
.. _views_trim_pass.rst: views_trim_pass.rst
.. _top_tree_corridor.rst: top_tree_corridor.rst
.. _release_1_0.rst: release_1_0.rst
.. _boundary_hold.rst: boundary_hold.rst
.. _head_build.rst: head_build.rst
.. _strobe_fence_build.rst: strobe_fence_build.rst
.. _ring_clk_branch.rst: ring_clk_branch.rst
.. _release_1_2.rst: release_1_2.rst
.. _release_1_2_clean.rst: release_1_2_clean.rst
.. _releases.rst: releases.rst
.. _release_1_3.rst: release_1_3.rst
.. _release_1_4.rst: release_1_4.rst
