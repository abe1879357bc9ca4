Release 1.3: ENTRIES_PEAK as an ECO on release 1.2
===================================================

Release 1.3 adds the slice register ``ENTRIES_PEAK`` (0x1C of nodes 1 to 8), the largest number of
descriptor entries in use since the core reset or the last write. It is built as a functional ECO on
release 1.2's routed slice. Release 1.2's RTL, model, bench and flow stay as they are, and ``make``
still builds it. The change is four patches in ``eco/entries_peak`` (RTL, interface and specification
text, reference model, bench), which ``make eco-src`` applies to a copy in ``build/eco/src``.

The runs below were made in one checkout with the flow and configurations of commit 3bb1699, on a
build folder that held release 1.2's complete build from an empty folder at 8277fba (run record "Release
1.2 from an empty folder: one make signoff at 8277fba"). Every ECO stage and sign-off run was started by
hand from that checkout, at 8 threads for the stages. One ``make signoff`` from a clean checkout through
both releases has not been run yet (see `Not run`_).

How the ECO is built
--------------------

1. The patched slice is synthesized by the release's script (``flow/synth/cpd_slice.mk``) into
   ``build/eco/cpd_slice/1_synth.v``, the ECO's reference netlist: 21,792 cells against 21,707.
2. ``scripts/eco_patch.py`` takes from it the fan-in cones of the registers that the change adds or
   alters (``eco/entries_peak/registers.txt``): the six new ``u_slice_regs.entries_peak`` flops and
   ``u_slice_regs.reg_rdata[5:0]``. A cone ends at a register, a macro or a port, which the database has
   under the same name. That gives 146 gates, 152 nets and 57 anchors (flop outputs and the three
   ``slice_id`` port buffers).
3. ``flow/eco/slice_eco.tcl`` (stage ``apply``) reads release 1.2's final slice with its extracted
   SPEF and builds the cones. The new flops are the scan twins (``SDFHx1``) on the clock leaf and scan
   enable net of ``reg_rdata[0]``, and they enter scan chain 2 just ahead of it. The old D pins' cones
   lose 35 gates that nothing reads any more. Each new cell starts at the mean of the placed cells on
   its nets, held inside the register block's box (41.0 to 56.3 um by 76.3 to 110.8 um). The fill around
   the start places is taken out, the new cells are legalized with every other cell locked (at most
   1.7 um from their start), and the fill that they leave free is given back under its old name. The
   parts of fill cells that a new cell covers only in part, and the sites of the removed gates, get new
   fill of the same Vt (207 cells), so that no row is left open. The 95 nets whose pins changed lose
   their wires, and the global route is made incremental.
4. Stage ``route`` routes the changed nets on the kept wires: 217 s, no router violation, no cleanup
   round needed.
5. Stage ``finish`` writes ``6_final.odb``, DEF, netlist and SPEF, named as the release's are, and
   ``flow/slice/stream_gds.py`` the GDS. The views for the top are written by the release's rules, each
   corner in a session of its own.
6. The top keeps release 1.2's database. Its stream is made again around the new slice, and the top's
   RTL is synthesized again from the patched copy, where the slice is an empty box as before.

The first pass of the apply stage filled only the removed fill cells' leftovers. The slice's sign-off
then failed ``lvs`` with ``fail wells: 1 n-wells reach no tap (fill every row): 53.244,101.52 um``, an
open site left by one of the removed gates. The apply stage now fills the removed gates' sites too,
and the second pass passed.

The frozen check
----------------

``signoff/cpd_slice_eco.toml`` starts ``[frozen]`` from release 1.2's ``build/cpd_slice/final.odb`` and
keeps ports, pins, pin order, outline, placement and clock tree. The except list holds the 35 removed
gates and the six new flops, which are the clock tree's only new sinks. Fill is not counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Goal
     - Where the bound comes from
   * - ``cells_added``
     - 152
     - at most 152
     - the patch's 146 cone gates and 6 flops; the new paths need no buffer (setup slack at least
       278 ps and hold at least 63 ps at the new flops with placement wires)
   * - ``cells_removed``
     - 35
     - at most 35
     - the gates of the old cones left without a load
   * - ``cells_resized``, ``cells_moved``
     - 0, 0
     - 0, 0
     - the ECO resizes and moves nothing
   * - ``nets_rerouted``
     - 305
     - at most 320
     - the 247 nets that the patch makes or changes (152 new, 95 with changed pins), and the
       neighbours that the router tears up for them (58 here), with room for 15 more

