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
``test=parser``, ``test=conflict`` and ``test=boundary`` about one request
in four is left out at random, so that the read port also sees gaps. We
step the air one symbol at a time, and the generator leaves each symbol
enough time to be written before it freezes.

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
       beam and table for that slice, or zero for an invalid entry or a
       PRB above 272. The content is not compared while the slot's content
       is open (the windows below). Between responses, the value of the
       cycle before. In a reset cycle, the value before or zero.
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
edge that accepts it.

Runs
----

Each run is named by its plusargs, and ``+period_ns=0.941`` is added to
each. The clock is 941 ps and the ring clock 10 ns in every run. The times
were taken on the shared build machine with the Verilator build of the
RTL. They add up to 21.5 s, and between 16 and 22 s over several rounds,
depending on the load of the machine. Over 99.7% of the responses in each
run are compared, and the rest fall in the windows after jumps and strobes
listed below.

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
       every cycle. 24 sections take an entry and 40 are rejected as "no
       entry" but load their weights. After the boundary, sections without
       weights claim beams 24 to 63, and all 64 beams are read back in
       every slice.
     - R2, R4
     - S2
     - 18,689
     - 2.2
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
     - 1.8
   * - ``test=ring_reset``
     - ``ring_rst_n`` alone during fronthaul traffic: after one access
       with a ``CONTROL`` write outstanding, after two accesses with a
       counter clear outstanding, with a slice counter clear outstanding,
       and with nothing outstanding. Each release is followed by a frame
       at the first accepted ring edge, and registers are read back twice
       to catch a late repeat.
     - R6
     -
     - 14,605
     - 2.2
   * - ``test=ring``
     - The ID of every node, frames for nodes 9, 15 and 200, response
       frames sent by the host, unknown addresses, writes to read-only
       registers, ``CONTROL`` values up to 7, frames abandoned by a gap,
       and counters cleared by writes.
     -
     -
     - 18,529
     - 3.0
   * - ``test=parser``
     - A section before the first strobe (late). Weights of width 1, 5,
       9, 12 and 16, extension 6, type 3 sections,
       skipped extensions, bytes after the last section, a message with no
       section. Every header error, truncation in section fields, in
       extension 6, in a skipped extension and in a weight payload, and
       every malformed case of the error table.
     -
     - S4
     - 9,486
     - 1.2
   * - ``test=window``
     - Every reject cause and the rule order, a repeated strobe, a dropped
       strobe, a walk across frame 255 to frame 0, a jump of 5, a backward
       jump, an even and an odd O-RAN slot boundary with symbols 12, 13, 0
       and 1 claimed and read, and traffic with ``mu`` 4 (written as 6)
       and 0.
     - R7
     - S5
     - 34,566
     - 4.2
   * - ``test=conflict``
     - PDSCH on beam 3 (``reMask`` 0xF3F) and CSI-RS on beam 9 (0x0C0) in
       one PRB range, the same beam with disjoint and with overlapping
       masks, extension 6 with every group size and a symbol mask, a full
       band from ``startPrbc`` 0, and reads of PRBs 272 to 511.
     - R3
     -
     - 7,446
     - 0.8
   * - ``test=entries``
     - ``DESC_DEPTH`` + 1 one-beat sections followed on the very next beat
       by another message, the entries held until the strobe that freezes
       their last symbol, a weight load that finds no entry, the credits
       returning, and a jump that frees a full descriptor buffer.
     - R1
     - S2
     - 16,946
     - 2.5
   * - ``test=slots``
     - A section ending in the last cycles before a strobe, whose symbol's
       slot is then cleared and written. All slices read the clearing slot
       in every cycle, then the frozen, a writable and the reopened slot.
       Writes dropped when a step of 2 freezes a slot early, and when a
       step of 3 opens and freezes a slot at once.
     - R4
     - S3
     - 9,443
     - 1.6
   * - ``test=boundary``
     - Weights with a strobe from symbol 11 to 12 during the payload
       (admitted), from 12 into the next slot (dropped), and with the air
       in symbol 13 (rejected). A truncated weight message and one that is
       malformed after its payload, each followed by a good load of the
       same beam. A jump that clears the loaded bits, and a jump during a
       payload.
     - R7
     - S1, S4, S5
     - 16,670
     - 1.9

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
     - 19.50
     - Port cycles from the first byte of the burst's first section to the
       last byte of its 64th, per beam
   * - ``read_cycles_per_prb``
     - 1.000
     - Cycles per response of the slowest slice over the burst
   * - ``read_latency_cycles``
     - 4
     - Largest distance from a request to its response, in every run
   * - ``burst_start_ns``, ``burst_end_ns``
     - 9563.5, 10737.9
     - Bounds of the burst, for the power window

