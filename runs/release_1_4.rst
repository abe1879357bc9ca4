Release 1.4: faults at the ports mended, one bump lattice, slice power at peak
==============================================================================

Release 1.4 is a new layout run of both levels from the RTL. It holds release 1.3's register
``ENTRIES_PEAK`` in the sources, mends three faults at the ports that lose or corrupt data, feeds both
rails from one bump lattice on a 50 um pitch, and takes the slice's power over the weight burst. The
ECO of release 1.3 (eco/entries_peak, flow/eco, scripts/eco_src.py, scripts/eco_patch.py and the
``_eco`` sign-off configurations) is no longer part of the build or of CI. It runs at commit 6ddf889.

Faults and their bench cases
----------------------------

A weight load whose message ends in the beat of its extension-1 header left the weight path armed. The
parser raises its abort in the same cycle as the header, so the abort reaches the window checker in the
cycle of the forwarding decision, while ``load_on`` is still low. ``load_end`` never rose, ``load_on``
stayed set, and the beats of the next extension 1 went into its beam's table even when that load was
rejected. ``load_on`` is now not set when the abort arrives in the cycle of the decision. The other
state that a header opens (``header_passed``, ``boundary_passed``, the weight beam and table registers)
is cleared by the next section's start or is read only while ``load_on`` is set.

