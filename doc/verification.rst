Verification of the C-plane section decoder
===========================================

The top-level testbench (``tb/cpd_tb.sv``) drives ``cpd_top`` at its ports
and checks every output in every cycle in which *Interface of the C-plane
section decoder* defines it. The expected values come from a reference
model in Python (``model/cpd_ref``), written from that document alone and
not from the RTL. A case generator (``tests/cases/gen_cases.py``) lays out
each run as a timeline of port cycles, feeds it to the model, and writes the
stimulus and the expectations into one case file per run
(``tests/cases/NAME.hex``). The bench reads the file named by ``+test=NAME``
and plays it. The design is built once, and every run uses the same build.

Normal operation
----------------

A case file is a stream of 192-bit commands. Most of them set the inputs
of one cycle: a fronthaul beat, a strobe, an explicit read. Others update
what the bench expects: the image of a schedule slot (run-length coded
entries), the weight word of a beam in a table for one slice, or a ring
frame with its expected answer. Every run starts with both resets, waits
for the clear after ``rst_n`` and sets the air time with a first strobe.
From then on all eight read ports read the air slot in every cycle, each
sweeping the 273 PRBs from its own offset, and the bench answers each
request from the image of its slot and the weight tables. In
``test=parser``, ``test=conflict`` and part of ``test=boundary`` about one
request in four is left out at random, so that the read port also sees
gaps. We step the air one symbol at a time, and the generator leaves each
symbol enough time to be written before it freezes.

The model keeps the air count, the loaded bits, the descriptor credits,
the claims of every symbol in admission order, the weight tables of each
slice and every counter. It parses each message byte by byte, places each
event at the port cycle of its beat, and judges admission when the
section ends. When the interface leaves a latency open, the model takes
the whole window of cycles that the latency may span. It either shows that
the outcome is the same over that window or refuses the case, so that no
run depends on a latency the design is free to choose. Counters are kept
as ranges for the same reason, and the bench checks a register read
against its range.

The bench checks these outputs in every cycle:

.. list-table::
   :header-rows: 1

   * - Output
     - Check
   * - ``pt_out_valid``
     - Equals ``pt_in_valid`` of two cycles before, and is low when either
       capturing edge was in reset.
   * - ``pt_out_data``
     - Equals ``pt_in_data`` of two cycles before whenever both capturing
       edges were out of reset, valid or not. The input is random in every
       cycle.
   * - ``bf_rsp_valid[s]``
     - Equals the request of four cycles before, and is low if any of the
       four edges was in reset.
   * - ``bf_rsp_entry``, ``bf_rsp_weight``
     - On a response, the entry of the slot image and the weights of its
       beam and table for that slice, or zero for an invalid entry. A PRB
       above 272 must give zeros in every slot, whatever state the slot is
       in. The content of a PRB up to 272 is not compared while the slot's
       content is open (the windows below). Between responses, the value of
       the cycle before. In a reset cycle, the value before or zero.
   * - ``ring_out_valid``, ``ring_out_data``
     - Low while the ring is in reset. Otherwise a byte may appear only as
       part of the frame the host waits for: a forwarded frame exactly 9
       ring cycles after it was sent, or a response whose first byte comes
       within 40 ring cycles of the request's last byte, with seven
       consecutive bytes.

Inputs with no transfer carry random values (``fh_tdata`` without
``fh_tvalid``, ``bf_req_prb`` without ``bf_req_valid``, ``bf_sym_time``
without ``bf_sym_valid``, ring data without valid), so a design that
ignores a valid bit fails. ``scan_en`` and ``scan_in`` are held at 0, and
``scan_out`` is not checked, since the chains exist only in the netlist.

Reset edges follow the interface exactly. The bench counts the rising
edges at which each reset is sampled high, takes the transfers of the third
edge and later, and expects no effect from those before it. Around every
release of ``rst_n`` a pass-through word is presented at each edge, and in
``test=core_reset`` also a beamformer request in every slice, a fronthaul
beat and a strobe. After ``ring_rst_n`` the next frame starts at the first
edge that accepts it. ``rst_n`` is low from time zero, but the flops take
their reset values only at the clock edges after it, so the outputs of the
first three cycles are not judged. The clocks are initialised in their
declarations, so that no start value gives an extra edge at time zero.
Every run therefore also passes from random or all-ones flop and SRAM
contents (``+verilator+rand+reset+2`` or ``+1``), as in gate simulation
and in the mutant runs. Only such a start can show the rule for PRBs above
272, because their schedule words (137 to 255) are never written and read
as zero from a start of zeros.