``signoff/cpd_top_eco.toml`` starts from release 1.2's final top DEF (``build/cpd_top/6_final.def``)
and keeps everything: ports, netlist, clock tree, logic, placement, base layers, pins, pin order,
outline and the wires and vias of M1 to M9. Its goals are zero for all five figures. With
``build/cpd_top/final.odb`` itself as the start, ``signoff`` stops with ``frozen.start is the final
layout itself``, also for a copy of the file, so the start is the DEF written from the same database
in the same stage.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Verdict
     - Out folder
   * - Slice, ``--record`` (writes runs/signoff.csv)
     - ``SIGNOFF PASS cpd_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``
     - ``build/signoff/eco/cpd_slice``
   * - Top, ``--record --only lock,design,bench,size,placement,routing,slack,constrained,exceptions``,
       then ``--only lock,design,bench,power``
     - partial runs, 19 figures written
     - ``build/signoff/eco-record-top``, ``eco-record-top2``
   * - Slice, ``--release`` (15:21 to 15:48)
     - ``SIGNOFF PASS cpd_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
     - ``build/signoff/eco-release/cpd_slice``
   * - Top, ``--release`` (15:28 to 16:13, 8 jobs)
     - ``SIGNOFF PASS cpd_top_eco: 32 passed; not applicable: antenna, faults``
     - ``build/signoff/eco/cpd_top``

Slice figures, release 1.2 (its sign-off in the 8277fba build) against release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, ``func`` at SS
     - +6.6 ps
     - +7.0 ps
   * - Hold, ``func`` at FF
     - +1.5 ps
     - +1.5 ps
   * - Setup, ``shift`` at SS
     - +187.4 ps
     - +167.9 ps
   * - Clock slew
     - 59.88 ps
     - 59.88 ps
   * - Port register skew
     - 27.9 ps
     - 28.1 ps
   * - Power at peak, IR drop
     - 43.97 mW, 0.39%
     - 43.98 mW, 0.39%
   * - Cells in ``files.synth``, registers
     - 21,701, 3,918
     - 21,786, 3,924
   * - Placed cells, utilization
     - 24,785, 52.40%
     - 24,902, 52.46%
   * - Wire length
     - 339,243 um
     - 339,968 um
   * - Mutants, in control
     - 93.3%, 80%
     - 93.3%, 80%
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%

The ``shift`` setup path that binds now runs from ``slice_id[2]`` to ``u_ring_node.rx_keep``. The
copied read cones of ``reg_rdata[2:0]`` read the ``slice_id`` port buffers, which now drive more pins.
The three thinnest margins of release 1.2 stay as they were in the slice: clock slew 59.88 ps against
60 ps and hold +1.5 ps at FF. The third, flat port register skew of ``ring_clk`` at FF, is in `Own
checks`_.

Both release runs pass ``frozen`` with the ECO's goals and ``record`` against the rows written before.
The slice's release run gives every figure of the record run except the simulation time. The top's
``levels`` check reads the slice's record run (``build/signoff/eco/cpd_slice``), which says PASS on the
same GDS and RTL, and ``equiv`` proves release 1.2's top netlist against the top synthesized again from
the patched copy. That netlist numbers its nets differently but holds the same logic.

Top figures, release 1.2 (the 8277fba build) against release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup, ``func`` at SS; ``shift`` at SS
     - +24.4 ps; +259.8 ps
     - +24.4 ps; +258.0 ps
   * - Hold at FF, both modes
     - +5.2 ps
     - +5.2 ps
   * - Clock slew, port register skew
     - 36.4 ps, 37.2 ps
     - 36.4 ps, 37.2 ps
   * - Power at peak, IR drop
     - 384.24 mW, 0.76%
     - 384.33 mW, 0.76%
   * - Cells over all levels (``all_levels_cells``)
     - 173,463
     - 173,511
   * - Frozen figures
     - no ECO
     - 0 added, removed, resized or moved, 0 nets rerouted
   * - Mutants, coverage (top bench on the patched copy)
     - 100%, 95% in control; 100% and 99.80% of branches
     - 100%, 95% in control; 100% and 99.80% of branches

The top's exported netlist is the same file as release 1.2's, and its SPEF differs only in the date
line. The top's own paths keep their slack, and the ``shift`` setup at SS moves by 1.8 ps through the
new slice views.

Own checks
----------

