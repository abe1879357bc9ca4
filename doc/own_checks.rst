Own checks
==========

Sign-off judges each level on its own: function, timing, layout, power and
IR drop. A few things it does not measure, because they span both levels or
are targets of the specification with no sign-off check behind them. Our
own scripts in ``scripts/own/`` cover these, and ``flow/own.mk``
runs them:

.. list-table::
   :header-rows: 1

   * - Key
     - Make target
     - What is checked
     - Limit
   * - ``fourstate``
     - ``own-fourstate``
     - No control output of ``cpd_top`` is X or Z once reset has acted
       (Icarus, RTL)
     - none unknown
   * - ``fourstate_netlist``
     - ``own-fourstate-netlist``
     - The same bench on sign-off's final netlists of both levels, with the
       kit's cell models
     - none unknown
   * - ``scan_shift``
     - ``own-scan-shift``
     - A random pattern passes every chain of both levels on the netlist
     - length and polarity as listed
   * - ``flat_timing``
     - ``own-flat-timing``
     - Setup and hold of the top with its eight slices, flat, in both modes
       at SS and FF
     - slack not negative
   * - ``boundary_hold``
     - ``own-boundary-hold``
     - Hold slack at every data pin of every slice instance, in the top's
       own view (sign-off's reading) and flat, at FF in func
     - the top's view never more than 10 ps better than flat at a pin, and
       the worst of each view within 10 ps of the other's
   * - ``utilization``
     - ``own-targets``
     - Cells, taps and macros over the slice's core
     - 54% within 2 points
   * - ``channel_width``
     - ``own-targets``
     - Gap between neighbouring slices in the top
     - at most 10 um
   * - ``slvt_share``
     - ``own-targets``
     - SLVT cells over all logic cells, in each level and in the whole design
     - at most 28%
   * - ``synthesis_cells``
     - ``own-targets``
     - Cells at synthesis of the top plus eight slices, macros included,
       and a report of each level's placed instances by kind
     - 193,000 within 10%, every placed instance of exactly one kind
   * - ``port_clock_skew``
     - ``own-targets``
     - Clock arrival at the port registers of both levels, flat, against
       the mean arrival (insertion) of their clock
     - 5% of the period or 30 ps, whichever is larger
   * - ``level_clock_balance``
     - ``own-targets``
     - Mean clock arrival of the top's registers and of each slice
       instance's registers, flat, for each clock and corner
     - 15 ps from the earliest to the latest of the nine means
   * - ``ir_drop``
     - ``own-targets``
     - Static drop per rail in the top's cells and in each slice instance
       (top drop at its pins plus the slice's own), at 1.25 times the
       workload's power
     - 3% of the supply

Every script prints ``PASS key`` or ``MISS key`` with its figures. A miss
writes the row ``key  reason`` into ``signoff/pending``, and a pass removes
that row, so the list always shows the last result of each check. The keys
carry no colon, which keeps them apart from sign-off's own rows. A check
that cannot reach a verdict is a miss with the reason ``cannot run``: a
missing netlist, database, chain list, SPEF or IR table, a tool that
exits with an error or runs past its time limit, or a line of output that
the script does not understand. A crash of the script itself writes the
same reason into the rows of every key it judges. ``make own`` runs all
six targets and fails if any of them missed.

Release 1.3's own checks on its ECO databases (``make own-eco``, rows with
the suffix ``_eco``) are not part of this build; they run at commit 6ddf889
with the ECO. ``make signoff`` runs ``make own`` on the databases it built.

Four-state simulation
---------------------

The bench ``tests/own/fourstate_tb.v`` drives ``cpd_top`` with every input
known and both resets low from time zero. Checks start at the fourth core
edge and the third ring edge in reset, when the synchronous resets have
reached the output registers, and run half a cycle after every edge to the
end. In each core cycle ``bf_rsp_valid`` and ``pt_out_valid`` must be 0 or
1. ``pt_out_data`` must be known when ``pt_out_valid`` is high, and
``bf_rsp_entry`` and ``bf_rsp_weight`` in every cycle with a response. In
each ring cycle ``ring_out_valid`` and ``ring_out_data`` must be known.
``scan_out`` is left out, since in function mode it shows a data flop that
has no reset.

The traffic after reset is short but reaches every output: all eight read
ports read the air slot in every cycle, a pass-through word comes in about
every other cycle, a section of type 1 with extension 1 (beam 5, 9-bit
weights, PRBs 0 to 9) is sent for O-RAN slot 1, the air is stepped one
symbol at a time to that slot, and the ring host reads the ``ID`` of node
0. Then ``rst_n`` alone is pulsed in mid-traffic, and a second message and
a ring frame for node 3 follow. The bench fails unless it has seen
responses, pass-through words, ring bytes and at least one valid entry,
so that traffic that never arrives cannot pass.

The RTL run uses our SRAM and clock gate models from ``sim/``. With
``own-fourstate-netlist`` the same bench runs on sign-off's final netlists
of both levels, with the kit's cell models copied at run time (see
`Kit cell models`_).