The clock is 941 ps in every run. The ring clock is 10 ns in
``test=workload``, ``test=core_reset``, ``test=ring_reset`` and
``test=entries``. ``test=ring``, ``test=window``, ``test=slots`` and
``test=boundary`` use 2.9 ns. That still leaves ``clk`` more than three
times faster than ``ring_clk``, so the crossing guarantees hold under
either reading of their bound, and it shortens the register reads, which
take most of the time of those runs. ``test=parser`` and ``test=conflict``
use 5.646 ns, exactly six core cycles, so that every register access of a
run falls on core cycles of one parity. The parser run starts its ring
clock one core cycle later than the conflict run, and both read every
counter of every node before any counter is cleared. A counter flop whose
output is inverted toggles its bit in every cycle, and a read at a
drifting phase sees that only half of the time. With the two fixed and
opposite phases it shows in one of the two runs. The first line of a case
file sets the ring period and the extra start delay.

Runs
----

Each run is named by its plusargs, and ``+period_ns=0.941`` is added to
each. The times were taken on the shared build machine by the sign-off
command's Verilator build of the RTL. ``test=jobs`` was timed in a later
run than most, and ``test=parser``, ``test=conflict`` and
``test=extensions`` in a run on a loaded machine in which all twelve runs
took 61 s. The times add up to 34.8 s. Over
99.5% of the responses in each run are compared, and the rest fall in the
windows after jumps and strobes listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 44 14 10 9 9

   * - Run
     - What it does
     - Findings
     - Second review
     - Cycles
     - Time (s)
   * - ``test=workload``
     - Eight beams loaded and claimed over the full band of a slot, then a
       burst of 64 sections with 9-bit weights for the next slot, back to
       back in one message, while every read port reads the air slot in
       every cycle. ``DESC_DEPTH`` sections take an entry and the others
       are rejected as "no entry" but load their weights. After the
       boundary, the beams without an entry are claimed in messages of at
       most ``DESC_DEPTH`` sections, and all 64 beams are read back in
       every slice.
     - R2, R4
     - S2
     - 19,369
     - 3.5
   * - ``test=core_reset``
     - ``rst_n`` alone in the middle of a weight message, with entries in
       the air slot, writes pending and a ring access outstanding. A bad
       message and a strobe at the first and second edges (ignored), a
       strobe and a message at the third. The first section finds the
       slices clearing and is rejected as "no entry" while its weights
       load. A second ``rst_n`` with a ``CONTROL`` write outstanding, ring
       frames forwarded and answered "not ready" during the reset.
     - R5, R6
     - S2, S3
     - 14,778
     - 1.4
   * - ``test=ring_reset``
     - ``ring_rst_n`` alone during fronthaul traffic: after one access
       with a ``CONTROL`` write outstanding, after two accesses with a
       counter clear outstanding, with a slice counter clear outstanding,
       and with nothing outstanding. Then ``ring_rst_n`` one ring cycle
       after the last byte of a read and of a counter clear for node 0,
       and after frames for slices 7 and 3 had reached their node. Last,
       valid bytes on ``ring_in`` through the reset and at the two edges
       after it, which must be ignored, with a frame for node 0 or slice 4
       starting at the third edge. Each release is followed by a frame at
       the first accepted ring edge, and registers are read back twice to
       catch a late repeat.
     - R6
     -
     - 19,504
     - 2.2
   * - ``test=ring``
     - The ID of every node, frames for nodes 9, 15 and 200, response
       frames sent by the host, addresses with no register (0x4C, 0x80,
       0xFC), writes to read-only registers, ``CONTROL`` values up to 7,
       ``ring_rst_n`` one ring cycle after the last byte of a read and of
       a write for node 0 and released at once, frames abandoned by a gap,
       and counters cleared by writes. Ring clock 2.9 ns.
     -
     -
     - 6,928
     - 0.9
   * - ``test=parser``
     - A section before the first strobe (late). Weights of width 1, 5,
       9, 12 and 16, extension 6, type 3 sections with and without
       extensions, type 3 with no section, one-word skipped extensions at
       the end of a chain, extension 6 starting in the second half of a
       beat, bytes after the last section. Every header error, truncation
       in section fields, in extension 6, in a skipped extension and in a
       weight payload, and every malformed case of the error table. Every
       counter of every node. Ring clock 5.646 ns, one core cycle late.
     -
     - S4
     - 17,963
     - 4.0
   * - ``test=window``
     - Every reject cause and the rule order, sections with
       ``subframeId`` 10 or more or ``slotId`` of ``2^mu`` or more,
       first symbols behind the air and half a frame cycle ahead (one
       below, at and above the half) with the air in either half of the
       frame cycle, strobes with subframe, slot or symbol out of range, a
       repeated strobe, a dropped strobe, a walk across frame 255 to frame
       0, a jump of 5, a backward jump, an even and an odd O-RAN slot
       boundary with symbols 12, 13, 0 and 1 claimed and read. Traffic with
       ``mu`` 4 (written as 6, with an O-RAN slot count above 32,767 in
       ``AIR``), 0, 1 (across the middle of the frame cycle) and 2 (across
       a frame boundary). Ring clock 2.9 ns.
     - R7
     - S5
     - 35,450
     - 3.9
   * - ``test=conflict``
     - PDSCH on beam 3 (``reMask`` 0xF3F) and CSI-RS on beam 9 (0x0C0) in
       one PRB range, the same beam with disjoint and with overlapping
       masks, extension 6 with every group size and a symbol mask with
       bits below ``startSymbolId``, a full band from ``startPrbc`` 0,
       reads of PRBs 273 to 511 in all four slots of every slice, and
       every counter of every node. Ring clock 5.646 ns.
     - R3
     -
     - 17,254
     - 4.0
   * - ``test=entries``
     - ``DESC_DEPTH`` + 1 one-beat sections followed on the very next beat
       by another message, the entries held until the strobe that freezes
       their last symbol, a weight load that finds no entry, the credits
       returning, and a jump that frees a full descriptor buffer.
     - R1
     - S2
     - 16,128
     - 1.7
   * - ``test=slots``
     - A section ending in the last cycles before a strobe, whose symbol's
       slot is then cleared and written. All slices read the clearing slot
       in every cycle, then the frozen, a writable and the reopened slot.
       Writes dropped when a step of 2 freezes a slot early, and when a
       step of 3 opens and freezes a slot at once. With eight other entries
       held, eight sections on the slot that the last strobe reopened are
       frozen unwritten by a step of 2, and eight more over two symbols by
       a step of 3. Their entries come back, so ``DESC_DEPTH`` - 8 sections
       are admitted and one more is not. A step of 2 and a jump in the
       middle of a full-band write. ``DESC_DEPTH`` full-band sections on
       one symbol, with strobes 4,200 cycles apart. Ring clock 2.9 ns.
     - R1, R4
     - S3
     - 26,405
     - 3.0
   * - ``test=boundary``
     - Weight words that wait while every slice reads their table through
       a writable slot: of three loads two are replaced and the third is
       written when the reads stop, and a fourth is dropped when its table
       becomes the air table. The dropped beams are read back with the
       weights they had before. Weights with a strobe from symbol 11 to 12
       during the payload (admitted), a step of 2 into the next slot after
       that load was judged (a jump), and the air in symbol 13 (rejected).
       Every weight width back to back, with exponent 0 so that no value
       saturates and every mantissa bit shows. Weights in symbol 12 with
       no load judged since the strobe, cut by a strobe into the next slot
       during the payload (dropped as weights late). A truncated
       weight message and one that is malformed after its payload, each
       followed by a good load of the same beam. A jump that clears the
       loaded bits, a jump during a payload, and a jump during a payload
       whose message is then truncated. Ring clock 2.9 ns.
     - R2, R7
     - S1, S4, S5
     - 23,642
     - 3.0
   * - ``test=jobs``
     - Sixteen beams loaded into table 1 in pairs that differ only in bit 3
       of the beam, with mixed widths back to back, and read back in every
       slice. ``DESC_DEPTH`` sections on air + 4 that a step of 2 turns into
       the near symbol, so that every entry holds a near job at once.
       Sections frozen unwritten by a step of 1 and a step of 3 that both
       come before their slots are cleared, the eighth of them over three
       symbols, so that the next stale job is chosen while the writer is
       still busy, with ``WRITES_DROPPED`` of every slice read. Then 108
       batches of ``DESC_DEPTH`` sections, each freed by a jump, and
       ``DESCRIPTORS`` of every slice read above 2,047. Ring clock 2.9 ns.
     - R1, R4
     -
     - 17,579
     - 2.1
   * - ``test=extensions``
     - Weight loads whose message ends in the beat of their extension-1
       header (the header at byte 0 with ``fh_tkeep`` 0x0F and 0xFF, at
       byte 4 with 0xFF) and one beat later, each followed by a rejected
       reload of a loaded beam, and the beams loaded afterwards in full.
       Extensions 11, 19 and 20 with a two-byte ``extLen``, lengths of 256
       words and more, and one that runs past the end of its message.
       Extension 6 with every ``rbgSize`` code over PRBs 48 to 272,
       ``symbolMask`` sets with ``numSymbol`` 0 and 15 and bits below
       ``startSymbolId``, an empty set and ``startSymbolId`` 14 (both
       unsupported), groups on the grid from PRB 0 (``startPrbc`` 9 with
       groups of 2, bit 27, groups of 16 and of 3), and rule 2 on the
       first symbol of the set, also where that symbol lies below
       ``startSymbolId``. Then, with the air in symbol 1, two sections on
       beam 3 for the next slot (``startSymbolId`` 12 with bits 0 and 13
       on PRBs 200 to 207, ``startSymbolId`` 6 with bits 3 and 8 on PRBs
       60 to 79), read in every symbol of that slot, with ``STATUS`` read
       as their entries are freed. Every PRB read back. Ring clock 2.9 ns.
     -
     -
     - 22,796
     - 5.1