Extension 6 departed from O-RAN CUS in three places. The rbgSize codes 5 to 7 gave 8, 16 and a
malformed extension where O-RAN gives 6, 8 and 16 PRBs (``rbg_ok`` in the parser's predecode and the
size table in the window). The section's symbols were symbolMask ANDed with the ``numSymbol`` range.
The first two runs took the symbolMask bits from ``startSymbolId`` on, and the third run takes every
bit (below). ``numSymbol`` is unused, and rule 1, the first symbol that rule 2 judges and the symbol
whose freeze frees the entry follow from that set (the window sends the set, its first symbol and the
span to its last, so the slice's entry logic is unchanged). rbgMask was counted from ``startPrbc``; the slice now keeps ``startPrbc mod rbgSize`` in
each descriptor entry (mod 3 from a sum of 2-bit digits, mod 6 from mod 3 and bit 0, ahead of the
slice's input register) and starts the mask walk at that offset, which puts bit ``k`` on group
``floor(startPrbc / rbgSize) + k`` of the grid from PRB 0.

Extensions 11, 19 and 20 carry a two-byte ``extLen``. The parser read byte 1 alone, so these
extensions read as length 0 and malformed. The predecode now takes bytes 1 and 2 for these types, and
the walk counter ``rem`` is 16 bits. To keep the two-word step of the parser as short as before, every
next value of the counter and its flags (``rem - 1``, ``rem - 2``, the length minus one and two of
either word) is formed from registers and the predecode, and the two steps only choose among them. In a
synthesis of the parser alone (yosys and ABC on the SS corner, then ``repair_timing`` without wires),
the walk loop's worst arrival is 550.9 ps against 548.2 ps before.

Two choices follow from the extension 6 fix and are in the interface. An extension-1 header judged
before the section's extension 6 is read is judged with ``startSymbolId`` and without the ``numSymbol``
checks, because extension 6 may still follow. The section's end then passes rule 2 only if its header
did, so that no loaded bit is set for weights that were never sent.

The new bench run ``test=extensions`` holds a case for each fault, with the issue's inputs and the
outputs it names. On release 1.3's RTL (a copy of the repository at this release with rtl/ replaced by
release 1.3's) the bench fails in four runs, and on release 1.4's RTL all twelve runs pass::

    $ signoff run signoff/cpd_top.toml --only design,bench -j 3    # release 1.3's RTL
    FAIL  bench        12 of 16 items passed, 138 s
        fail run/test=core_reset: ... step 3: node 0 register 10 reads 00000001, expected 00000002
        fail run/test=parser: ... step 6: node 0 register 10 reads 00000008, expected 00000009
        fail run/test=conflict: ... step 5: slice 0 entry cc045555, expected 00000000
        fail run/test=extensions: ... step 2: node 1 register 14 reads 00000007, expected 00000006

    $ signoff run signoff/cpd_top.toml --only lock,design,bench -j 4    # release 1.4's RTL
    PASS  bench        16 of 16 items passed

Register 10 of node 0 is ``MESSAGES`` (the parser and core-reset runs carry a two-byte ``extLen``),
register 14 of node 1 is ``WEIGHT_WORDS`` (the load cut in its header beat), and the conflict run's
entry is an extension 6 claim on the old grid. Each part of ``test=extensions`` was also run alone on
release 1.3's RTL from case files cut out of the run: the three header-beat cuts, the two-byte
``extLen``, the rbgSize codes, the symbol set, the grid and the first symbol of rule 2 each fail there.
The load cut one beat after its header passes on both, as the check that nothing is written. Those
cut-out case files were made by scratch scripts that are not in the repository.

Supply
------

The bump map and the grid of release 1.4 follow one lattice of both rails on 50 um (14 columns by 6
rows, the rails alternating by column). The layout run's grid stage reports::

    bumps: 42 VDD and 42 VSS on 14 columns and 6 rows from (14.552, 26.2) um
    slices: 8 alike, each with 2058 M6 to M7 vias on its supply pins
    VDD: 630 source points, each on an M9 wire of VDD
    VSS: 630 source points, each on an M9 wire of VSS

An IR estimate on the grid database, before any routing, with release 1.2's power over the whole run
(44.0 mW a slice, 32.7 mW in the top's cells spread over the top's M5 to M6 vias) and release 1.2's drop
inside the slice added, reads at 1.25 x that power:

.. list-table::
   :header-rows: 1

   * - Rail
     - Earlier arrays (162 bumps)
     - Lattice of release 1.4 (84 bumps)
   * - VDD, worst slice instance, top's drop at the slice pins plus the slice's own
     - 10.74 mV
     - 14.84 mV (2.65%, ``u_slice_7``)
   * - VSS, the same
     - 14.66 mV
     - 15.55 mV (2.78%, ``u_slice_0``)

The worst instances lie at the die's west and east ends, where each rail's outermost M9 strap leaves
about 60 um of M8 fed from one side. The same method on the earlier arrays reads release 1.2's pin
nodes within 0.1 mV. The estimate's scripts were copies of the flow's IR run adapted to the grid stage
and are not in the repository, so it is not a figure of any committed run. The slice's power over the
weight burst is higher than its whole-run power, so the peak figures will be larger; they come from
sign-off of release 1.4, which has not run.

How it ran
----------

``make signoff SIGNOFF_FLAGS=--record`` started at 06:59 in a clean clone of commit f00a40d (the RTL,
bench, flow and sign-off configuration of this release; later commits change documents only), with
``build`` a link to an empty folder, at 8 threads. ``--record`` because the slice's power window moves
its power and, through it, the top's power by far more than 2%, so a release run could only fail
``record`` until runs/signoff.csv is renewed. Beside it ran the CI of f00a40d (07:00 to 07:23, at a nice
level of 10, status 0), the bench on release 1.3's RTL given above, and an analysis of the slice's
router markers.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Slice synthesis and placement (worst slack 6.9 ps at placement)
     - 07:08
   * - Slice clock tree; global route (worst slack -15.0 ps after its repair)
     - 07:24; 07:29
   * - Top synthesis to scan stitching (worst slack 11.1 ps at placement)
     - 07:48
   * - Slice detailed route (4 router violations)
     - 08:16
   * - Slice ECO repair on the routed wires' extraction (setup +25.2 ps SS, hold +8.5 ps FF)
     - 08:19
   * - Slice ECO reroute: 43 violations after 16 passes, then 242 and 391 after its two cleanup rounds
     - 09:52
   * - Slice cleanup stage: 2 violations left after each of its four rounds (24 passes on 1,575 nets,
       then 16 passes on 115 nets three times)
     - 11:33
   * - Slice clock slew stage, fill, GDS and views
     - 11:37

The slice's sign-off (with ``--record``) ended at about 12:15 with a failure, and the run was stopped
there at the session's landing, with the top in its clock-tree stage (its tree is balanced on the routed
slice's measured insertion delay, so it waits for the slice's views)::

    FAIL  slack   setup/func/SS: -0.019314 ns, u_slot_state.air_slot[0]$_SDFFE_PN0P_/QN to
                  u_desc_buffer.candidates[7]$_SDFF_PN0_/D; 2 of 8879 endpoints miss, by 0.02206 ns in all
    FAIL  clocks  slew/func/TT: 64.438 ps (at most 60), u_desc_buffer.g_entry[16].u_entry.fields[29]$_DFF_P_/CLK;
                  20 of 4004 pins over
    PASS  routing, drc, lvs, power (45.091 mW over the burst), ir (VDD 0.381%, VSS 0.405%, limit 0.5%)
    SIGNOFF FAIL cpd_slice (not signed off): 26 passed; failed: slack, clocks

Hold is +0.7 ps at FF. The slice's power over the weight burst, 45.1 mW, is 2.6% above release 1.2's
44.0 mW over the whole run, so the record moves by more than 2%. No top sign-off, hand-off or own
check of release 1.4 exists, and runs/signoff.csv is unchanged.

The slice's final database carries two faults found before sign-off:

- Two router markers, both one short on M4 between ``u_wt_1.rdata[98]`` and a pin of ``u_wt_0`` at
  (33.2, 34.9) um, which all four cleanup rounds left in place (``router_violations 2`` in
  build/cpd_slice/reports/5_4_cleanup.summary).
- Clock slew over the 60 ps limit: the clock slew stage reports ``clock_slew_worst_tt_ps 64.44`` and
  ``clock_pins_over_60_ps_after 20``, all on the gated clock of one descriptor entry
  (``u_desc_buffer.g_entry[8].u_entry.entry_clock``), which drives 92 field flops where release 1.3's
  entries had 88. Release 1.2's slice ended at 59.88 ps.

Sign-off's routing and DRC checks passed on this database, so the router's two markers did not show as
a rule violation there. The setup miss of 19.3 ps is on the candidate search of the descriptor buffer,
whose entries are wider by the stored RBG offset.

The ECO reroute is where the time went. In release 1.2's build from an empty folder the slice's ECO,
fill and GDS took 59 minutes in all; here the ECO stage alone took 93 minutes. The stage destroys every
wire and routes again, and its 16 passes ended with 43 markers. Each cleanup round then destroys the
wires of every net within 1.5 um of a marker and routes them in 8 passes, and both rounds left more
markers than they started with. The two markers that the cleanup stage keeps are shorts on M4 at the
east face of ``u_wt_0``, between the macro and the net ``u_wt_1.rdata[98]``, the same pin face that
release 1.2's run records name as the slice's routing hotspot.

The markers were analysed on copies of the run's databases. Every marker of the ECO's reroute lies in
the field of write-data buffers in front of ``u_wt_0``'s pin face (x 35 to 41 um, y 40 to 55 um), where
206 of 389 cells are the buffers from ``u_bfp_unpack.word`` to the tables' ``wd_in`` pins, or on that
face itself. The field is as dense in release 1.3's placement (a cell area share of 0.84 and 1.02 in its
two bands against 0.78 and 1.00 here), so release 1.4's RTL did not make it worse. The reroute's 16 passes
were still converging (51, 43, 43). Each cleanup round of the ECO stage destroys every net within 1.5 um
of a marker (1,115, then 1,571 nets) and starts them again from pass 0 (about 4,000 markers), and 8
passes bring them only to 242 and 391. Letting the router continue on the existing wires from 391 markers
(``detailed_route`` with 24 passes, no wires destroyed, 4 threads) reached 87 markers after 37 minutes and
was stopped, so it is slower than the cleanup stage's 24-pass round (3,620 markers after pass 0, 2 after
1,593 s).