Scan shift
----------

The chain lists are written by the stitch stage of each level
(``build/cpd_top/scan_chains.txt`` and ``build/cpd_slice/scan_chains.txt``),
one flop a line from scan-in to scan-out: ``chain position instance`` in
the slice and ``chain clock position instance x y`` in the top. Chain N
runs from ``scan_in[N]`` to ``scan_out[N]`` of its level. In the top, chain
``c`` of slice ``s`` is reached through ``scan_in[4s+4+c]`` and
``scan_out[4s+4+c]``.

``own-scan-shift`` simulates the whole design flat in Icarus: the top's
netlist, the slice's netlist for all eight copies, our SRAM models and the
kit's cell models. ``scan_en`` is held high and the resets inactive, both
clocks toggle together at 10 ns, and a random pattern enters every
``scan_in`` bit for the length of the longest chain plus 96 cycles. A
chain of ``L`` flops passes when, from cycle ``L`` on, its ``scan_out``
equals its ``scan_in`` of ``L`` cycles before, inverted when ``L`` is odd,
because every SDFH drives only ``QN``. An inverter in the list would
count once more, a buffer not at all. When a chain fails, the script looks
for the delay and polarity at which the output does follow, and names
them, or reports an output that stays constant or unknown.

The simulation has a time-out of 3,600 s (``--seconds``), twice the
1,800 s that a run on the final netlists of release 1.4 reached after
1,639 of its 1,732 shift cycles on a loaded machine. A time-out is a
miss, never a pass.

Flat timing
-----------

Sign-off times the top with the slice's Liberty view, so it sees no path
inside a slice and does not compare the two levels' budgets. The flat run
reads sign-off's final netlist of each level
(``build/signoff/LEVEL/layout/final.v``) and links ``cpd_top`` with eight
copies of the slice. Its parasitics come from one flat SPEF for each
corner, which ``scripts/own/spef_stitch.py`` writes from the extraction of
both levels (``build/signoff/LEVEL/parasitics/SS.spef`` or ``FF.spef``)
into ``build/own/flat/spef/``. The run then reads the committed SDC of the
top for the mode, with the clock tree taken as built, and reads the flat
SPEF once more, because OpenSTA times a port load set after the
parasitics wrongly until they are read again. It reports the worst and
total negative slack for setup and hold. The func and shift modes each
run at SS and FF, four OpenSTA sessions, up to three at a time. The
reports go to ``build/own/flat/MODE/CORNER/``.

Every slice port lies on a net that crosses the slice's edge, and each
level's SPEF holds only its own part of that net. The top's part ends at
the slice pin (``u_slice_0:clk``) and the slice's part starts at its port
(``*P clk``). Read level by level (``read_spef -path u_slice_N``), OpenSTA
keeps a single network per net, so one level's wire is lost. On ``clk``
that was the slice's own wire from the port to its two root buffers,
about 2.7 kohm and 24 fF, and every slice register was timed with too
early a clock.

The stitcher therefore writes one network for each crossing net. The top's
nets are copied as they are, and every slice net is written once for each
instance, with the instance path in front of its names. The net on a slice
port is added to the top's net at the slice pin: the port node takes the
name of the top's pin node, the other nodes become nodes of the top's net
numbered above its own, and the resistors and capacitors follow. This
renumbering matters because OpenSTA turns a coupling capacitor into ground
capacitance only at a node of the net it is reading. Coupling stays within
a level, since neither extraction saw the other level's wires. The
stitcher stops when the two files differ in units or delimiters, or when
the top connects a slice pin whose port has no net in the slice's SPEF.