The pass-through latency is checked in every cycle of every run. The
sign-off command repeats these runs on the netlists and with mutants.

Figures
-------

The workload run prints these figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Meaning
   * - ``beam_load_cycles``
     - 19
     - Largest number of port cycles from the first to the last beat of one
       beam's extension 1, both included, over the 64 beams of the burst.
       Printed only when every beam of the burst is read back correctly from
       its table in every slice, else the run fails.
   * - ``beam_interval_cycles``
     - 19.50
     - Port cycles from the first beat of the burst's first section to the
       last beat of its 64th, per section
   * - ``read_cycles_per_prb``
     - 1.000
     - Cycles per response of the slowest slice over the burst
   * - ``read_latency_cycles``
     - 4
     - Largest distance from a request to its response, in every run
   * - ``burst_start_ns``, ``burst_end_ns``
     - 9563.5, 10737.9
     - Bounds of the burst, for the power window

The specification asks for a 64-TRX beam of 9-bit weights in 19 cycles, which
is extension 1 alone: 148 bytes, 19 beats of the 64-bit fronthaul at either
4-byte alignment. With the 8-byte section header a beam needs 156 bytes, so
sections follow every 19.5 cycles. Every beam of the burst is read back
correctly in every slice and counted in ``WEIGHT_LOADS`` and
``WEIGHT_WORDS``, else neither figure is printed and the run fails.