For the next run the record named three changes: drop the ECO stage's two 8-pass rounds, keep
``u_wt_1``'s southbound read nets off the M4 track at ``u_wt_0``'s face, and give the descriptor entries'
gated clocks the drive or the split that 92 flops need. The second run below took none of the first two,
because either would change the ECO stage and so run the slice's ECO and cleanup again (about three hours).
The third became the new clock slew stage.

The slice's last two faults
---------------------------

Both faults of the slice's sign-off came from the stages after the ECO's repair, which nothing checked.

Clock slew. The clock slew stage found each driver by its name in the database. A descriptor entry's
leaf buffers have brackets in their names (``clkbuf_3_5_0_u_desc_buffer.g_entry[16].u_entry.entry_clock``),
which the database holds escaped, so ``findInst`` returned nothing and the stage skipped every one of them
without a word: ``clock_buffers_to_slvt 0``. The stage now takes each instance from the timing graph's
own object and fails where it finds none. With that, SLVT on the four leaves took the worst pin only from
64.44 to 62.97 ps at TT, with 15 pins still over: the leaves are BUFx12 cells over up to 17 registers,
and two entries (13 and 14) have five and four field registers placed 63 to 68 um from their leaf, with no
other leaf of the same clock nearer. The stage now has two more steps. A pin still over 57 ps moves to
the nearest other leaf of its gated clock within 30 um whose own worst pin is under 40 ps, at most four
pins to a leaf; where none takes it, the leaf's pins beyond 30 um get a BUFx12 in SLVT at their centre.
The changed nets are routed again in the same session by an incremental global route and the detailed
router, everything else kept, and the stage then extracts its database and fails if a clock pin is over
60 ps.

