Releases
========

A release is one commit whose build was signed off at both levels with the release bars, with the hand-off
views and the project's own checks run on the same databases. Each release has a row below with the build
that made it, and a later build of the same flow has a row of its own under the release it rebuilt. Times are
UTC, and every build ran its stages at 8 threads.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Build
     - Verdict
   * - 1.0
     - 5d34d7b
     - `release_1_0.rst`_. A clean clone of 8d2a1e1 with an empty build folder ran ``make signoff`` from
       23:55 to 02:16 (141 minutes) through the GDS of both levels, and its sign-off step stopped at once
       because that commit's recipe passed ``--release`` and ``--record`` together. The same clone at
       5d34d7b ran ``make signoff SIGNOFF_TOP_JOBS=8 SIGNOFF_RUN_JOBS=3`` from 02:37, which rebuilt
       nothing and ran sign-off, hand-off and own checks. Two invocations, not one.
     - SIGNOFF PASS ``cpd_slice`` (29 passed) and ``cpd_top`` (31 passed). Own check
       ``level_clock_balance`` missed (``clk`` 17.5 ps at SS and 19.0 ps at FF against 15 ps), so ``make
       signoff`` exited with status 2. ``fourstate_netlist`` was not run on the release. On run E's
       netlists, which are the same, it found no valid entry (`fourstate_netlist.rst`_).
   * - 1.1
     - 059366a
     - `strobe_fence_build.rst`_. A clean clone of c0f9642 with an empty build folder built synthesis and
       the slice from 16:58. The top was placed at 4c5900e, 8785d43 and 3480245 in the same folder, and
       ``make signoff SIGNOFF_TOP_JOBS=8 SIGNOFF_RUN_JOBS=3`` at 3480245 ran the top to GDS, sign-off,
       hand-off and own checks, ending at 20:47 (229 minutes from the start). After the record renewal,
       ``make signoff-top`` at 059366a signed off the top again from 21:08 to 21:56 (48 minutes). Several
       invocations, not one.
     - SIGNOFF PASS ``cpd_slice`` (29 passed, at 3480245). ``cpd_top`` failed ``record`` alone at
       3480245, then gave SIGNOFF PASS (31 passed) at 059366a on the same final database. Own check
       ``level_clock_balance`` missed (``ring_clk`` 16.8 ps at FF against 15 ps). ``fourstate_netlist``
       passed.
   * - 1.1, rebuilt
     - bd61231 (the flow of 1.1)
     - Build A of `release_1_2.rst`_. ``make signoff`` from a clean clone with an empty build folder, in one
       invocation, from 22:35 to 02:50 (255 minutes), at a nice level of 8 from 00:19 beside release 1.2's
       build.
     - SIGNOFF PASS at both levels (29 and 31 passed), with release 1.1's figures to the last digit. Own
       check ``level_clock_balance`` missed again (``ring_clk`` 16.8 ps at FF), status 2.
       ``fourstate_netlist`` was not run.
   * - 1.2
     - b6514c3
     - Build B of `release_1_2.rst`_. ``make signoff`` from a clean clone from 00:19 to 02:40 (141
       minutes), in a folder that held copies of build A's slice and of the top's stages through scan
       stitching, whose inputs are the same at both commits. Make redid the top from its clock-tree stage
       on. Not from an empty build folder. The sign-off of the slice took 29 minutes and that of the top 57
       minutes, beside build A.
     - SIGNOFF PASS ``cpd_slice`` (29 passed) and ``cpd_top`` (31 passed). Every own check passed,
       ``fourstate_netlist`` included, and ``make signoff`` exited with status 0.
   * - 1.2, rebuilt
     - 8277fba (the RTL, constraints, flow and sign-off configuration of b6514c3)
     - `release_1_2_clean.rst`_. ``make signoff`` from a clean clone with an empty build folder, in one
       invocation, 236 minutes (``real 236m11.670s``). ``make own-fourstate-netlist`` ran afterwards (3.5
       minutes).
     - SIGNOFF PASS at both levels (29 and 31 passed). Every own check passed, ``fourstate_netlist``
       included, status 0. Both sign-off reports equal release 1.2's figure for figure.

   * - 1.3
     - this landing (flow and configurations of 3bb1699)
     - `release_1_3.rst`_. The ECO on release 1.2's databases from the 8277fba build. ``make eco-slice
       eco-slice-views eco-top-gds eco-synth-top`` in one checkout, then each sign-off run by hand: the
       slice with ``--record`` and ``--release``, the top with ``--record --only`` twice and ``--release``.
       Not one ``make signoff``.
     - SIGNOFF PASS ``cpd_slice_eco`` (30 passed) and ``cpd_top_eco`` (32 passed), with the release bars.
       Every own check passed on the ECO's databases, with ``synthesis_cells_eco``, ``fourstate_eco``,
       ``ir_drop_eco``, utilization and SLVT run again after a fix (see the record).

   * - 1.4
     - 85f65b5 (RTL, bench, constraints and flow; later commits change documents and own checks)
     - `release_1_4.rst`_. Three runs of ``make signoff SIGNOFF_FLAGS=--record`` in clean clones. The first,
       at f00a40d with an empty build folder, from 06:59, was stopped at about 12:20 after the slice's
       sign-off had failed (setup -19.3 ps at SS, clock slew 64.4 ps at TT). The second, at cebc5b1 in a
       copy of the first's build folder, redid the slice from its clock slew stage and the top from its
       clock-tree stage; the top's sign-off failed ``electrical`` on one pin. The third, at 85f65b5 in the
       second's folder, from 22:42 to 04:05, redid the top from synthesis (its first four stages made at
       5c34a1b by ``make top-route`` in the same clone, with the same inputs), both sign-offs, the hand-off
       and the own checks, in one invocation. The fourth, at 2cabbb9 in the same folder, rebuilt nothing
       and ran sign-off with the release bars (the top's twice, since the first was stopped for lack of
       memory), the hand-off and the own checks, from 04:49 to 07:59, in three invocations. Not from an
       empty folder.
     - SIGNOFF PASS ``cpd_slice`` (29 passed) and ``cpd_top`` (31 passed) with the release bars in the
       fourth run, with the third run's figures to the last digit. Every own check passed, after
       ``synthesis_cells`` had missed on the names of the slice's setup repair buffers and been mended in
       8b4119e.