The writer case of ``test=slots`` puts ``DESC_DEPTH`` (19) full-band
sections on one symbol, 2,603 schedule words. The symbol's slot opens 137
cycles after the first strobe and freezes at the second strobe after it,
8,400 cycles later, and every PRB of the symbol is then read back. The
model allows 3 cycles a word and 12 a section, 8,037 cycles, so the run
shows that the writer finishes that load in less time than two symbols of
240 kHz.

Numbers the bench relies on
---------------------------

These are the windows the model takes where the interface gives no exact
latency. A case that would fall inside one of them is refused by the
generator.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - A section event (end, weight header, start) versus a strobe
     - Decided only if the strobe is at least 24 cycles after the event or
       6 cycles before it, at the ports, or if both orders give the same
       outcome
   * - A returned credit after the strobe that frees it
     - 40 cycles, plus one per entry freed by that strobe
   * - Admission after ``rst_n``
     - Not before 139 cycles after the release, and surely 80 cycles later
   * - Schedule writer
     - 24 cycles from admission to the first write, then 12 cycles per
       section and symbol and 3 cycles per word (1.5 times the planned
       rate), and 137 cycles per cleared slot, one job at a time
   * - A slot cleared by a jump
     - Read as zero from 16 cycles after the strobe
   * - The retired slot
     - Read as zero from 12 cycles after the strobe until it is written
   * - A weight word in its slice
     - Ready within 24 cycles of the last payload beat at the port
   * - A request at the port
     - Reads its weight table 2 cycles later, in every cycle of a read
       sequence
   * - Ring response
     - First byte within 40 ring cycles of the request's last byte
   * - Forwarded frame
     - Exactly 9 ring cycles, one per node
   * - A ring access
     - At least 7 ring cycles of core time