Setup. The miss is in the candidate search of the descriptor buffer, from ``u_slot_state.air_slot[0]``
to ``u_desc_buffer.candidates[7]`` and ``[17]``. The last gate of each path, an AOI211x1 in SLVT, drives
58 um of wire to its register: 14 fF and 246 ps of slew at SS, 90 ps of delay and 70 ps of setup time at
the register. The ECO's repair read this path with margin on its estimates, and the cleanup's reroutes
and the clock's arrivals moved it afterwards. A new stage, ``5_6_setup``, acts on every path under 10 ps at
the slow corner on the extraction of the clock slew stage's database. It first gives the paths' logic
cells SLVT (the Vt flavours share footprint and pins, so no wire changes and the slack it reads is exact),
in rounds until no path is under the margin or no cell is left. Where that does not suffice, it puts a
BUFx4f in SLVT at the driver of each path's slowest transition, legalizes it with every other cell
locked, and routes the changed nets again incrementally. It then extracts its database and fails on a
setup miss at the slow corner, or on hold at the fast corner under 8 ps and worse than where it started.
``repair_timing`` was tried first for that step and stopped with RSZ-0074: with the incremental global
route open, it builds its wire estimates from global routes, which nets with detailed wires do not have.

Both stages were tried on a copy of the first run's databases before the second run, with the same
results as in the second run to the last digit.

Second run
----------

``make signoff SIGNOFF_FLAGS=--record`` started at 16:06 in a clean clone of commit cebc5b1, with
``build`` a link to a copy of the first run's build folder. Not from an empty folder: make redid only
the stages whose inputs changed, which were the slice's clock slew stage and everything after it, the
top from its clock-tree stage on (its tree is balanced on the routed slice's insertion delay), both
sign-offs, the hand-off and the own checks. Every earlier stage is the first run's, from an empty folder
at f00a40d, whose RTL, bench, constraints and flow up to the slice's cleanup stage are the same as
cebc5b1's.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Slice clock slew stage: 4 leaves to SLVT (worst 62.97 ps at TT, 15 pins over 60), 11 pins moved,
       2 buffers, 10 nets rerouted in 503 s with no router violation; worst 50.26 ps, none over 60
     - 16:18
   * - Slice setup stage: -19.26 ps at slow before; 37 cells to SLVT (-5.39 ps); 2 buffers
       (``setup_buf_1`` on the AOI211x1 at 246.1 ps to ``candidates[7]``, ``setup_buf_2`` at 234.0 ps
       to ``candidates[17]``), 4 nets rerouted in 493 s; +12.46 ps at slow, hold +1.90 ps at fast
     - 16:31
   * - Slice fill, views and GDS
     - 16:40
   * - Slice sign-off with ``--record``: SIGNOFF PASS (58 minutes, beside the top's stages)
     - 17:34

The slice's sign-off::

    SIGNOFF PASS cpd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack   setup/func/SS 0.012459 ns, u_slot_state.air_slot[0]$_SDFFE_PN0P_/QN to
            u_sched_writer.stale_symbols[3]$_DFFE_PP_/D; hold/func/FF 0.002792 ns,
            dist_desc_rbg_mask[25] to desc_rbg_mask[25]$_DFF_P_/D; setup/shift/SS 0.23234 ns
    clocks  slew/func/TT 49.126 ps (at most 60), desc_section[8]$_DFF_P_/CLK; 0 of 4004 pins over;
            port_skew/func/SS/clk 0.027255 ns (at most 0.04705)
    power   45.091 mW, counted from 9563.48 to 10737.9 ns of test=workload
    ir      drop/VDD 0.38043 %, drop/VSS 0.40429 % (at most 0.5), at clkbuf_sram_u_sched_2_u_ram
    routing 0 opens, 0 shorts, 0 violations; drc deck of 258 rules and lvs pass
    mutants 28 of 30 caught (93.3%), control 16 of 20 (80%); coverage 100% of lines and branches

``record`` has nothing to judge with ``--record``: the run renewed the slice's rows of runs/signoff.csv
(setup +12.5 ps, hold +2.8 ps, power 45.09 mW, 22,271 cells at synthesis, 25,505 placed, 3,722 um2 of
cells, 52.9% utilization).

With the renewed rows, the slice's sign-off with the release bars ran by hand in the same checkout, beside
the top's stages, from 17:37 to 18:37 (``signoff run signoff/cpd_slice.toml -j 4 --release --out
build/signoff/release/cpd_slice``)::

    PASS  record       21 of 21 items passed
    SIGNOFF PASS cpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's stages ran from 16:40: clock tree, global and detailed route, three ECO rounds, fill and GDS
by 18:48. Its sign-off with ``--record`` started then, and at this landing (about 20:30) it had::

    PASS  lock, size, structure, design, bench, gatesim, rtl, coverage, mutants, lvs, placement,
          parasitics, slack, corners, power, crossings, grid, constrained, sdc, macros, ir, drc
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 1 pins over; worst scan_en_trunk_35/A 0.3302 ns (at most 0.32)
          (the same pin at TT 0.3268 ns and FF 0.3282 ns, in both modes)

``slack`` reads, from its reports, setup +12.3 ps and hold +4.8 ps at FF in ``func``. ``ir`` then passed
(VDD 0.78%, VSS 0.97% at peak, against 1.9%) and ``drc`` passed; ``routing``, ``clocks`` and ``record``
had not ended, and the hand-off and own checks had not started, so the run was left running
when the landing was made and none of their figures is given here.

The failing pin is the input of one of the top's scan-enable trunk buffers. Its net, ``net15177``, is
driven by the repair buffer ``wire15178`` (BUFx16f in RVT, at (421.1, 221.7) um) and reaches
``scan_en_trunk_37`` at (384.0, 257.0) and ``scan_en_trunk_35`` at (338.5, 132.0), 172 um away. The
top's ECO rounds repair slew on their estimates and do not meet the 320 ps at this far end on the
extracted wires. A scripted stage on the top's routed database, SLVT on the driver or a buffer on the far
branch with an incremental reroute as the slice's new stages do, followed by the top's sign-off, is the
next step; neither has run.

``--record`` wrote the top's rows of runs/signoff.csv as its checks ended (setup +12.3 ps, hold +4.75
ps, 393.35 mW, 17,358 cells at synthesis), although that sign-off fails ``electrical``; they are
committed as the record of this run, and the top has no sign-off with the release bars.