The check misses on a negative slack, on fewer than eight slices linked
or stitched, on a driver without parasitics, and on a driver whose
network leaves out one of its loads (``report_parasitic_annotation``
lists it as partially annotated). ``own-bad`` stitches a small top with
two slices (``tests/own/flat_top.spef`` and ``flat_slice.spef``), which
must pass, and then runs the check with ``flat_slice_no_port.spef``, the
same slice without its ``ring_out`` port net, which must miss with
``u_slice_0:ring_out`` named.

We ran the func mode on sign-off's final netlists and extraction of both
levels with each way of reading the parasitics (two threads):

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - SPEF per level
     - Stitched SPEF
   * - Partially annotated drivers
     - 4,228
     - 0
   * - ``clk`` at ``u_slice_0/delaybuf_15_clk/A``, SS
     - 204.2 ps
     - 325.5 ps
   * - Its slew, SS
     - 19.5 ps
     - 316.2 ps
   * - Mean ``clk`` arrival at the top's registers, SS
     - 668.0 ps
     - 668.0 ps
   * - Mean ``clk`` arrival at each slice's registers, SS
     - 460.3 to 501.7 ps
     - 519.2 to 702.5 ps
   * - Setup WNS and TNS, SS
     - -151.6 ps, -38,754.8 ps
     - -133.1 ps, -3,450.6 ps
   * - Hold WNS, SS and FF
     - -110.6 ps, -134.5 ps
     - -20.1 ps, -31.3 ps
   * - Run time, both corners
     - 6.6 min
     - 10.8 min

Before the stitch the worst hold paths ran from each slice's
``u_sched_writer.ready`` into the top's ``u_dist.gen_drop[N].ready``,
launched by a slice clock that arrived too early. With the stitch the
worst setup path is ``u_slice_1/u_read_port.rsp_entry[22]`` to
``scan_out[8]`` under the func output budget, and the worst hold paths
run from ``bf_req_*`` into the read port of ``u_slice_7``. The two slices
on one top clock net now differ (687.4 and 618.8 ps for ``u_slice_0`` and
``u_slice_1``), since each pin sits at its own point of that net. In the
shift mode the stitched run misses hold alone, by 16.3 ps at SS and
30.5 ps at FF, again with no partially annotated driver. The
stitch takes 35 s and 0.8 GB for each corner, and the flat SPEF is 0.74 GB.
Most of the added time is the second read of the flat SPEF (124 s against
11 s for the top's alone).

Boundary hold
-------------

Sign-off times the top with the slice's fast view, in which each slice pin
carries one hold value (an input) or one clock-to-output arc (an output)
for all the paths behind it. ``scripts/own/boundary_hold.py`` asks, at every
data pin of every slice instance (clocks and supplies left out), for the
worst hold slack of the paths through the pin in two OpenSTA sessions at
FF in func:

* the top's view: sign-off's final netlist and parasitics of the top, the
  slice's fast view from ``build/cpd_slice/views``, as sign-off reads them;
* flat: both final netlists and the stitched SPEF of flat timing. A slice
  pin is hierarchical there and has no slack of its own, so the script takes
  the worst slack of the loads of the pin's net inside the slice (an input)
  or of its driver there (an output); every path through the pin passes
  them, and no other path does.

Both sessions read the committed SDC of the top with the clock tree taken as
built. The check misses where a pin reads hold more than 10 ps better in the
top's view than flat, since the top would then pass a hold miss, and where
the worst hold over all slice pins differs by more than 10 ps between the
views. A pin that reads worse in the top's view costs margin, not safety:
the count of pins more than 10 ps worse and the range of differences are
printed as figures, and ``build/own/boundary/differences.tsv`` lists every
pin. It misses on fewer than eight slices linked, on a slice pin without a
leaf pin behind it, on a pin that has a hold path in one view only, and on
a table row it cannot read.

Targets
-------

``scripts/own/targets.tcl`` measures one level's database in OpenROAD and
prints its figures. ``targets.py`` reads the newest database of each level
(``final.odb``, else the highest numbered stage) and judges the figures
below. It also runs itself under ``openroad -python`` on each database to
count the placed instances by kind. The figure lines of both go to
``LEVEL.figures`` in the work folder, and the verdicts with the table of
kinds to ``targets.rpt`` beside them. With ``--slice-figures`` and
``--top-figures`` it reads such saved figure lines in place of a database,
which is how the bad inputs are given.

* Utilization counts standard cells, taps and macros over the slice's core
  area, as sign-off's placement check does. The specification gives 54% as
  a design point, not a bound, so we hold it to within 2 points. A slice
  that comes out denser or emptier than that has a wrong outline and
  should be resized.
* Channel widths are the gaps between the outlines of neighbouring
  ``u_slice_*`` in the top, which must also lie side by side in one row.
* SLVT share is the count of ``*_SL`` cells over all logic cells (taps,
  fill and decap excluded), for each level and for the whole design with
  the slice counted eight times.
* Synthesis cells are the top's own cells plus eight times the slice's,
  SRAMs included, read from ``synth_stat.txt`` beside each level's
  ``1_synth.v`` (``--top-stat`` and ``--slice-stat``). The specification's
  193,000 counts the logic at synthesis, as the plan's estimates do (17,000
  in the top and 22,000 in each slice). We hold it to 10% either way, so
  173,700 to 212,300. A count outside that means that the cell estimates
  of the plan, and the outline sized from them, no longer hold. The count
  must equal the number of cells in the level's netlist, so that the
  statistics and the netlist come from one run.