Decisions beyond the interface
------------------------------

* A strobe and a section end close together at the ports are not given an
  order by the interface. We test only cases outside the window above.
* A frame with bit 7 set that carries a node's own number passes that node
  by store and forward, so it comes back unchanged but later than 9 ring
  cycles. The bench checks only that it comes back unchanged within the
  response deadline.
* When a bad extension field and ``fh_tlast`` arrive in the same beat, the
  interface does not say which counter wins. Our malformed cases keep the
  bad field out of the last beat (the design counts ``ERR_TRUNCATED`` for
  an ``extLen`` of 0 in the last beat).
* ``bf_rsp_entry`` and ``bf_rsp_weight`` may either hold or clear in reset.
* A weight payload that completed before its section failed (a malformed
  extension after it, or extension 1 twice) may count in ``WEIGHT_WORDS``
  or ``WEIGHT_DROPS``. A section cut by a jump and then by a parser error
  may count in ``REJ_LATE``. Both are checked as ranges.
* Writes dropped at a freeze are counted exactly when no schedule word of
  the symbol is claimed twice, because the unit (a word per section or a
  word) is not stated. A jump counts nothing.
* The read port has priority on every SRAM, so a weight word waits as long
  as the read port reads its table, also when the reads name a slot other
  than the air slot. We expect the waiting word to be written when the
  reads stop, to be replaced and counted in ``WEIGHT_DROPS`` when the next
  word for that table is finished, or to be dropped and counted when its
  table becomes the air table. A word that is dropped leaves the table as
  it was, and the bench reads the beam back with its older weights.
* The bound "``clk`` faster than 0.36 times ``ring_clk``" can be read as a
  ratio of frequencies or of periods. The runs at 2.9 ns meet both.

Mutants and coverage
--------------------

The mutant check draws 30 mutants over all modules and 20 more in control
logic, and runs every case from all-ones flop and SRAM contents. With the
seed of the sign-off configuration the first draw left seven survivors.
Each was answered by a directed case, and one more came up on the way
(files and lines as the draw named them):

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Survivor
     - Answer
     - Result
   * - ``cpd_slice_regs.v:38``, the flop of bit 22 of ``CONFLICTS`` in
       slice 3 read inverted
     - The inverted flop toggles its bit in every cycle, so a read at a
       drifting phase shows it only half of the time. ``test=parser`` and
       ``test=conflict`` read every counter of every node on core cycles
       of fixed and opposite parity.
     - Caught in ``test=conflict``
   * - ``cpd_read_port.v:48``, the PRB limit of slice 2 compares a PRB
       with bit 4 cleared
     - Reads of PRBs 273 to 511 in all four slots of every slice. They
       read words 137 to 255, which are never written, so they show the
       fault from the all-ones start of the mutant runs.
     - Caught
   * - ``cpd_weight_store.v:31`` and ``:39``, a replaced word not
       counted, and a waiting word lost
     - Weight words behind reads of their table in ``test=boundary``, with
       ``WEIGHT_DROPS`` of every slice read exactly
     - Caught
   * - ``cpd_top.v:60``, the inverted ring reset of node 0 held low
     - The mutant reaches only the request handshake of node 0 and its
       copy on the core side, so a frame that node 0 has taken off the
       ring before the reset is still performed and answered. At a ring
       clock of 10 ns the answer falls inside the reset and is lost. At
       2.9 ns the core takes longer in ring cycles, and ``test=ring`` sees
       the answer to a frame that the reset should have dropped.
     - Caught in ``test=ring``
   * - ``cpd_bfp_unpack.v:139``, the beam of the finished word taken on
       every cycle but the last beat
     - The mutant differs only for a beam whose first beat is also its
       last. The top never sends one, because the smallest field (width 1)
       is 16 bytes, two beats.
     - Survives, cannot be reached from the ports
   * - ``cpd_window.v:459``, every slot in the front half with the air in
       the first half of the frame cycle
     - First symbols behind the air by 2 and 40 slots and around half a
       frame cycle ahead, with the air in either half
     - Caught
   * - ``cpd_desc_entry.v:80``, stale symbols removed without their count
     - Sixteen sections frozen unwritten by steps of 2 and 3 while eight
       other entries are held, with ``WRITES_DROPPED`` of every slice read
       exactly
     - Caught
   * - ``cpd_bfp_unpack.v:101``, byte 29 of the unpacker buffer of slice 7
       written one beat late
     - The byte holds the low half of a 16-bit value, which saturation
       hid in the earlier width-16 loads. Every width is now loaded with
       exponent 0 and read back in every slice.
     - Caught