A partial sign-off of the first run's top (``--only slack,ir,power``, on the first run's slice views),
run beside the second run to see the top's IR on the lattice early, read setup +13.3 ps, hold +4.5 ps,
393.36 mW, and IR 0.78% on VDD and 0.97% on VSS against 1.9%.

Third run: every symbolMask bit, and the top's slew
----------------------------------------------------

Extension 6 still dropped the symbolMask bits below ``startSymbolId``. O-RAN CUS says that with extension
6, ``startSymbolId``, ``rb``, ``symInc`` and ``numSymbol`` shall not identify the section's symbols, so
bit ``n`` is symbol ``n`` of the slot whatever ``startSymbolId`` is. ``rbg_symbols`` in the window
checker kept a bit only at or above ``startSymbolId``. A section with ``startSymbolId`` 12 and symbolMask
0x2001 claimed symbol 13 alone, and a read of PRBs 200 to 207 in symbol 0 returned entry 0. The window
now takes every bit. The first symbol, the span and the freeing symbol follow the whole set with no other
change, because the window already sent them from that set. The reference model, the window's unit bench
and the case generator take the same rule, and the steps that had tested the old one now test bits below
``startSymbolId``, an empty mask and ``startSymbolId`` 14.

``test=extensions`` gains the issue's case: beam 3 loaded for the next slot with the air in symbol 1,
``startSymbolId`` 12 with bits 0 and 13 over PRBs 200 to 207 (entry 0xC3002229), ``startSymbolId`` 6
with bits 3 and 8 over PRBs 60 to 79, every PRB read in each symbol of the next slot, and ``STATUS``
read as the entries are freed. On commit 30e07a5 with only that step added to its case file, the bench
fails there, and on this release's RTL it passes::

    $ signoff run signoff/cpd_top.toml --only design,bench -j 4    # 30e07a5, new step only
    FAIL  bench        15 of 16 items passed
        fail run/test=extensions: ERROR cycle 17267 step 14: slice 3 entry 00000000, expected c3002229

    $ signoff run signoff/cpd_top.toml --only design,bench -j 4    # this release
    PASS  bench        16 of 16 items passed