* Placed instances are reported by kind at each level and for the whole
  design, with no bound. A cell whose name is in the level's ``1_synth.v``
  is a synthesis cell, since scan swaps a flop's master but keeps its name.
  The other kinds follow the names that the stages give: port buffers
  (``input*``, ``output*``, ``scan_in_buffer_*``, ``scan_in_*_port_buffer*``,
  ``scan_en_port_buffer*``), clock tree (``clkbuf_*`` with our own
  ``clkbuf_sram_*``, ``clkload*``, ``delaybuf_*``, ``balance_*``,
  ``*_clk_buffer``), repair buffers (``wire*``, ``load_slew*``,
  ``rebuffer*``, ``split*``, ``clone*``, ``slice_output_buffer_*``,
  ``long_wire_buffer_*``, ``setup_buf_*``), hold
  buffers (``hold*``), ties (any ``TIEHI`` or ``TIELO`` cell) and other
  (the scan-enable tree, ``scan_en_leaf_*`` and ``scan_en_trunk_*``).
  Taps, fill and the top's slice instances are counted apart. An instance
  that fits no kind, or two, makes the check miss with its name, and so do
  kinds that do not add up to the database's count.
* Port clock skew needs a built clock tree. The script first looks at the
  net of each clock port, directly or behind its port buffer. If one net
  reaches more than 64 clock sinks there is no tree yet, and the check
  misses with "no clock tree yet". Otherwise it reads the clock arrivals
  that flat timing wrote (``arrivals.tsv``, func mode, both corners), takes
  the mean arrival of each clock over all its registers as the insertion,
  and holds every register on a data port of either level to it. The bar
  is the one that sign-off uses for each level on its own, 5% of the
  period or 30 ps, whichever is larger (47 ps on ``clk``, 500 ps on
  ``ring_clk``).
* The level clock balance reads the same tables and needs a built tree
  too. A register belongs to the slice instance whose name starts its
  pin's name (``u_slice_N/``), any other to the top. The bar of 15 ps is
  the closure's for the clock structure across the levels: the top's
  registers and every slice instance's, on the mean, at SS and at FF.
* IR drop reads sign-off's ``ir/NET.voltage.csv`` of the top's run and of
  the slice's run. For each rail the drop at the top's cells, and the drop
  at each slice instance's pins plus the slice's own worst drop, are
  scaled to 1.25 times the run's power and held to 3% of the 0.7 V supply
  of the typical corner. Sign-off holds each level to its own share (1.9%
  and 0.5% at the measured power). This check adds the two for each slice
  instance. The slice's drop comes from one run at the power of
  ``u_slice_0`` over the weight burst, and it is added to every instance.
  The top's run counts its own cells over the same burst and each slice
  instance at the power of that slice run.