The same seed was run again as the cases were added. The first of these
runs was on the RTL before a step of 2 or 3 after a weight load was taken
as a jump, the others on the RTL with it, and the last has every case of
this document. Two control mutants were proved to change no output and
were replaced.

.. list-table::
   :header-rows: 1

   * - Run
     - All modules
     - Control logic
     - Survivors
   * - First draw
     - 26 of 30
     - 16 of 20
     - the seven above
   * - With the first cases, counters read at a drifting phase
     - 28 of 30
     - 18 of 20
     - counter bit, node 0 reset, finished beam, byte 29
   * - With the counters read at fixed phases
     - 29 of 30
     - 18 of 20
     - node 0 reset, finished beam, byte 29
   * - With every weight width at exponent 0
     - 29 of 30
     - 19 of 20
     - node 0 reset, finished beam
   * - With the ring reset of node 0 at 2.9 ns (812 s)
     - 30 of 30
     - 19 of 20
     - finished beam

The remaining survivor changes no output that the top can cause, so it
stays.

Coverage over all runs, before and after these cases (the RTL grew by a
few lines in between):

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - Lines
     - 98.38% (1,278 of 1,299)
     - 100% (1,306 of 1,306)
   * - Branches
     - 96.77% (479 of 495)
     - 99.80% (498 of 499)

The points that were missed before were the writer stopped in the middle
of a word by a strobe, a stale job over two symbols, the clear of
``CONFLICTS``, ``WEIGHT_WORDS`` and ``WEIGHT_DROPS`` by a write, reads of
addresses from 0x80 up, ``mu`` 1, the air count crossing the middle of the
frame cycle, type 3 messages with no section or with a section without
extensions, one-word extensions at the end of a chain and extension 6
starting in the second half of a beat. Each now has a case. The one
branch left is the limit of ``mu`` to 4 in the window checker
(``cpd_window.v:145``), which no input can reach, because the register
block already limits the value it passes on. It is a candidate for an
exclusion, or for removal from the RTL, and is not excluded here.

The slice's own mutant check runs through the same bench and draws its 50
mutants in ``cpd_slice`` alone. With the first ten runs it caught 25 of 30
and 13 of 20. Six of the survivors needed a case that no run made: every
entry holding a near job at once (entry 8 or 10 losing its near job), a
stale job chosen while the writer is still busy with the one before (entry
6 or 8 losing its count), two beams of table 1 that differ in bit 3 (that
address bit stuck), and more than 2,047 descriptors (bit 11 of
``DESCRIPTORS`` stuck). ``test=jobs`` makes each of these cases and catches
all six, so the draw now gives 28 of 30 and 16 of 20. The top's draw stays
at 30 of 30 and 19 of 20. The other six survivors of the slice stay,
because the top never drives the slice into the state they need, or no run
can reach it in time:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Reason
   * - ``cpd_slot_state.v:40``, the slot state loaded in every cycle
     - The top changes ``dist_sym_slot`` and ``dist_sym_symbol`` only
       together with ``dist_sym_valid``, and resets them to the values that
       give the slot state's own reset values, so loading them in every
       cycle gives the same state.
   * - ``cpd_clock_gate.v:9``, byte 1 of the unpacker buffer clocked on
       the falling edge
     - The byte takes the same data half a cycle earlier. That would show
       only if a beat of the next beam came in the cycle after a beam's
       last beat, and the section and extension headers between two
       payloads always leave a gap.
   * - ``cpd_desc_buffer.v:284``, a taken job not holding the job choice
     - After a stale job of one symbol the writer takes the same entry
       again, with no stale symbols left, so the next job starts one cycle
       later. No count and no entry changes, and the writer's latency is
       not stated to the cycle.
   * - ``cpd_desc_buffer.v:107``, entry 18 loading its fields whenever
       entries 0 to 17 are in use
     - It differs only for a descriptor that arrives while every entry is
       in use, which the top's credits never send.
   * - ``cpd_slice_regs.v:38``, bit 19 of ``WEIGHT_WORDS`` stuck
     - It needs 524,288 weight words between two clears, at least two
       beats each, which is over a million cycles and far beyond the time
       of all runs together.
   * - ``cpd_bfp_unpack.v:76``, the byte rotation taken in every cycle but
       at a first beat
     - The window sets ``dist_wt_width`` at the weight header, at least one
       cycle before the first beat, and the next header comes after the
       last beat, so the rotation is the same in every beat.