With the whole of the new case files, 30e07a5 also fails ``test=parser`` and ``test=conflict``, whose
sections have mask bits below ``startSymbolId`` (``CONFLICTS`` of node 5 reads 8 against 38, and a
conflict entry of slice 1 reads 0).

The top's slew miss of the second run was a load on a net with two loads. The ECO's long-wire step gave
buffers only to two-pin nets, and ``repair_design`` had stopped with RSZ-0074 in the last round. The step
now takes any load over the limit on the extracted wires: its first buffer drives that load alone
(``insert_buffer -load_pins``), and the chain follows the routed path, one buffer every 60 um.
``routed_path`` had also failed on that net, because a branch of its route ends in the middle of another
segment; each segment now joins every point that lies on it. On a copy of the second run's ``5_4_eco``
database, the third round's repair put three buffers on the 231 um path to ``scan_en_trunk_35`` and read
no slew miss at either corner, against one before.

``make signoff SIGNOFF_FLAGS=--record`` started at 22:42 in the clean clone of the second run, pulled to
commit 85f65b5, with ``build`` the second run's build folder. The slice's layout is unchanged, since no
input of its stages changed, so make redid the top from synthesis, both sign-offs, the hand-off and the
own checks. The top's synthesis, floorplan, grid and scan swap had been made from 22:23 to 22:36 by
``make top-route`` in the same clone at commit 5c34a1b, which was stopped in global placement when the
release run started. The commits in between change only the model, the cases, the documents and the
top's ECO script, so make took those four stages as they were. Beside the run, CI of 85f65b5 ran in a
clean clone with an empty HOME at a nice level of 19 (22:43 to 23:23, status 0).

.. list-table::
   :header-rows: 1

   * - Step
     - Ended (UTC)
   * - Top synthesis to scan stitching (worst slack +13.9 ps at placement)
     - 22:56
   * - Top clock tree (+20.2 ps at SS, hold +4.6 ps at FF), global and detailed route (0 violations)
     - 23:39
   * - ECO round 1: 130 slew misses at SS, -31.6 ps, hold -13.7 ps at FF before; 77 long-wire buffers,
       203 from ``repair_design``, 93 for hold, 307 nets rerouted; after, +8.1 ps, hold -1.2 ps at FF,
       no slew miss, 0 router violations
     - 00:05
   * - ECO round 2: 12 clock cells swapped in Vt, 14 buffers, 1 hold buffer, 12 nets rerouted; +20.2 ps,
       hold +5.0 ps at FF, no slew miss
     - 00:33
   * - ECO round 3: 10 clock cells swapped in Vt, 1 hold buffer (``repair_design`` stopped with RSZ-0074);
       +20.2 ps, hold +5.2 ps at FF, no slew miss, 0 router violations
     - 00:59
   * - Top fill and GDS
     - 01:04
   * - Slice sign-off with ``--record``: SIGNOFF PASS, 28 passed (beside the top's stages)
     - 23:44

In round 1 the long-wire step also put buffers on short paths: where several loads of one net were over
the limit, each got its own buffer, some within a few um of the driver (scan inputs of the distributor's
registers). The routed result of the round had no slew miss, and the later rounds added no long-wire
buffer.

The slice's sign-off gave the figures of the second run to the last digit (setup +12.459 ps at SS, hold
+2.792 ps at FF, clock slew 49.126 ps, 45.091 mW, IR 0.380% and 0.404%), and its bench, mutants and
coverage ran on the new cases (mutants 28 of 30 and 16 of 20 in control, coverage 100%).