Kit cell models
---------------

The kit ships Verilog models for its RVT cells only. At run time the
scripts copy them, with the kit's empty modules for taps, fill and decap,
into the run folder and add LVT and SLVT twins under the ``_L`` and
``_SL`` names, since the three flavours differ only in timing. Flop and
latch outputs get 10 ps of delay in the copies. The clock tree is
simulated with zero delay, and a flop behind a deeper branch could
otherwise capture data launched at the same edge. The slice's netlist
after the tree shifted correctly with and without that delay, so it is a
precaution. Icarus warns that it does not support ``ifnone`` on
edge-sensitive paths in the sequential models, which has no effect
without path delays.

Seen to fail
------------

``make own-bad`` runs each check on a bad input, with the rows written to
a scratch list, and fails unless every check misses with the expected
fault:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``fourstate``
     - A copy of the RTL in which the reset of ``stage2_valid`` in
       ``cpd_passthru`` is removed
     - 47 unknown values, first ``pt_out_valid`` at 3,764 ps
   * - ``scan_shift``
     - ``tests/own/scan_small_broken.v``, a copy of the scratch netlist
       ``scan_small.v`` with the SI of one flop tied low and another flop
       bypassed
     - ``scan_out[0]`` stays at 0, and ``scan_in[1]`` reaches
       ``scan_out[1]`` after 1 cycle and inverted, expected 2
   * - ``flat_timing``
     - No sign-off run
     - cannot run: no top netlist
   * - all targets
     - ``tests/own/targets_bad_*.figures`` (59.9% utilization, a 12.1 um
       channel, 31.2% SLVT, three top instances named ``eco_buffer_*``, no
       clock tree), ``tests/own/targets_bad_*_stat.txt`` (25,395 slice
       cells, the first synthesis at a depth of 24) and
       ``tests/own/ir_bad`` (3.37% on VDD at ``u_slice_3``)
     - each of the seven keys misses, ``synthesis_cells`` with 219,957
       cells (14.0% over) and with the three instances of no kind
   * - ``port_clock_skew``, ``level_clock_balance``
     - The same figures with a clock tree, and clock arrival tables that
       ``tests/own/flat_unbalanced.py`` writes: ``u_slice_5``'s registers
       30 ps after the other slices' and one port register of the top 80 ps
       before the rest
     - 1 of 10 port registers over 47 ps; 50.0 ps from the top to
       ``u_slice_5``, over 15 ps

   * - ``boundary_hold``
     - ``tests/own/boundary_bad_top.tsv`` against
       ``tests/own/boundary_flat.tsv``: one pin reads 15.5 ps better in the
       top's view than flat
     - 1 of 2 slice pins read more than 10 ps better in the top's view, and
       the worst hold of the two views 45.5 and 30.0 ps

The unbroken scratch netlist passes. Beyond ``own-bad`` we saw the scan
check fail on the placed slice with one SI opened in chain 2 of 4
(``scan_out[2]`` unknown), and flat timing miss on the placed netlists
with parasitics estimated from placement (see `What was run`_).

What was run
------------

The scripts ran first on what the flow had built before routing, in the
table below. Netlists and parasitics of a stage were written from its
database in a scratch OpenROAD session (``write_verilog`` and
``estimate_parasitics -placement -spef_file``), and the chain lists are
those of the stitch stages. Figures from parasitics that OpenROAD
estimated from placement are estimates and say so.

