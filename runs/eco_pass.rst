ECO pass: the top's whole sign-off, flat timing, repair on the routed databases
===============================================================================

This pass finishes the top's sign-off run of the first routed databases, runs our flat
timing across both levels for the first time, and adds an ECO stage to each level that
repairs timing on the routed database. The RTL is unchanged since freeze.

The top's sign-off
------------------

``signoff run signoff/cpd_top.toml -j 6 --record`` on the top of the routing pass
(`top_routing.rst`_), with the routed slice's views and GDS, ran every check in both
modes at SS, TT and FF and ended in SIGNOFF FAIL with 22 checks passed. Lock, rebuilt,
design, size, structure, equivalence, bench, gate-level simulation, coverage, mutants, RTL match,
crossings, placement, macros, grid, power (386.9 mW), IR, parasitics, corners, SDC,
constrained and exceptions pass. The misses, each a row of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -52.4 ps at SS (``fh_tdata[57]`` to ``u_ingress``), hold -10.5 ps at FF
       (16 scan hops), output hold -11.8 ps at FF (152 ``bf_rsp`` ports)
   * - clocks
     - port registers up to 110 ps from their mean at SS (52 of 1,129, worst
       ``u_ingress.ing_data[28]``), 7 clock pins over 60 ps of slew at TT
   * - electrical
     - 132 pins over the 0.32 ns slew limit at SS, on the ``scan_en`` tree
   * - routing, lvs
     - 25 markers and 10 shorts at the top's west edge, where the router left 21
       violations
   * - drc
     - M4.S.2 196, V4.S.1-2-3 100, M5.S.2 74 and more: the slice's hot spot once in
       every slice instance, and the west edge
   * - levels
     - the slice's own sign-off fails
   * - goals
     - 19.5 cycles a beam against 19, the locked limit that we hold misstated

The run took 2 h 53 min at six jobs beside the other runs of this pass. DRC (422
windows) and the macro check were most of it.

Flat timing across the levels
-----------------------------

``make own-flat-timing`` reads both final netlists with sign-off's parasitics, each slice
instance by ``read_spef -path``, and times the top flat:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold TNS (ps)
   * - func, SS
     - -153.3
     - -108.9
     - -12,499
   * - func, FF
     -
     - -133.8
     - -27,863
   * - shift, FF
     -
     - -133.8
     - -16,504

This is far worse than the top's sign-off, which times the slices by their views. The
mean clock arrivals of the registers show why. The top's own registers are clocked about
190 ps after the slices' at SS and 150 ps after them at FF:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS (ps)
     - FF (ps)
   * - ``cpd_top``'s own
     - 668
     - 447
   * - ``u_slice_0`` and ``u_slice_1``
     - 500
     - 307
   * - ``u_slice_2`` and ``u_slice_3``
     - 469
     - 284
   * - ``u_slice_4`` and ``u_slice_5``
     - 458
     - 275
   * - ``u_slice_6`` and ``u_slice_7``
     - 495
     - 305

The worst hold paths run from a slice's register out to the top's drop stage, for
example ``u_slice_5/u_sched_writer.ready`` to ``u_dist.gen_drop[5].ready`` (-133.8 ps at
FF), and the worst setup paths from the top's late ``u_passthru.out_data`` registers to
their ports, whose budgets count from a mean that the slices' registers dominate. The
top's tree reaches its registers through a chain of 21 delay buffers at the root
(``delaybuf_0_clk`` to ``delaybuf_20_clk``, 16.8 ps each at SS and 11.3 ps at FF), which
the tree builder added against the insertion delay of the slice's clock-tree views.
Taking eleven of them out would bring the top's registers to within 10 ps of the slices'
mean at SS and 30 ps at FF. That is the next change to the top's tree. It was not made
in this pass, because the top's routed ECO below was already running.

The same comparison shows a weakness of our slice views. ``write_timing_model`` writes
one clock-to-output arc a pin, from the late analysis, so the fast view gives
``sts_ready`` 295 ps after the slice's clock pin where the flat early path takes 227 ps.
The top's sign-off therefore reads the hold of every path out of a slice about 70 ps
better than it is. Flat timing is the check that sees it, and its row in
``signoff/pending`` stays until both agree.

Port clock skew, which reads flat timing's arrivals, misses for the same reason
(1,577 of 5,155 port registers over 47 ps at SS). IR drop in each slice instance and in
the top passes (1.19% VDD, 1.36% VSS against 1.9%). These figures belong to the routing
pass. With the slice after its ECO (below) and the top still of the routing pass, flat
timing reads setup -151.6 ps at SS and hold -134.5 ps at FF, the slices' registers sit
at 483 ps (SS) and 294 ps (FF) against the top's 668 and 447, and 1,659 port registers
miss the skew window. The scan flush of all 36 chains passes on these netlists.

Slice ECO
---------

The slice's ECO stage (``flow/slice/eco.tcl``, three sessions) reads the routed database
of the routing pass with its extracted wires. It moves 15 clock sinks that the tree
builder had hung on far leaves to the nearest leaf of the same gated clock, among them
``u_read_port.rsp_weight[105]`` in the south strip, whose leaf stood 107 um north and
gave its clock pin 200 ps of slew and the 72 ps port skew. Repair then added 120 cells,
resized 45 and swapped 103 to a faster Vt, which read setup +5.1 ps and hold +8.3 ps with
the changed nets estimated from placement. The new cells are legalized with every other
cell locked.

Routing the changed nets alone did not work, and three tries shaped the stage:

.. list-table::
   :header-rows: 1

   * - Try
     - Result
   * - Extraction, edits and detailed route in one session, on top of the old wires
     - stopped at 978,000 violations at 70% of the first pass; extraction had rewritten
       the wires in memory
   * - Cells in front of ``u_wt_0``'s pins padded by two sites and a 1.08 um strip kept
       free, then routed from scratch
     - density there fell from 85% to 57%, but the router ended at 1,929 violations
       after eight passes against 1,665 without it
   * - Only the changed nets and their neighbours rerouted, extraction in its own session
     - the router stopped twice on a scan enable pin without an access point
       (DRT-1231), then stood at 11,546 violations after four passes
   * - Every signal wire removed, global route (no overflow, 29 s) and seven passes
     - 1,123 violations, the committed stage

The detailed route of the committed stage, at 8 threads, against the routing stage on
the same placement less the ECO:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Routing pass
     - 15,109
     - 5,081
     - 5,145
     - 1,886
     - 1,790
     - 1,699
     - 1,665
   * - ECO
     - 14,925
     - 5,188
     - 4,896
     - 1,676
     - 1,220
     - 1,180
     - 1,123

1,092 of the 1,123 markers still lie in front of ``u_wt_0`` (x 32 to 41 um, y 28 to
60 um). The pins there are the table's 256 write data inputs (y 30 to 50 um), each with
its hold and fan-out buffers, so the crowding is in the pins and their buffers rather
than in the cell density. The next step is to put the write data's hold delay at the
driving registers, away from the pin face.

.. image:: slice_eco.png
   :width: 160

The route from scratch also undid most of the setup repair. The final stage, on the
flow's own extraction, reads setup -40.7 ps at SS (``u_slot_state.air_slot[0]`` to
``u_desc_buffer.candidates[1]``, 13 cells deep), hold +0.4 ps at SS and +2.3 ps at FF.
``signoff run signoff/cpd_slice.toml -j 8 --record`` on the result, in both modes at SS,
TT and FF, gave SIGNOFF FAIL with 21 checks passed, three more than the routing pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Routing pass
     - After the ECO
   * - Setup at SS
     - -49.7 ps, 87 endpoints
     - -40.7 ps, 43 endpoints
   * - Hold at FF
     - -13.3 ps, 22 endpoints
     - +7.4 ps
   * - Port register skew
     - 72 ps (``rsp_weight[105]``)
     - within 47 ps
   * - Clock slew at TT
     - 207 ps, 11 pins
     - 72.1 ps, 10 pins (``rsp_weight[190]``)
   * - Slew at SS
     - 39 pins, worst 0.377 ns
     - 16 pins, worst 0.367 ns
   * - Routing check
     - 1,663 router violations
     - 1,114 markers, 1,098 in front of ``u_wt_0``
   * - Deck markers
     - 83
     - 30, all in front of ``u_wt_0``
   * - LVS shorts
     - 83
     - 82
   * - Mutants
     - not finished
     - 28 of 30, 16 of 20 (pass)

Power (43.9 mW), IR drop, coverage, gate-level simulation, equivalence and the RTL match
pass as before.

The route session of this run read a repair database that an earlier version of the
repair session wrote. That version also ran an incremental global route and removed some
wires, both of which the route session discards. The committed repair session, run again
on its own, gave the same changes (15 clock sinks, 120 cells added, 45 resized, 103
swapped in Vt). The shared procedures moved to ``flow/common/eco.tcl`` after both runs,
so the next ``make`` repeats both levels' ECO stages.

Top ECO
-------

The top's ECO stage (``flow/top/eco.tcl``) works the same way but keeps the old wires,
which routed well here. Extraction runs in its own session. The repair session reads the
routed slice's views, puts a buffer at the slice pin of the ten slice outputs whose long
nets broke the slew limit, then repairs setup first, while the resizer still uses the
extracted wires, then slew with ``scan_en`` free and a 20% margin, then hold. The changed
nets and the nets of the router's old markers lose their wires, and an incremental
global route gives them guides. Buffer removal stays off, because merging two nets'
global routes crashed the router (GRT-0703).

We ran the three sessions with the stage's environment in a build folder of their own,
against the slice's views from before the slice's ECO. Figures in function mode, both
corners in one session, on the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS
     - -52.0 ps, 11 endpoints
     - +9.3 ps
   * - Hold WNS at FF
     - -12.1 ps, 176 endpoints
     - +3.5 ps
   * - Output hold at FF
     - -12.1 ps, 160 ports
     - +3.5 ps
   * - Slew misses, SS and FF
     - 132 and 107
     - 0 and 0
   * - Router violations
     - 21
     - 1

The repair added 389 cells (339 of them hold buffers) and resized 90, and the detailed
route took 95 minutes at 4 threads (1,896 violations after the first pass, then 258, and
1 at the end). The one left is VSS against a port buffer's net on M3 at (9.66, 267.55) um,
among the west edge's port and hold buffers, where three of the old markers were.

.. image:: top_eco.png
   :width: 680

The top's sign-off and flat timing have not been run on this database. It stays in its
own folder, because the slice's ECO changed the views that it was timed against, so the
next ``make`` repeats the top's ECO on the new views.

Slice mutants
-------------

The slice's own mutant draw with the ten bench runs caught 25 of 30 and 13 of 20, short
of 26 and 14. A new run, ``test=jobs``, fills every descriptor entry with a near job,
chooses a stale job while the writer is busy, loads beams that differ in one address bit
and counts past 2,047 descriptors, all against the reference model. It catches six of
the survivors: 28 of 30 and 16 of 20 in the slice, 30 of 30 and 19 of 20 at the top as
before, and coverage stays at 100% of lines and branches. doc/verification.rst lists the
six survivors left and why no run can reach them.

.. _top_routing.rst: top_routing.rst
.. _slice_routing.rst: slice_routing.rst