The top's sign-off with ``--record`` ran from 01:06 to 03:13 (7,665 s, its DRC deck last)::

    SIGNOFF PASS cpd_top: 30 passed; not applicable: frozen, antenna, faults, record
    slack       setup/func/SS 0.020195 ns, u_top_regs.control_mu[1]$_SDFFE_PN1P_/QN to
                u_window.air_slot[6]$_SDFFE_PN0P_/D; hold/func/FF 0.005218 ns,
                u_dist.gen_drop[2].desc_re_mask[11]$_DFF_P_/QN to u_dist.gen_drop[2].desc_section[5]$_DFF_P_/SI;
                setup/shift/SS 0.38595 ns
    electrical  slew/func/SS 0 pins over; worst u_slice_4/ring_in_data[4] 0.2957 ns (at most 0.32)
    clocks      slew/func/TT 35.296 ps (at most 60); port_skew/func/FF/clk 0.021167 ns (at most 0.04705)
    power       393.5 mW on the run test=workload, mode func, corner TT
    ir          drop/VDD 0.81443 %, drop/VSS 1.0349 % (at most 1.9), at wire11957
    mutants     30 of 30 caught, control 19 of 20 (95%); coverage 100% of lines, 99.821% of branches
    routing     0 of 31561 signal nets open, 0 shorts, 0 violations; drc deck of 258 rules and lvs pass

The one branch that the top's bench does not take is ``rtl/top/cpd_window.v`` line 145. ``--record``
renewed both levels' rows of runs/signoff.csv. The slice's rows are the second run's figures again, and the
top's are setup +20.2 ps, hold +5.2 ps, 393.51 mW and 17,299 cells at synthesis.

``make top-ir-maps`` ran on the final databases and sign-off results after the top's sign-off. It solves
the top again with each slice's M6 pins as wires and a probe at each of its M5 to M6 vias, and adds the
slice's own drop. Its worst figures at 1.25 times peak power, in mV and percent of 0.7 V::

    rail where       block   pins  slice    sum    peak   x1.25
    VDD  cpd_top      5.70   7.77   0.00   7.77  1.110%  1.387%
    VDD  u_slice_7    4.25  11.62   2.66  14.29  2.041%  2.551%   (worst slice instance on VDD)
    VSS  cpd_top      7.24   7.89   0.00   7.89  1.127%  1.408%
    VSS  u_slice_0    6.59  13.43   2.83  16.26  2.323%  2.904%   (worst slice instance on VSS)

Every instance is within the specification's 3% at 1.25 times peak, u_slice_0 on VSS by 0.1 point. The
maps and tables of doc/ir_drop.rst were not renewed from this run and remain release 1.2's.

Own checks. The hand-off views were written from 03:13, and the own checks ran after them in the same
``make signoff``::

    PASS fourstate: 3594 core and 336 ring cycles, 3320 responses, RTL
    PASS fourstate_netlist: 3594 core and 336 ring cycles, 3320 responses, netlist
         build/signoff/cpd_top/layout/final.v, build/signoff/cpd_slice/layout/final.v
    MISS scan_shift: cannot run: vvp timed out after 1800 s, see build/own/scan_shift/scan_shift.log
    PASS flat_timing: func at slow: setup 12.5 ps, hold 24.4 ps; func at fast: setup 185.4 ps, hold 5.1 ps;
         shift at slow: setup 199.7 ps, hold 29.5 ps; shift at fast: setup 423.3 ps, hold 5.2 ps

The scan shift simulation of both final netlists had logged 1,639 of its 1,732 shift cycles when the
check's time-out of 1,800 s stopped it. The machine was running the IR maps and the hand-off beside it.
The check is a miss and is listed in signoff/pending. The boundary hold view and the targets
(utilization, channels, SLVT share, cell counts, port clock skew, the clock balance between the levels and
IR at 1.25 times peak over every instance) were still running when this landing was made, so none of
their figures is given here.


Fourth run: release bars and own checks
---------------------------------------

The fourth run signed off the third run's layout again with the release bars, and ran the hand-off and
the own checks to their end. It ran in the third run's clone, brought to 2cabbb9, whose RTL, bench,
constraints and flow are those of 85f65b5, so make rebuilt no stage. ``make signoff`` started at 04:49
with both sign-offs side by side. At 05:05 the machine ran out of memory, with a build from an empty
folder beside it, and the kernel stopped the top's sign-off. That build was stopped, the slice's sign-off
ran on, and ``make signoff-top`` signed off the top again from 05:09 to 07:02. ``make handoff own`` then
ran from 07:03 to 07:59. Sign-off, hand-off and own checks were therefore three invocations, not one.