On the routed databases of the ECO pass (the top's routing pass and the
slice after its ECO stage, with sign-off's netlists and SPEF), the scan
flush of all 36 chains passed, the targets script gave the figures in
``signoff/pending`` and the README, and flat timing with both levels'
parasitics stitched at the slice pins read setup -133.1 ps at SS and hold
-20.1 ps at SS and -31.3 ps at FF in ``func`` (run records "ECO pass" and
"Clock structure across the levels").

On run E (run record "Top: the slice's views with derated setup and
hold ..."), with sign-off's final netlists and extraction of both levels,
every check of ``make own`` passed but ``level_clock_balance``:

* ``fourstate``: 3,594 core and 336 ring cycles, 3,320 responses, RTL.
* ``scan_shift``: 36 chains of 72 to 1,621 flops, 1,717 shift cycles.
* ``flat_timing``: func setup +6.6 ps at SS and hold +1.5 ps at FF; shift
  setup +159.4 ps at SS and hold +5.1 ps at FF.
* ``boundary_hold``: 4,240 slice pins; no pin reads hold better in the
  top's view than flat by more than 0.1 ps, the worst hold is 10.9 ps in
  the top's view and 12.4 ps flat, and 3,288 pins read more than 10 ps
  worse in the top's view (run record "Boundary hold").
* ``targets``: utilization 52.4%, channels 8.640 um, SLVT 4.8%, 190,453
  cells at synthesis, port clock skew within 40 ps at SS and 43 ps at FF,
  IR 1.01% on VDD and 1.21% on VSS; ``level_clock_balance`` misses with
  ``clk`` 17.5 ps at SS and 19.0 ps at FF.
* ``fourstate_netlist`` (outside ``make own``) misses on the same
  netlists: ``bf_rsp_entry`` and ``bf_rsp_weight`` are unknown from
  372.6 ns in every cycle, and no valid entry is read back (10 on the RTL).
  A later run with waveforms found the cause in the top, not in the
  slice: ``u_parser.rem[7]``, the walk counter's top bit, has no reset,
  and in the netlist its load logic reconverges on its own output, so the
  bit never leaves X. From the last beat of the message at 277.1 ns the X
  runs through the parser, the window and the distributor into every
  slice's descriptor buffer and schedule writer. It is the pessimism of
  unknown values in gates: with that bit alone held at 0 the netlist run
  passes with the RTL's outputs. The parser now clears its walk state on
  the common header (run record "Four-state simulation on the netlists:
  the parser's walk counter").

On release 1.2 (run record "Release 1.2: both levels built by make
signoff, with ring_clk's register branch at its root"), with sign-off's
final netlists and extraction of both levels, every check of ``make own``
passed, and ``fourstate_netlist`` too:

* ``fourstate``: 3,594 core and 336 ring cycles, 3,320 responses, RTL.
* ``scan_shift``: 36 chains of 72 to 1,621 flops, 1,717 shift cycles.
* ``flat_timing``: func setup +6.6 ps at SS and hold +1.5 ps at FF; shift
  setup +90.2 ps at SS and hold +3.5 ps at FF.
* ``boundary_hold``: the worst hold is 18.6 ps in the top's view and
  21.5 ps flat, no pin reads better in the top's view by more than 0.1 ps,
  and 3,092 pins read more than 10 ps worse in it.
* ``targets``: utilization 52.4%, channels 8.640 um, SLVT 4.8%, 190,449
  cells at synthesis, port clock skew within 34 ps at SS and 46 ps at FF
  (limit 47 ps), ``level_clock_balance`` 10.5 and 10.7 ps on ``clk`` and
  5.9 and 6.8 ps on ``ring_clk`` at SS and FF, IR 0.98% on VDD and 1.21%
  on VSS.
* ``fourstate_netlist``: the same 3,320 responses on the final netlists.

On release 1.4 (run record "Release 1.4: faults at the ports mended, one
bump lattice, slice power at peak", fourth run), with the final netlists
and the extraction of sign-off with the release bars at both levels, every
check of ``make own`` passed:

* ``fourstate`` and ``fourstate_netlist``: 3,594 core and 336 ring cycles,
  3,320 responses, on the RTL and on the final netlists.
* ``scan_shift``: 36 chains of 72 to 1,636 flops, 1,732 shift cycles.
* ``flat_timing``: func setup +12.5 ps at SS and hold +5.1 ps at FF; shift
  setup +199.7 ps at SS and hold +5.2 ps at FF.
* ``boundary_hold``: 4,240 slice pins; the top's view minus flat runs from
  -106.5 to +0.2 ps, the worst hold is 11.2 ps in the top's view and
  20.6 ps flat, and 3,154 pins read more than 10 ps worse in the top's
  view.
* ``targets``: utilization 52.9%, channels 8.640 um, SLVT 4.8%, 195,515
  cells at synthesis, port clock skew within 33 ps at SS and 24 ps at FF,
  ``level_clock_balance`` 10.0 and 10.9 ps on ``clk`` and 12.3 and 14.6 ps
  on ``ring_clk`` at SS and FF, IR 1.23% on VDD and 1.68% on VSS.

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - ``own-fourstate``
     - RTL
     - Pass: 3,594 core and 336 ring cycles checked, 3,320 with a
       response, 10 valid entries read back, 14 ring bytes (17 s)
   * - Scan shift, slice alone
     - Netlist of ``4_1_stitch.odb`` of the slice, its chain list
     - Pass: 4 chains of 72 to 1,281 flops, 1,377 shift cycles (84 s,
       0.4 GB)
   * - Scan shift, slice alone
     - The same with the SI of flop 100 of chain 2 opened
     - Miss: ``scan_out[2]`` is X or Z in every cycle compared
   * - Scan shift, slice alone
     - Netlist of ``4_2_cts.odb`` of the slice, with its clock tree
     - Pass: the same 4 chains (59 s)
   * - Scan shift, flat
     - Netlists of ``4_1_stitch.odb`` of both levels, both chain lists
     - Pass: 36 chains of 72 to 1,621 flops, 1,717 shift cycles (16 min,
       3.3 GB)
   * - Scan shift, flat
     - Netlists of ``4_2_cts.odb`` of both levels, with their clock trees
     - Pass: the same 36 chains (18 min, 3.5 GB)
   * - Flat timing, ideal clocks
     - Netlists of ``4_1_stitch.odb``, parasitics estimated
     - Miss in func: setup WNS -685.9 ps at SS and -216.8 ps at FF, hold
       -1.0 ps at FF. Shift passes (setup 434.4 ps, hold 7.7 ps). The
       worst setup paths end at ``scan_out[0]`` to ``scan_out[2]``, whose
       chains end far from their pins and are held to the func output
       budget of 470 ps. The worst other path ends in the drop stage of
       slice 3 (-198.1 ps at SS).
   * - Flat timing, propagated clocks
     - Netlists of ``4_2_cts.odb``, parasitics estimated
     - Miss: setup WNS -314.0 ps at SS and -71.0 ps at FF in func, hold
       WNS -159.7 ps at SS and -180.2 ps at FF in both modes. The hold
       misses run from the top's drop stage (``u_dist.gen_drop[N]``) into
       the input registers of slice ``N``, which the slice's own tree
       clocks later than the top's. The setup misses are the slice chains'
       last flops driving ``scan_out[4]`` and up under the func budget.
       All 1,456 drivers without parasitics are the tree's dummy loads,
       which drive nothing.
   * - Port clock skew
     - Arrivals of the run above
     - Miss: on ``clk`` the mean arrival is 516 ps at SS and 356 ps at FF,
       and 3,828 of 5,155 port registers lie more than 47 ps from it at SS
       (worst ``u_passthru.out_data[126]``, 217 ps)
   * - Four-state, netlists
     - Netlists of ``4_2_cts.odb`` of both levels, with their clock trees
     - Pass: the same cycles and figures as the RTL, 10 valid entries
       (6 min, 3.5 GB)
   * - ``own-targets``, into ``signoff/pending``
     - ``4_2_cts.odb`` of both levels
     - Utilization 52.4% (pass), channels 8.640 um (pass), SLVT 3.4% in
       the slice, 2.3% in the top and 3.2% overall (pass), 244,635
       placed instances (35,467 in the top and 8 x 26,146), 26.8% over
       (miss), port skew and IR cannot run yet (miss)
   * - ``own-bad``
     - the bad inputs above
     - Every check misses as expected (18 s)

What was not run
----------------

* ``own-fourstate-netlist`` misses on sign-off's final netlists of run E
  (see above), and its cause is not settled.
* The IR check reads sign-off's drop of each level, in which each slice
  is one node a rail at the top. Solving the slices as wires
  (*Static IR drop*) reads up to 2.45% on VSS at 1.25 times peak on run
  E, against the check's 1.21%; the check does not read that solve yet.
* The flat timing of the scan shift mode runs both corners, but the
  skew check reads func only, since port budgets bind in func.