Not covered
-----------

* Counter wrap at 32 bits.
* A sustained writer load on every symbol at the real symbol rate. The
  writer case loads one symbol, and the other runs step the air every few
  hundred cycles.
* PRBs 273 to 511 with SRAM contents other than zero in the runs of the
  bench check itself, which start from zeros. The mutant runs and gate
  simulation cover them.
* Whether an access is performed when its request and ``ring_rst_n`` reach
  the core in the same cycle, which the interface leaves open.

Seen to fail
------------

Each kind of check was seen to fail once on a bad input, with the RTL,
with a mutant of the sign-off command, or with a stand-in of the RTL kept
outside the repository:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - One bit of an expected weight word (``workload``)
     - ``slice 0 weights of entry 9c31cf0f differ``, BENCH FAIL
   * - One bit of an expected entry (``conflict``)
     - ``slice 2 entry c3043555, expected c3043554``, BENCH FAIL
   * - An expected register value off by one (``parser``)
     - ``node 0 register 48 reads 00000005, expected 00000006``
   * - One ``reMask`` bit in a fronthaul beat (``parser``)
     - ``slice 1 entry c1501eff, expected c1501fff``
   * - Stand-in with a third pass-through stage
     - ``pt_out_valid 0, expected 1``
   * - Stand-in with a fifth read-port stage
     - ``slice 0 bf_rsp_valid 0, expected 1``
   * - Stand-in whose read port answers PRBs up to 287, from a random start
       (``conflict``)
     - ``slice 2 entry cd925c84, expected 00000000``
   * - PRB limit of slice 2 with bit 4 of the PRB cleared, from the
       all-ones start of the mutant runs (``conflict``)
     - ``slice 2 entry ffffffff, expected 00000000``
   * - Bit 22 of ``CONFLICTS`` of slice 3 inverted (``conflict``)
     - ``node 4 register 0c reads 0040003d, expected 0000003d``
   * - A replaced weight word not counted (``boundary``)
     - ``node 2 register 18 reads 00000000, expected 00000002``
   * - A waiting weight word lost (``boundary``)
     - ``node 2 register 18 reads 00000000, expected 00000002``, and on
       the older RTL also ``node 2 register 14 reads 00000000, expected
       00000001`` and the weights of the beam that should have been
       written
   * - Late rule of the front half stuck (``window``)
     - ``node 0 register 18 reads 0000000a, expected 0000000f``
   * - Stale symbols removed without their count (``slots``)
     - ``node 6 register 10 reads 0000013b, expected 00000168 to 00000170``
   * - Node 0 that keeps a taken frame through ``ring_rst_n``
       (``ring``)
     - ``ring response byte 2 is 04, expected 00``
   * - Stand-in whose ring nodes keep their byte count through
       ``ring_rst_n`` (``ring_reset``, valid bytes during the reset)
     - ``ring response byte 1 is 00, expected 80``
   * - Unpacker byte 29 of slice 7 written a beat late (``boundary``)
     - ``slice 7 weights of entry f662ffff differ``

The model's own tests (``python3 -m unittest discover -s model -p
'test_*.py'``) include bytes typed from the message layout tables, and
they fail when the saturation bound, the late rule, the range check of
strobe fields or the count of a replaced weight word is changed in the
model.

Running
-------

The case files are generated, and committed with the generator::

    python3 tests/cases/gen_cases.py          # every run, reads DESC_DEPTH from rtl/cpd_params.vh