In every SIGNOFF PASS above, the checks not counted as passed had nothing to judge: frozen, antenna,
rebuilt, levels and faults for the slice, and frozen, antenna and faults for the top, and ``record`` in a
run with ``--record``, which renews runs/signoff.csv. Every ``record`` check that passed found the figures
within 2% of runs/signoff.csv.

The slice's sign-off figures are the same in every build of releases 1.0 to 1.2: setup +6.6 ps at SS, hold
+1.5 ps at FF, ``shift`` setup +187.4 ps, port register skew 27.9 ps, clock slew 59.88 ps, static IR drop
0.39% at 44.0 mW over the whole run (`release_1_2.rst`_). Release 1.4's slice is a new layout: setup
+12.5 ps, hold +2.8 ps at FF, ``shift`` setup +232.3 ps, port register skew 27.3 ps, clock slew 49.1 ps,
static IR drop 0.40% at 45.09 mW over the weight burst, on the 50 um lattice (`release_1_4.rst`_). The
top's figures moved as follows; release 1.4's IR drop is on the lattice and at the burst's power.

.. list-table::
   :header-rows: 1

   * - Top, sign-off and own checks
     - 1.0 (`release_1_0.rst`_)
     - 1.1 (`strobe_fence_build.rst`_)
     - 1.2 (`release_1_2.rst`_)
     - 1.4 (`release_1_4.rst`_)
   * - Setup, ``func`` at SS
     - +12.2 ps
     - +23.9 ps
     - +24.4 ps
     - +20.2 ps
   * - Hold at FF
     - +5.1 ps
     - +4.9 ps
     - +5.2 ps
     - +5.2 ps
   * - Setup, ``shift`` at SS
     - +323.8 ps
     - +338.7 ps
     - +259.8 ps
     - +386.0 ps
   * - Port register skew, clock slew
     - 28.2 and 48.3 ps
     - 35.8 and 32.8 ps
     - 37.2 and 36.4 ps
     - 21.2 and 35.3 ps
   * - Power, static IR drop at peak
     - 384.7 mW, 0.93%
     - 384.3 mW, 0.77%
     - 384.2 mW, 0.76%
     - 393.51 mW, 0.81% VDD and 1.03% VSS
   * - ``clk`` between the levels, SS and FF (own check, limit 15 ps)
     - 17.5 and 19.0 ps (miss)
     - 11.1 and 10.6 ps
     - 10.5 and 10.7 ps
     - 10.0 and 10.9 ps
   * - ``ring_clk`` between the levels, SS and FF
     - not reported
     - 14.7 and 16.8 ps (miss)
     - 5.9 and 6.8 ps
     - 12.3 and 14.6 ps