The own checks ran on release 1.3's databases with rows of their own (suffix ``_eco``). The first
pass (``make own`` with ``OWN_SIGNOFF`` on a folder whose ``cpd_slice`` is the slice's record run and
whose ``cpd_top`` is release 1.2's top sign-off, 15:23 to 16:00) ran before the top's release run had
ended. The top's exported netlist in that folder is the same file as in the top's release run, and its
SPEF differs only in the date line. A second full pass on ``build/signoff/eco`` was stopped at the
landing, after ``fourstate_netlist_eco`` had passed again. The four-state run on the RTL, and the
targets below marked (2), were run again alone on ``build/signoff/eco`` at 17:25.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 1.2
   * - ``fourstate_eco`` (2), ``fourstate_netlist_eco``
     - pass, 3,320 responses on the patched RTL and on the final netlists
     - pass, 3,320 responses
   * - ``scan_shift_eco``
     - pass, 36 chains of 72 to 1,621 flops in 1,717 shift cycles (slice chain 2 now 1,286)
     - pass, the same cycles
   * - ``flat_timing_eco``
     - ``func`` setup +7.0 ps at SS, hold +1.5 ps at FF; ``shift`` setup +88.2 ps at SS, hold +3.8 ps
       at FF
     - +6.6, +1.5; +90.2, +3.5
   * - ``boundary_hold_eco``
     - pass, worst 18.7 ps in the top's view and 21.6 ps flat; 3,092 pins more than 10 ps worse in the
       top's view, up to 118.8 ps
     - 18.6 and 21.5 ps; 3,092 pins, up to 118.7 ps
   * - ``port_clock_skew_eco``
     - ``ring_clk`` at FF 46 ps (``u_ring_node.ring_out_data[0]``), limit 47 ps
     - 46 ps
   * - ``level_clock_balance_eco``
     - ``clk`` 10.5 ps SS, 10.7 ps FF; ``ring_clk`` 5.3 ps SS, 7.2 ps FF
     - 10.5, 10.7; 5.9, 6.8
   * - ``ir_drop_eco`` (2)
     - VDD 0.98% at ``u_slice_7``, VSS 1.21% at ``u_slice_2``
     - the same
   * - ``utilization_eco`` (2), ``slvt_share_eco`` (2)
     - 52.5%; 5.2% in the slice, 4.8% over the design
     - 52.4%; 5.2%, 4.8%
   * - ``synthesis_cells_eco`` (2)
     - 191,129 cells at synthesis (8 x 21,792 and 16,793); placed 226,858, 152 of them ECO cells in
       each slice
     - 190,449; 225,922
   * - ``channel_width_eco``
     - 8.64 um
     - 8.64 um

The first pass missed ``synthesis_cells_eco``: 230 placed cells of the slice were of no kind, because
the census took their names from the ECO's reference netlist, which numbers some gates differently. The
slice's cells carry release 1.2's names and the patch's, so ``scripts/own/targets.py`` now takes the
ECO's patch and release 1.2's netlist for the census (``--eco-patch``, ``--slice-base-netlist``) and counts
the patch's cells as a kind of their own, while the cells at synthesis stay the ECO's reference netlist.
The second run passed. The second pass's ``fourstate_eco`` could not run, because
``make handoff-eco`` wrote the patched copy again while Icarus read it. It passed when run alone.

The three thinnest margins of release 1.2, before and after: the slice's clock slew 59.88 ps and 59.88
ps (limit 60 ps), the flat port register skew of ``ring_clk`` at FF 46 ps and 46 ps (limit 47 ps), and
the slice's hold at FF +1.5 ps and +1.5 ps.

Not run
-------

- One ``make signoff`` from a clean checkout through release 1.2 and the ECO has not been run. Every
  ECO stage ran through make in this checkout, and each of the four sign-off runs was started by hand.
  The new ``signoff`` recipe (both releases, ``-j 4``, ``SIGNOFF_TOP_JOBS`` 7) and its time are untested.
- The second full pass of ``make own-eco`` on ``build/signoff/eco`` was stopped; scan shift, flat timing,
  boundary hold, port skew and level balance rest on the first pass (see `Own checks`_).
- ``make handoff-eco`` wrote every file of ``build/handoff/release_1_3``, and its SDC files pass
  ``check_sdc.py``; they were not compared with release 1.2's.
- The value that a write to ``ENTRIES_PEAK`` captures into the slice's read data is not visible at the
  ports and is not checked. The mutant ``entries_peak[5]`` stuck at 0 (seed 3) cannot be caught, since
  the count never exceeds 19.
- The ECO needed no timing repair, and its stage has none. A larger change would need one.
