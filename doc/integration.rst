Integration of the C-plane section decoder
==========================================

The block is handed over as one top level, ``cpd_top``, that holds eight
copies of the hardened partition ``cpd_slice`` in a row along its south
edge, all in ASAP7. The integrator places ``cpd_top`` whole, feeds it from
its bump arrays, and times it with the slice's Liberty views or flat with
the slice's netlist and parasitics. What the ports do cycle by cycle is
given in *Interface of the C-plane section decoder*.

Every measured figure below comes from the final databases of release 1.4
(run record "Release 1.4: faults at the ports mended, one bump lattice,
slice power at peak"). The placement, pin and supply pin tables are
generated from them by ``make handoff-doc``. The clock tables, port
bounds and ring hops were measured by ``make handoff`` in that record's
third run, which ran ``make signoff SIGNOFF_FLAGS=--record`` at commit
85f65b5. The scan chain lengths are those of each level's scan stitch
stage, the top's from the third run and the slice's from the record's first
run, since the third run kept the slice's layout. Both levels of release
1.4 are signed off.

Release 1.4 holds the slice register ``ENTRIES_PEAK`` (0x1C of nodes 1 to
8) in its sources, which release 1.3 added as an ECO on release 1.2's
slice; that ECO and its hand-off (``make eco-src``, ``build/handoff/release_1_3``)
are not part of this build and run at commit 6ddf889. Against release 1.3,
the ports are the same, the interface changes as *Interface of the C-plane
section decoder* gives it (extension 6 and the two-byte ``extLen``), both
levels are laid out anew, and the supply comes from one bump lattice of both
rails (section "Supply").

Hand-off files
--------------

``make handoff`` writes the files below into ``build/handoff``
(``HANDOFF_DIR=...`` moves them). It reads only the final files that the
flow's own rules write, so make brings those up to date first, and it runs
no stage of the flow itself. ``LEVEL`` is ``cpd_top`` or ``cpd_slice``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - File
     - Content
     - Written from
   * - ``cpd_top.gds``
     - Layout of the top, with the slice's layout in every instance
     - ``build/cpd_top/final.gds``, streamed from the top's final DEF with the
       kit's cells and ``build/cpd_slice/final.gds``
   * - ``cpd_slice.gds``
     - Layout of the slice
     - ``build/cpd_slice/final.gds``, streamed from the slice's final DEF with
       the kit's cells
   * - ``cpd_slice.lef``
     - Abstract of the slice. Every layer that the slice uses (M1 to M6) is
       covered whole.
     - ``build/cpd_slice/views/cpd_slice.lef``, ``write_abstract_lef
       -bloat_occupied_layers`` on ``build/cpd_slice/final.odb``
   * - ``cpd_slice_SS.lib``, ``cpd_slice_TT.lib``, ``cpd_slice_FF.lib``
     - Timing views of the slice (libraries ``cpd_slice_slow``,
       ``cpd_slice_typical``, ``cpd_slice_fast``)
     - ``build/cpd_slice/views/``, ``write_timing_model`` on the slice's final
       database and SPEF, one session a corner, with the function-mode
       constraints less ``set_driving_cell``. The FF view's clock-to-output
       arcs carry each output's early arrival, for hold at the top. Every
       input carries the design's slew limit (320 ps) as ``max_transition``.
       The SS and TT views give each input its net's lumped capacitance, wire
       included; the FF view gives each data input its load pins' capacitance
       only, since the wire's resistance shields most of the lumped figure
       from the driver and hold at the top would read too good with it.
       Every input's setup and hold value (recovery for the resets) is
       measured again on the slice's own worst register check, with the
       slice's 5% derates, which ``write_timing_model`` leaves out of them;
       the hold values of ``slice_id``, which only a path-delay bound
       constrains, keep the model's figure.
   * - ``cpd_top.v``, ``cpd_slice.v``
     - Final netlists. Fillers are left out of both and tap cells out of the
       slice's.
     - ``6_final.v`` of each level's final stage
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Extracted parasitics of the level's own nets
     - ``extract_parasitics`` with the kit's rules on the level's
       ``final.odb``, one session a corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode in plain SDC, every figure a number in ps or fF
     - ``constraints/LEVEL.MODE.sdc`` read by OpenSTA on ``final.odb`` with the
       hand-off SPEF at SS, TT and FF and propagated clocks, then
       ``write_sdc``
   * - ``reports/``
     - Clock arrivals and ring hops quoted below
     - The same sessions as the SDC

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, TT at
0.70 V and 25 C, FF at 0.77 V and 0 C.

The kit has one set of extraction rules (``rcx_patterns.rules``, with a
single model), so the SS, TT and FF files of a level hold the same
extraction, as in the flow's final stage and in sign-off. On the current
databases each file equals sign-off's parasitics of the same level except
for the date in its header. The top's SPEF covers the top's own nets, and
flat timing reads the slice's SPEF once for each instance with ``read_spef
-path u_slice_N``.

Our constraints source sign-off's helper script and compute their figures
while they are read, so the hand-off SDC is the constraints as OpenSTA holds
them after reading. Each port delay keeps a ``-reference_pin`` on one
register clock pin of its level, the one nearest the registers' mean clock
arrival at all three corners, so the budget counts from that mean at each
corner. The bounds on ``rst_n``, ``ring_rst_n`` and ``slice_id`` add the
mean arrival at SS, the latest of the three. ``flow/handoff/check_sdc.py``
fails the file if a command is outside standard SDC, or if it holds a
variable, ``[expr``, ``source`` or a call of a procedure outside braces.
``make handoff-check-bad`` runs it on a copy of the committed constraints,
which it must fail. Read alone with the hand-off SPEF, the function-mode SDC
of each level gives the same worst setup and hold slack at SS, TT and FF as
the committed constraints on the same database (for example setup +12.5 ps
at SS in the slice, hold +5.2 ps at FF in the top). Mode ``shift`` was not
compared. Read the SPEF after the SDC, because OpenSTA times a port load
that is set after the parasitics wrongly until they are read again.

The kit's views of the clock gate ``ICGx1_ASAP7_75t_R`` make its clock arc
conditional on ``(ENA) + (!ENA * SE)``, and OpenSTA drops that arc while
``scan_en`` is held high, so in mode ``shift`` every flop behind a clock
gate loses its clock. That was seen on release 1.2's slice (2,551 flops).
Release 1.4's slice has 2,555 of its 4,000 scan flops behind its 53 clock
gates, counted in its final netlist, and the loss was not measured again.
Sign-off reads the kit's sequential views without that condition, and so do
the sessions that resolve the hand-off SDC. Mode ``shift`` must be timed the
same way.

The kit has no layout for its SRAMs, so ``fakeram7_64x256`` and
``fakeram_256x64`` are empty cells in both streams, and their layout must
come from the integrator's SRAM views.

Floorplan
---------

The slices sit in one row right above the 8.64 um port strip along the
south edge, all in R0, with their read ports facing the beamformer, and the
top logic lies in a strip along the north edge. Outline sizes and slice
origins are whole multiples of 1.728 um in x and 8.64 um in y, so every
copy lies on the same site, track and strap grid. The slice pitch is 84.672 um, which leaves a channel of
8.64 um between slices. The M7 strap pairs repeat every 9.408 um, a ninth of
that pitch, so every copy meets them at the same offsets. Rows of the top
stop 1.08 um to either side of a slice and 0.27 um above and below it. The
abstract covers M1 to M6 over the whole slice, and the top's grid keeps the
router off M7 there, so no signal of the top crosses a slice. A change of
any of these rules needs the slice's grid and the top's straps to be checked
again.

The placement table below, like the pin and supply pin tables further on, is
generated from the final databases by ``flow/handoff/integration_tables.py``
(``make handoff-doc``).

.. begin generated placement: flow/handoff/integration_tables.py from build/cpd_top/final.odb (make handoff-doc), do not edit

The die of ``cpd_top`` is 679.104 x 302.400 um and the outline of ``cpd_slice`` 76.032 x 241.920 um.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin x (um)
     - Origin y (um)
     - Orientation
     - Status
   * - ``u_slice_0``
     - 5.184
     - 8.640
     - R0
     - FIRM
   * - ``u_slice_1``
     - 89.856
     - 8.640
     - R0
     - FIRM
   * - ``u_slice_2``
     - 174.528
     - 8.640
     - R0
     - FIRM
   * - ``u_slice_3``
     - 259.200
     - 8.640
     - R0
     - FIRM
   * - ``u_slice_4``
     - 343.872
     - 8.640
     - R0
     - FIRM
   * - ``u_slice_5``
     - 428.544
     - 8.640
     - R0
     - FIRM
   * - ``u_slice_6``
     - 513.216
     - 8.640
     - R0
     - FIRM
   * - ``u_slice_7``
     - 597.888
     - 8.640
     - R0
     - FIRM

.. end generated placement

Pins
----

Each beamformer pin of the top sits on the free M5 track nearest below the
slice pin that it feeds or takes, and the strobe pins ``bf_sym_*`` enter in
the centre channel, between slices 3 and 4, on every fourth free M5 track.
The west and east pins lie along the top strip, clear of its M6 straps.
On the north edge, the eight ``scan_in`` and ``scan_out`` pins of slice
``k`` (bits ``4k+4`` to ``4k+7``) sit on the free M5 tracks nearest above
that slice's own scan pins, and ``clk``, ``rst_n``, ``scan_en`` and the
top's own chains (bits 0 to 3) at the middle of the edge.
Spans are those of the pin centres along the edge.

.. begin generated top_pins: flow/handoff/integration_tables.py from build/cpd_top/final.odb (make handoff-doc), do not edit

.. list-table::
   :header-rows: 1
   :widths: 8 6 6 22 58

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Ports
   * - North
     - M5
     - 75
     - x 34.476 to 632.316
     - ``scan_in[35:0]``, ``scan_out[35:0]``, ``clk``, ``rst_n``, ``scan_en``
   * - South
     - M5
     - 2431
     - x 6.204 to 672.876
     - ``bf_req_prb[71:0]``, ``bf_req_slot[15:0]``, ``bf_req_valid[7:0]``, ``bf_rsp_entry[255:0]``, ``bf_rsp_valid[7:0]``, ``bf_rsp_weight[2047:0]``, ``bf_sym_time[21:0]``, ``bf_sym_valid``
   * - West
     - M4
     - 283
     - y 251.580 to 282.108
     - ``fh_tdata[63:0]``, ``fh_tkeep[7:0]``, ``pt_in_data[439:285, 131:100, 43:28, 12:10, 3:2, 0]``, ``fh_tlast``, ``fh_tvalid``
   * - West
     - M6
     - 324
     - y 251.600 to 297.424
     - ``pt_in_data[511:440, 284:132, 99:44, 27:13, 9:4, 1]``, ``ring_in_data[7:0]``, ``ring_out_data[7:0]``, ``pt_in_valid``, ``ring_clk``, ``ring_in_valid``, ``ring_out_valid``, ``ring_rst_n``
   * - East
     - M4
     - 334
     - y 251.580 to 287.004
     - ``pt_out_data[511:425, 263:42, 25:4, 1:0]``, ``pt_out_valid``
   * - East
     - M6
     - 179
     - y 251.600 to 277.072
     - ``pt_out_data[424:264, 41:26, 3:2]``

.. end generated top_pins

In the slice the broadcast, status, clocks, resets and scan pins are on the
north edge and the read port on the south edge, both on M5, and the ring
enters on the west edge and leaves on the east edge on M4:

.. begin generated slice_pins: flow/handoff/integration_tables.py from build/cpd_slice/final.odb (make handoff-doc), do not edit

.. list-table::
   :header-rows: 1
   :widths: 8 6 6 22 58

   * - Edge
     - Layer
     - Pins
     - Span (um)
     - Ports
   * - North
     - M5
     - 219
     - x 1.020 to 74.988
     - ``dist_desc_beam[5:0]``, ``dist_desc_num_prb[8:0]``, ``dist_desc_num_symbol[3:0]``, ``dist_desc_rbg_mask[27:0]``, ``dist_desc_rbg_size[4:0]``, ``dist_desc_re_mask[11:0]``, ``dist_desc_section[11:0]``, ``dist_desc_slot[1:0]``, ``dist_desc_start_prb[8:0]``, ``dist_desc_symbol[3:0]``, ``dist_desc_symbol_mask[13:0]``, ``dist_sym_retire[1:0]``, ``dist_sym_slot[1:0]``, ``dist_sym_symbol[3:0]``, ``dist_wt_beam[5:0]``, ``dist_wt_data[63:0]``, ``dist_wt_exponent[3:0]``, ``dist_wt_width[4:0]``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``slice_id[2:0]``, ``clk``, ``dist_desc_rbg_en``, ``dist_desc_valid``, ``dist_sym_clear``, ``dist_sym_valid``, ``dist_wt_abort``, ``dist_wt_first``, ``dist_wt_last``, ``dist_wt_table``, ``dist_wt_valid``, ``ring_clk``, ``ring_rst_n``, ``rst_n``, ``scan_en``, ``sts_credit``, ``sts_ready``
   * - South
     - M5
     - 301
     - x 1.020 to 74.988
     - ``bf_req_prb[8:0]``, ``bf_req_slot[1:0]``, ``bf_rsp_entry[31:0]``, ``bf_rsp_weight[255:0]``, ``bf_req_valid``, ``bf_rsp_valid``
   * - West
     - M4
     - 9
     - y 228.012 to 231.852
     - ``ring_in_data[7:0]``, ``ring_in_valid``
   * - East
     - M4
     - 9
     - y 228.012 to 231.852
     - ``ring_out_data[7:0]``, ``ring_out_valid``

.. end generated slice_pins

Clocks
------

``clk`` (941 ps in mode ``func``, 10 ns in ``shift``) and ``ring_clk``
(10 ns, asynchronous to ``clk``) enter the top on the north and west edges
and each drives a built tree in both levels. The arrival below is that of
each register's active clock edge, midway between early and late, with the
hand-off SPEF, 5% OCV and a ``BUFx2_ASAP7_75t_R`` driving the clock pin, as
the port budgets count it. SRAM clock pins are not counted, and neither are
the slices in the top.

.. list-table:: Clock arrival at the registers in mode ``func`` (ps)
   :header-rows: 1

   * - Level
     - Clock
     - Registers
     - SS mean (range)
     - TT mean (range)
     - FF mean (range)
   * - ``cpd_slice``
     - ``clk``
     - 3,930
     - 366.3 (326.8 to 400.1)
     - 277.7 (250.9 to 307.7)
     - 226.7 (206.7 to 254.8)
   * - ``cpd_slice``
     - ``ring_clk``
     - 74
     - 179.3 (177.9 to 179.8)
     - 140.1 (138.9 to 140.6)
     - 117.8 (116.8 to 118.3)
   * - ``cpd_top``
     - ``clk``
     - 4,909
     - 647.2 (632.9 to 671.9)
     - 497.1 (483.7 to 521.4)
     - 413.7 (399.7 to 437.8)
   * - ``cpd_top``
     - ``ring_clk``
     - 74
     - 622.6 (613.3 to 636.4)
     - 484.5 (473.9 to 494.6)
     - 408.9 (398.0 to 417.1)

Mode ``shift`` gives the same figures.
The slice's figures count from its own clock pins, which the top's trees
reach at these times:

.. list-table:: Clock arrival at the slices' pins in the top, ``func``, lowest and highest of the eight (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 287.0 (``u_slice_2``) to 296.6 (``u_slice_6``)
     - 227.8 to 230.9
     - 191.8 to 201.7
   * - ``ring_clk``
     - 444.7 (``u_slice_2``) to 449.9 (``u_slice_1``)
     - 355.4 to 357.6
     - 306.7 to 310.6

These figures are from the function-mode SDC sessions of ``make handoff``
(``reports/LEVEL.func.clocks`` and ``reports/cpd_top.slice_clocks``).

Port budgets and environment
----------------------------

Every budget counts from the mean clock arrival at the registers of its
level, as above, and minimum delays are 0 on every port. The resets have a
bound from the pin instead (``set_max_delay -ignore_clock_latency``), which
adds the same mean arrival, and the tables give it as the hand-off SDC
resolves it, at SS. Every input, the clocks included, is driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF. Both clocks have
28 ps of setup and 8 ps of hold uncertainty, and cells and nets a derate of
5% early and late (10% on the SRAMs).

.. list-table:: Budgets of ``cpd_top`` (ps)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - ``func``
     - ``shift``
   * - ``fh_*``, ``pt_in_*``
     - West
     - ``clk``
     - input 425
     - input 425
   * - ``pt_out_*``
     - East
     - ``clk``
     - output 425
     - output 425
   * - ``bf_req_*``, ``bf_sym_*``
     - South
     - ``clk``
     - input 470
     - input 470
   * - ``bf_rsp_*``
     - South
     - ``clk``
     - output 375
     - output 375
   * - ``ring_in_*``, ``ring_out_*``
     - West
     - ``ring_clk``
     - 4,000 each way
     - 4,000 each way
   * - ``scan_in``, ``scan_out`` bits ``4k`` to ``4k+2``
     - North
     - ``clk``
     - 100 each way
     - 4,000 each way
   * - ``scan_in``, ``scan_out`` bits ``4k+3``
     - North
     - ``ring_clk``
     - 5,000 each way
     - 4,000 each way
   * - ``rst_n``
     - North
     - ``clk``
     - bound 941 + mean arrival, 1,588.2
     - bound 941 + mean arrival, 1,588.2
   * - ``ring_rst_n``
     - West
     - ``ring_clk``
     - bound 941 + mean arrival, 1,563.6
     - bound 941 + mean arrival, 1,563.6

.. list-table:: Budgets of ``cpd_slice``, which the top must meet at the slice's pins (ps)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - ``func``
     - ``shift``
   * - ``dist_*``
     - North
     - ``clk``
     - input 350
     - input 350
   * - ``sts_*``
     - North
     - ``clk``
     - output 350
     - output 350
   * - ``slice_id[2:0]``
     - North
     - ``clk``
     - input 100, and into ``ring_clk`` a bound of 941 + mean arrival, 1,307.3
     - input 100, and into ``ring_clk`` a bound of 941 + mean arrival, 1,307.3
   * - ``bf_req_*``
     - South
     - ``clk``
     - input 500
     - input 500
   * - ``bf_rsp_*``
     - South
     - ``clk``
     - output 435
     - output 435
   * - ``ring_in_*``, ``ring_out_*``
     - West, East
     - ``ring_clk``
     - 5,500 each way
     - 5,500 each way
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - North
     - ``clk``
     - 470 each way
     - 4,500 each way
   * - ``scan_in[3]``, ``scan_out[3]``
     - North
     - ``ring_clk``
     - 5,000 each way
     - 4,500 each way
   * - ``rst_n``
     - North
     - ``clk``
     - bound 350 + mean arrival, 716.3
     - bound 350 + mean arrival, 716.3
   * - ``ring_rst_n``
     - North
     - ``ring_clk``
     - bound 350 + mean arrival, 529.3
     - bound 350 + mean arrival, 529.3

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring side of every node.
Both are active low, assert asynchronously and are released through a
two-flop synchronizer in the top and in each slice, nine in all, and each
domain's reset is also synchronized into the other domain. At power-up both
are held low while ``clk`` and ``ring_clk`` start, and they may then be
released in either order.

The core leaves reset at the third rising edge of ``clk`` at which
``rst_n`` is sampled high, and a transfer presented at that edge is the
first one accepted. Each slice then clears words 0 to 136 of its four
schedule macros (137 cycles) and raises ``sts_ready``. Until every slice is
ready the block admits no section, and the read port answers with the entry
and the weights at zero. The air time is unknown until the first strobe on
``bf_sym_valid``. The ring side leaves reset at the third rising edge of
``ring_clk`` at which ``ring_rst_n`` is sampled high, by the same rule.

Each reset may also be asserted alone. ``rst_n`` alone loses the message in
progress and leaves the ring working: a frame for a node whose core is in
reset is answered not ready, and so may a frame that ends up to three ring
cycles after the core leaves reset. ``ring_rst_n`` alone keeps the core
registers and drops a frame in transit without a response, so the ring host
repeats it after its time-out. Neither reset invents or repeats a register
access, as long as the frequency of ``clk`` is above 0.36 times that of
``ring_clk``. The full rules are in the interface, section "Reset of one
domain alone".

Scan chains
-----------

There are 36 chains, four in the top and four in each slice, each within one
clock domain. Chain ``c`` of slice ``s`` runs from ``scan_in[4s+4+c]`` to
``scan_out[4s+4+c]`` of the top, and chains 0 to 3 are the top's own. The
flops are ``SDFHx1``, whose only output is inverted, so a chain of ``L``
flops returns at ``scan_out`` what entered ``L`` cycles before, inverted
when ``L`` is odd.

.. list-table::
   :header-rows: 1

   * - Top scan bits
     - Chain
     - Clock
     - Flops
     - At ``scan_out``
   * - 0, 1
     - top chains 0 and 1
     - ``clk``
     - 1,636 each
     - as shifted in
   * - 2
     - top chain 2
     - ``clk``
     - 1,635
     - inverted
   * - 3
     - top chain 3
     - ``ring_clk``
     - 72
     - as shifted in
   * - ``4s+4``, ``4s+5``
     - slice ``s`` chains 0 and 1
     - ``clk``
     - 1,310 each
     - as shifted in
   * - ``4s+6``
     - slice ``s`` chain 2
     - ``clk``
     - 1,308
     - as shifted in
   * - ``4s+7``
     - slice ``s`` chain 3
     - ``ring_clk``
     - 72
     - as shifted in

The order of the flops in each chain is listed in
``build/cpd_top/scan_chains.txt`` and ``build/cpd_slice/scan_chains.txt``,
written by the scan stitch stage of each level. To shift, hold ``scan_en``
high and both resets inactive, and clock ``clk`` and ``ring_clk`` together
at 10 ns (mode ``shift``). The tester gets 4 ns of the period at the scan
pins each way. A full load takes 1,636 cycles, the longest chain. Our scan
shift simulation ("Own checks", section "Scan shift") flushes every chain
this way on the final netlists of both levels, and on release 1.4's it
passes all 36 chains in 1,732 shift cycles.

Register ring
-------------

The ring runs on ``ring_clk`` from the west edge through node 0 in the top,
then through slices 0 to 7, each entering on its west pins and leaving on
its east pins, and out on the west edge. A node forwards a frame one ring
cycle later. A hop between neighbouring slices must fit one ring period of
10 ns. Each slice keeps 4.5 ns for its own logic behind either ring port,
which leaves 5.5 ns outside each port, and the top has the remaining 1 ns
for the wire across the 8.64 um channel and the ``ring_clk`` skew between
the two slices.

In the top each hop is timed through the slices' timing views, whose
clock-to-output and setup arcs include the slice's own ``ring_clk`` tree.
From the function-mode session of ``make handoff`` (``reports/cpd_top.ring_hops``):

.. list-table:: Ring hops in the top (ps)
   :header-rows: 1

   * - Hop
     - Setup slack, SS
     - Hold slack, FF
   * - ``u_ring_node`` to ``u_slice_0``
     - 8,862.9
     - 158.6
   * - ``u_slice_0`` to ``u_slice_1``
     - 9,115.5
     - 167.2
   * - ``u_slice_1`` to ``u_slice_2``
     - 9,099.8
     - 160.5
   * - ``u_slice_2`` to ``u_slice_3``
     - 9,112.9
     - 166.4
   * - ``u_slice_3`` to ``u_slice_4``
     - 9,091.0
     - 154.3
   * - ``u_slice_4`` to ``u_slice_5``
     - 9,113.7
     - 166.5
   * - ``u_slice_5`` to ``u_slice_6``
     - 9,105.5
     - 162.2
   * - ``u_slice_6`` to ``u_slice_7``
     - 9,113.8
     - 166.5
   * - ``u_slice_7`` to ``ring_out_*``
     - 5,000.7
     - 431.4

``ring_clk`` reaches the slices' pins between 444.7 ps (``u_slice_2``) and
449.9 ps (``u_slice_1``) at SS. Setup has most of the period to spare, so
the hold slack, at least 154.3 ps at FF between slices (``u_slice_3`` to
``u_slice_4``) and 158.6 ps from the ring node, is the figure to watch when
the ``ring_clk`` tree of the top changes.

Supply
------

Both rails are fed from one bump lattice on a 50 um pitch, 14 columns by 6
rows, with the rails alternating by column, so a VDD and a VSS bump stand
50 um apart. Under each bump column runs an M9 strap of its net, nine
1.6 um wires (22.4 um overall), so each rail has an M9 strap every 100 um.
M8 straps of four 1.6 um wires (9.4 um overall) cross the die every 25 um
for each rail, the two rails alternating, and the M7 strap pairs carry the
supply down to the top's rows and to the slices' M6 pins. Every bump, strap
and via is listed in the `Bump and strap map of cpd_top <bump_map.rst>`_,
which is generated from the top's database.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bump lattice
     - 84 bumps (14 columns x 6 rows) on 50 um, first at (14.552, 26.200) um
   * - VDD bumps
     - 42, in the 7 columns from x = 14.552 um, every 100 um
   * - VSS bumps
     - 42, in the 7 columns from x = 64.552 um, every 100 um
   * - Bump pad
     - 16 um octagon
   * - M9 straps
     - 9 wires of 1.6 um on 2.6 um, one under each bump column of its net
   * - M8 straps
     - 4 wires of 1.6 um on 2.6 um, every 25 um for each rail
   * - M7 strap pairs
     - 3 wires of 0.544 um for each net, a pair every 9.408 um
   * - IR drop allowed
     - 3% per rail at 1.25 times peak power, shared as 1.9% in the top and
       0.5% in each slice at peak power

The slice's supply pins are its M6 straps, together with the M1 and M2 rails
that its abstract shows:

.. begin generated slice_supply: flow/handoff/integration_tables.py from build/cpd_slice/final.odb (make handoff-doc), do not edit

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Wires
     - Width (um)
     - Pitch (um)
     - First at
     - Pin
   * - VDD
     - M1
     - horizontal
     - 447
     - 0.018
     - 0.540
     - y = 0.531
     - yes
   * - VDD
     - M2
     - horizontal
     - 447
     - 0.018
     - 0.540
     - y = 0.531
     - yes
   * - VDD
     - M3
     - horizontal
     - 447
     - 0.034
     - 0.540
     - y = 0.523
     - no
   * - VDD
     - M5
     - vertical
     - 14
     - 0.120
     - 5.184
     - x = 5.616
     - no
   * - VDD
     - M6
     - horizontal
     - 42
     - 0.288
     - 5.760
     - y = 1.010
     - yes
   * - VSS
     - M1
     - horizontal
     - 448
     - 0.018
     - 0.540
     - y = 0.261
     - yes
   * - VSS
     - M2
     - horizontal
     - 448
     - 0.018
     - 0.540
     - y = 0.261
     - yes
   * - VSS
     - M3
     - horizontal
     - 448
     - 0.034
     - 0.540
     - y = 0.253
     - no
   * - VSS
     - M5
     - vertical
     - 14
     - 0.120
     - 5.184
     - x = 5.424
     - no
   * - VSS
     - M6
     - horizontal
     - 42
     - 0.288
     - 5.760
     - y = 0.626
     - yes

.. end generated slice_supply

Estimates
---------

The kit's SRAM views exist at the typical corner only (0.7 V, 25 C), and we
use them at every corner with 10% of derate instead of 5%. Everything that
passes an SRAM therefore rests on them and is an estimate: the slice's
internal timing at SS and FF, in particular the read port's cycle 2 from
the schedule macros to the weight-table address, and the SRAMs' share of
power and IR drop, which counts each ``fakeram7_64x256`` at 5 mW and each
``fakeram_256x64`` at 3 mW. The port arcs of the slice's timing views and
the port budgets above start and end at registers, so they do not rest on
the SRAM views, and the clock arrivals above leave the SRAM clock pins out.