Release 1.0
-----------

Release 1.0 was the first release signed off at both levels. Its build reproduced the databases signed
off before it: ``cmp`` finds the final Verilog and DEF of both levels identical to those of the slice in
run record "Both levels rebuilt from the committed flow" and of the top of run E
(`views_trim_pass.rst`_). Commit 5d34d7b changed only the Makefile's sign-off recipe, which now passes
``--release`` alone.

The four-state run on its final netlists found no valid entry. The cause was pessimism of the gate
simulation on the parser's unreset walk counter, and the parser's fix after release 1.0 is the one RTL
change since the freeze (`fourstate_netlist.rst`_, `rtl_freeze.rst`_).

Release 1.1
-----------

The first build after release 1.0 (`head_build.rst`_) carried the parser's change, a corridor below the
top's fences for the slices' clock trees, and a fix of the ECO's slew list. Its top missed setup by
46.3 ps at SS on ``bf_sym_time[14]`` to the window checker's strobe register, so it was not released.

Release 1.1 moved the window checker's 23 strobe registers into a fence of their own, 144 rows from 95.04
to 133.92 um above the south edge, halfway up the centre channel (``flow/top/floorplan.tcl``). Nothing else
in the flow or the RTL changed. The top's wire length and sum of maximum delays had moved more than 2%
from release 1.0's, so the top's figures in runs/signoff.csv were renewed in a run of their own (commit
059366a, which changes no stage input). ``clk`` met the balance between the levels at both corners for
the first time in a committed flow, and ``ring_clk`` missed it at FF.

Release 1.2
-----------

The top's clock-tree stage removes the tree builder's repeaters between a clock's port and its register
tree root before it spans the register branch (``clock_balance::drop_repeaters`` in
``flow/top/clock_balance.tcl``). ``ring_clk``'s register branch now ends at the root instead of about
250 um past it, and ``clk``, which had no such repeaters, is unchanged (`ring_clk_branch.rst`_).
``ring_clk`` between the levels went from 14.7 and 16.8 ps to 5.9 and 6.8 ps at SS and FF, and
signoff/pending is empty. The flat port register skew of ``ring_clk`` at FF rose to 46 ps, 1 ps under
its limit. The ``record`` check passed against the figures written from release 1.1, and runs/signoff.csv
was not written again.

The slice, rebuilt from the same inputs, has the layout and netlist of releases 1.0 and 1.1 (its DEF and
Verilog differ only in header lines) and the same sign-off figures to the last digit. Build A showed that
the flow at bd61231 rebuilds release 1.1 from the committed files alone.

The documents were made again on release 1.2's databases: doc/ir_drop.rst, doc/power_grid.rst, the clock
and port tables of doc/integration.rst, the placed instance counts of doc/spec.rst, and the bump map,
which came out unchanged. The slice's M5 strap count in doc/power_grid.rst was corrected to 14. An M7
strap over a slice carries 7.85 mA at peak (a slice's 62.8 mA over its 8 straps of a rail), not about
7.7 mA, and the drops derived from it are unchanged.

Release 1.2's own build had copied the slice and the top's first stages from build A. The rebuild at
8277fba closed that point (`release_1_2_clean.rst`_). From an empty folder in one invocation it gave the
same sign-off figures and own figures, and final databases, GDS and Verilog of the same size to the byte
as release 1.2's (the top's final Verilog is the same file).

.. _release_1_0.rst: release_1_0.rst
.. _strobe_fence_build.rst: strobe_fence_build.rst
.. _release_1_2.rst: release_1_2.rst
.. _release_1_2_clean.rst: release_1_2_clean.rst
.. _ring_clk_branch.rst: ring_clk_branch.rst
.. _head_build.rst: head_build.rst
.. _views_trim_pass.rst: views_trim_pass.rst
.. _fourstate_netlist.rst: fourstate_netlist.rst
.. _rtl_freeze.rst: rtl_freeze.rst
.. _release_1_3.rst: release_1_3.rst
.. _release_1_4.rst: release_1_4.rst