Both levels passed with the release bars, and ``record`` found every figure equal to the third run's::

    SIGNOFF PASS cpd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS cpd_top: 31 passed; not applicable: frozen, antenna, faults
    slack       cpd_top setup/func/SS 0.020195 ns, hold/func/FF 0.005218 ns, setup/shift/SS 0.38595 ns
                cpd_slice setup/func/SS 0.012459 ns, hold/func/FF 0.002792 ns, setup/shift/SS 0.23234 ns
    electrical  cpd_top slew/func/SS 0 pins over; worst u_slice_4/ring_in_data[4] 0.2957 ns (at most 0.32)
    ir          cpd_top drop/VDD 0.81443 %, drop/VSS 1.0349 % (at most 1.9)
                cpd_slice drop/VDD 0.38043 %, drop/VSS 0.40429 % (at most 0.5)
    power       cpd_top 393.51 mW, cpd_slice 45.091 mW

The own checks, from the same run's output::

    PASS fourstate: 3594 core and 336 ring cycles, 3320 responses, RTL
    PASS fourstate_netlist: 3594 core and 336 ring cycles, 3320 responses, netlist ...
    PASS scan_shift: 36 chains of 72 to 1636 flops, 1732 shift cycles, in build/signoff/cpd_top/layout/final.v, ...
    PASS flat_timing: func at slow: setup 12.5 ps, hold 24.4 ps; func at fast: setup 185.4 ps, hold 5.1 ps; ...
    PASS boundary_hold: 4240 slice pins at FF in func, top's view minus flat from -106.5 to +0.2 ps;
         worst hold 11.2 ps in the top's view, 20.6 ps flat
    PASS level_clock_balance: clk 10.0 ps at slow and 10.9 ps at fast; ring_clk 12.3 and 14.6 ps
    PASS ir_drop: VDD 1.23% at u_slice_7, VSS 1.68% at u_slice_0
    MISS synthesis_cells: 2 placed instances of cpd_slice are of no kind or of two, such as setup_buf_26504
         (BUFx4f_ASAP7_75t_SL), setup_buf_16503 (BUFx4f_ASAP7_75t_SL)

The scan shift flush, now with a time-out of 3,600 s, took 31 minutes with its compile. A run of the same
script on copies of the third run's final netlists had passed in 39 minutes beside the sign-offs, so the
third run's time-out of 1,800 s was too short for both final netlists on this machine. ``synthesis_cells`` missed because the placed count by kind
did not know the names that the slice's setup repair stage gives its buffers. With ``setup_buf_*``
added to the repair buffers (8b4119e), ``make own-targets`` passed at 08:05 with 195,515 cells at
synthesis and the placed counts of doc/spec.rst, and signoff/pending is empty.

.. list-table::
   :header-rows: 1

   * - Own check
     - Third run
     - Fourth run
   * - ``scan_shift``
     - miss, time-out after 1,639 of 1,732 cycles
     - pass, 36 chains
   * - ``boundary_hold``
     - not ended at landing
     - pass, worst 11.2 ps in the top's view, 20.6 ps flat
   * - ``level_clock_balance``
     - not ended at landing
     - pass, at most 14.6 ps (``ring_clk`` at FF)
   * - ``ir_drop`` at 1.25 times peak, sign-off's pin node plus the slice
     - not ended at landing
     - pass, 1.23% VDD and 1.68% VSS
   * - ``synthesis_cells``
     - not ended at landing
     - miss, then pass with the new kind name

``make top-ir-maps`` ran again on the release sign-off's results (07:03 to 07:23) with the maps' colour
scale raised to 16 mV, since the worst square of VSS (15.56 mV) had run past the old 12 mV. Its figures
equal the third run's (worst 2.904% on VSS in u_slice_0 at 1.25 times peak), and doc/ir_drop.rst,
doc/power_grid.rst, the hand-off tables of doc/integration.rst and the counts of doc/spec.rst now give
release 1.4's figures.

The build from an empty folder that was stopped at 05:05 started again from an empty folder at 05:33, at a
nice level of 10, in a clean clone of 2cabbb9. Its slice stages through the ECO gave databases of the same
size to the byte as those of the signed-off slice, and its synthesis netlist differs from that slice's only in
the source paths. It was stopped at 10:18 to land, in the slice's cleanup stage, whose fourth and last round
had logged 2 violations left, as in the signed-off slice. No output of that stage was left, so the folder
holds the stages up to the ECO.

Not run
-------

- One ``make signoff`` from a clean checkout and an empty folder through both levels, in one invocation.
  The build of 2cabbb9 from an empty folder (above) was stopped in the slice's cleanup stage to land.
- The fourth run's sign-off, hand-off and own checks ran as three invocations in a folder with the third
  run's layout (above), not as one ``make signoff``.