A run refused by the model prints "ambiguous case" and writes no file. The
bench is built and run from the project root::

    verilator --binary --timing -Wno-fatal --x-initial unique --top-module cpd_tb -Irtl -o simv \
        tb/cpd_tb.sv rtl/*/*.v sim/*.v
    obj_dir/simv +test=workload +period_ns=0.941 +verilator+seed+1
    obj_dir/simv +test=conflict +period_ns=0.941 +verilator+seed+5 +verilator+rand+reset+2

Without ``+verilator+seed`` the random inputs differ from one run to the
next.

The first line of a case file holds the cycle limit of the watchdog and,
if not zero, the ring clock period in ps. Without it the ring clock is
``+ring_period_ns`` or 10 ns. ``+trace`` prints the step of the case file
and every ring byte. On an error the bench prints the cycle and the step,
and stops after 20 errors.

Release 1.3 bench
-----------------

Release 1.2's bench above is unchanged, and ``make signoff`` and ``make
ci`` run it beside the bench of release 1.3, which adds ``ENTRIES_PEAK``
(0x1C) to every slice node. That bench is kept as ``30_model.patch`` and
``40_bench.patch`` (with the regenerated case files) in
``eco/entries_peak/``, and make applies them with the RTL and document
patches to a copy in ``build/eco/src``. ``make ci`` runs ``signoff run
signoff/cpd_slice_eco.toml --only lock,design,bench`` on the copy.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run (cycles)
     - Added to the run
   * - ``test=entries`` (41,056)
     - Writes of 0, 0xFFFFFFFF, 0x13 and 0x3F, each setting the count in
       use. ``DESC_DEPTH`` + 1 sections raise every slice to 19, which stays
       while the entries drain. Writes to slices 2 and 5 while messages of
       late sections stream. The sweeps below, and ``rst_n`` pulses with
       entries in use.
   * - ``test=core_reset`` (17,265)
     - 4 before ``rst_n``, 0 after each of its two pulses, 3 after new
       sections
   * - ``test=ring_reset`` (22,908)
     - 19 kept through ``ring_rst_n`` alone in every slice, then 19 or 0
       after one with a write to slice 4 outstanding
   * - ``test=parser``, ``test=conflict`` (17,867 and 17,206)
     - ``ENTRIES_PEAK`` of every slice in the counter sweeps
   * - ``test=ring`` (6,928)
     - The probe of an address with no register moves from 0x1C to 0x20

The same-cycle rules need an access in a known core cycle, so
``test=entries`` moves to the locked ring clock of 5.646 ns (six core
cycles). Each trial starts right after a completed read and places its
event one cycle later than the trial before. The event is a one-section
message at offsets 45 to 49 from the frame, or a strobe that frees one
entry at 50 to 54. Each answer, less the count before the trial, is kept
as a note, and the notes of a sweep must change exactly once. A read
around an admission, and a read after a write around a release, must
match a ``STATUS`` read at the same offset, and after a write around an
admission the register must hold the count after it. With this RTL the
change falls at offset 48 for an admission and 52 for a release. A read
sent 50 cycles before ``rst_n`` is the first access after the reset,
reading 0, for holds up to 6 cycles, and not ready from 7.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Check
     - Result
     - Run (``build/signoff/``)
   * - Slice bench on the copy
     - Pass, 15 of 15 items, 23.4 s of simulation. The release's bench
       passes unchanged in 20.2 s.
     - ``eco-bench-slice``, ``eco-bench-release``
   * - Slice mutants
     - 28 of 30 and 16 of 20 with the release's six survivors.
       ``entries_peak[3]`` stuck at 0 is caught in ``test=entries``.
     - ``eco-mutants-slice``
   * - Seeds 2 and 3
     - Seed 2 draws nothing in the new logic. Seed 3 gives 24 of 30,
       below the bar, as the release does with the same other survivors.
     - ``eco-mutants-slice-seed2``, ``eco-mutants-slice-seed3``,
       ``eco-mutants-release-seed3``
   * - Top bench and coverage on the copy
     - Pass, 100% of lines, 99.80% of branches, only ``cpd_window.v:145``
       missed as in the release
     - ``eco-coverage-top``

The read data that a write captures (the value before the write) is not
checked, because the ring answers a write with the written data. Seed 3's
``entries_peak[5]`` stuck at 0 survives and no test can catch it, because
the count never exceeds ``DESC_DEPTH`` (19), so bit 5 is always 0.