The specification asks for a 64-TRX beam of 9-bit weights in 19 cycles.
Extension 1 for such a beam is 148 bytes, but every beam is its own section,
and the 8-byte section header comes on top, so a beam needs 156 bytes, or
19.5 beats of the 64-bit fronthaul. The port cannot carry a beam in fewer
cycles, and the design takes every beat, so 19.5 is the true figure. All 64
beams are read back correctly in every slice and counted in
``WEIGHT_LOADS`` and ``WEIGHT_WORDS``, so the design keeps up with the port.
It cannot be measured at a higher rate from outside.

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
   * - Ring response
     - First byte within 40 ring cycles of the request's last byte
   * - Forwarded frame
     - Exactly 9 ring cycles, one per node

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
* A ``CONTROL`` write that leaves ``mu`` as it was may or may not count as
  a change, so such a write is always followed by a jump. Whether the strobe
  after a change of ``mu`` counts in ``TIMING_ERRORS`` is left open, and
  the run clears the counter there.
* A weight payload that completed before its section failed (a malformed
  extension after it, or extension 1 twice) may count in ``WEIGHT_WORDS``
  or ``WEIGHT_DROPS``. A payload cut by a jump may count in
  ``WEIGHT_DROPS``. Both are checked as ranges.
* Writes dropped at a freeze are counted exactly only for a single section,
  because the unit (a word per section or a word) is not stated. Claims
  thrown away by a jump may or may not count.
* A skipped extension cut by truncation may or may not count in
  ``EXT_SKIPPED``.

Not covered
-----------

* ``subframeId`` above 9 and ``slotId`` of ``2^mu`` or more, in a section
  or in ``bf_sym_time``, because the interface does not say what they do.
* The ``AIR`` register with ``mu`` 4 and an O-RAN slot count of 32,768 or
  more, which does not fit its 15-bit field.
* ``mu`` 1 and 2, which no run uses.
* A weight word whose table becomes the air table before it is written,
  since that needs the writer to stall at a boundary, which no input can
  force.
* A section in progress at a jump that then ends in a parser error.
* Counter wrap at 32 bits.
* Writer rates near the worst case of 8,905 cycles per symbol, and
  strobes at the real symbol rate. The runs step the air every few hundred
  cycles.
* The ring clock with a period other than 10 ns.

Seen to fail
------------

Each kind of check was seen to fail once on a bad input, with the RTL or
with a stand-in of ``cpd_top`` kept outside the repository:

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

The model's own tests (``python3 -m unittest discover -s model -p
'test_*.py'``) include bytes typed from the message layout tables, and
they fail when the saturation bound or the late rule of the model is
changed.

Running
-------

The case files are generated, and committed with the generator::

    python3 tests/cases/gen_cases.py          # every run, reads DESC_DEPTH from rtl/cpd_params.vh

A run refused by the model prints "ambiguous case" and writes no file. The
bench is built and run from the project root::

    verilator --binary --timing -Wno-fatal --top-module cpd_tb -Irtl -o simv \
        tb/cpd_tb.sv rtl/*/*.v sim/*.v
    obj_dir/simv +test=workload +period_ns=0.941

``+trace`` prints the step of the case file and every ring byte. On an
error the bench prints the cycle and the step, and stops after 20 errors.
