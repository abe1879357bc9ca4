Specification of the C-plane section decoder
============================================

The C-plane section decoder sits between the fronthaul MAC and the
beamformer of a 64T64R radio unit. It takes O-RAN real-time control
messages over eCPRI, checks each section against the air time, and turns
the admitted sections into a schedule for each symbol and a table of beam
weights. On the south side the beamformer reads, in each of eight slices
and in each cycle, the schedule entry of one PRB and the weights of its
beam for that slice's eight antennas. A 512-bit U-plane bus crosses the
block with a latency of two cycles, and the registers are reached over a
byte-wide ring at 100 MHz.

The block is built in the ASAP7 PDK for 1.0625 GHz (941 ps) at SS, 0.63 V
and 100 C. It has about 193,000 placed instances and 48 SRAMs, in a top
level ``cpd_top`` and eight copies of the hardened partition ``cpd_slice``.
Everything that can be seen at the ports and registers, with its cycle
timing, is given in *Interface of the C-plane section decoder*. This
document explains how the design does it and why it is sized as it is,
and does not repeat the tables of the interface.

Data flow
---------

We follow one beam through the block. During O-RAN slot ``s`` the DU sends
a type-1 message for slot ``s + 1`` with a section for beam 5 that carries
extension 1 with 9-bit weights for 64 TRX. Later messages for the same slot
name beam 5 without weights.

1. The ingress registers each 64-bit beat at the west edge. There is no
   ready signal, so the block takes one beat in every cycle and nothing
   behind the ingress may stall.
2. The parser walks the eCPRI and O-RAN headers and the section's chain of
   extensions. Fields straddle beats, so a pipelined shifter realigns the
   bytes. The weight field of extension 1 is passed on as it arrives,
   realigned so that its first byte sits in bits 7:0 of the first beat.
3. The window checker keeps the air time from the beamformer's symbol
   strobe. At the end of the section it applies the admission rules. The
   section passes, the top sets the loaded bit of beam 5 for table
   ``(s + 1) mod 2``, and the distributor broadcasts a descriptor to all
   eight slices.
4. In each slice the BFP unpacker picks the slice's eight antennas out of
   the weight beats, shifts each mantissa by the exponent and saturates it
   to 16-bit I and Q. The 256-bit word goes through a one-word buffer into
   word 5 of weight table ``(s + 1) mod 2``.
5. The descriptor takes an entry in the slice's descriptor buffer. The mask
   expander turns its PRB range, RE mask and any extension 6 into claims,
   and the schedule writer writes the entries into the schedule macro of
   each symbol once that symbol's schedule slot is writable.
6. When the air reaches a symbol of slot ``s + 1``, the beamformer asks
   each slice for one PRB of that symbol's schedule slot per cycle.
   Four cycles later the slice returns the entry and, for a valid entry,
   the weights of beam 5 from table ``copy``.

The later sections without weights only write entries. They are admitted
because beam 5 is loaded for their O-RAN slot.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
   * - Top
     - ``cpd_top``
     - 1
     - 17,000 of its own
   * - Partition
     - ``cpd_slice``
     - ``u_slice_0`` to ``u_slice_7``, west to east
     - 22,000 each

Slice ``s`` serves TRX ``8s`` to ``8s + 7``. Its ``slice_id`` input is tied
in the top, and the slice is instantiated with no parameter override, so
the eight copies share one layout.

.. list-table:: Units of the top
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Ingress
     - ``cpd_ingress``
     - One register stage on ``fh_*`` at the west edge.
   * - Parser
     - ``cpd_parser``
     - Headers, section types 1 and 3, extension chains, decoding of
       extensions 1 and 6, skipping of other extensions by ``extLen``,
       error counting. A message with an error is dropped up to
       ``fh_tlast``.
   * - Window checker
     - ``cpd_window``
     - Air time, schedule slot states, admission, loaded bits, descriptor
       credits.
   * - Distributor
     - ``cpd_dist``
     - Broadcast of strobes, descriptors and weight beats through one drop
       register stage above each slice, and the return of credits and
       status.
   * - Pass-through
     - ``cpd_passthru``
     - Two register stages on 512 data bits and a valid bit.
   * - Registers
     - ``cpd_top_regs``
     - Core side of ring node 0, with ``CONTROL`` and the counters.
   * - Ring node
     - ``cpd_ring_node``
     - Node 0 of the ring. The same module is node ``slice_id + 1`` in
       each slice.

.. list-table:: Units of the slice
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Descriptor buffer
     - ``cpd_desc_buffer``
     - ``DESC_DEPTH`` entries of sections in flight, lowest free entry
       first, one credit pulse for each freed entry.
   * - BFP unpacker
     - ``cpd_bfp_unpack``
     - The slice's eight antennas out of the weight beats, sign extension,
       shift by the exponent, saturation. One 256-bit word per beam.
   * - Weight store
     - ``cpd_weight_store``
     - One-word buffer in front of the two weight tables.
   * - Mask expander
     - ``cpd_mask_expand``
     - PRB range, ``reMask``, ``rbgMask`` and ``symbolMask`` into claims
       for each symbol and PRB.
   * - Schedule writer
     - ``cpd_sched_writer``
     - Read-modify-write of claims, conflict detection, clear of retired
       slots and of all four slots after reset.
   * - Read port
     - ``cpd_read_port``
     - The four-cycle read pipeline toward the beamformer.
   * - Registers
     - ``cpd_slice_regs``
     - Core side of the slice's ring node, with its counters and the
       peak of entries in use.

SRAMs, clock gates and synchronizers are reached only through wrappers:
``cpd_wt_ram``, ``cpd_sched_ram``, ``cpd_clock_gate`` (on
``ICGx1_ASAP7_75t_R``, test enable on ``scan_en``), ``cpd_sync`` and
``cpd_reset_sync``.

``DESC_DEPTH`` sets the number of sections in flight and moves the slice's
size more than any other choice, about 600 cells an entry. The plan's 24
gave 25,395 cells at the first synthesis, 15% over the 22,000 planned, so
the depth is set to 19, the value within the accepted 16 to 32 that comes
nearest (21,861 cells in the synthesis sweep of the slice placement record).
It is defined once and read by both the slice and the top's credit
counters. Each slice's ``ENTRIES_PEAK`` register keeps the largest number
of entries in use since it was last written, so system software can see
how close the traffic comes to the depth before sections are rejected as
"no entry".

Cells and placed instances
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's 193,000 counts the logic at synthesis, and our own
check ``synthesis_cells`` holds it to 10% from the synthesis statistics of
each level (``synth_stat.txt`` beside ``1_synth.v``). In the synthesis
behind the routed databases of release 1.4 (``DESC_DEPTH`` 19) the top has
17,299 cells of its own and each slice 22,277 with its six SRAMs, 17,299 +
8 x 22,277 = 195,515 cells, 1.3% over the estimate.

The physical stages add port buffers, the clock trees, repair buffers for
slew, wire length and setup, hold buffers and ties. The same check counts
the placed instances of each level by kind and reports them without a
bound. A cell that synthesis wrote keeps its name through every stage, and
scan only swaps the master of a flop, so it is found by name in
``1_synth.v``. Every other instance is told apart by the name that its
stage gives it, and one that fits no kind fails the check.

.. list-table:: Placed instances by kind, release 1.4 (run record "Release 1.4: faults at the ports mended, one bump lattice, slice power at peak", own targets script)
   :header-rows: 1

   * - Kind
     - Named
     - ``cpd_slice``
     - ``cpd_top``
     - Top and 8 slices
   * - Synthesis cells, SRAMs included
     - as in ``1_synth.v``
     - 22,267
     - 17,296
     - 195,432
   * - Port buffers
     - ``input*``, ``output*``, ``scan_in_*``, ``scan_en_port_buffer*``
     - 530
     - 3,620
     - 7,860
   * - Clock tree
     - ``clkbuf_*``, ``clkload*``, ``delaybuf_*``, ``balance_*``,
       ``*_clk_buffer``, ``clkdelay_*``, ``clkslice_*``, ``clksplit_*``,
       ``clk_port_buffer*``, ``ring_clk_port_buffer*``
     - 566
     - 591
     - 5,119
   * - Repair buffers
     - ``wire*``, ``load_slew*``, ``rebuffer*``, ``split*``, ``clone*``,
       ``slice_output_buffer_*``, ``long_wire_buffer_*``, ``setup_buf_*``
     - 1,591
     - 5,480
     - 18,208
   * - Hold buffers
     - ``hold*``
     - 371
     - 1,120
     - 4,088
   * - Ties
     - ``TIEHI`` and ``TIELO`` cells
     - 6
     - 30
     - 78
   * - Other
     - ``scan_en_leaf_*``, ``scan_en_trunk_*``
     - 180
     - 283
     - 1,723
   * - Placed, all kinds
     -
     - 25,511
     - 28,420
     - 232,508
   * - Taps, besides
     -
     - 2,433
     - 16,044
     - 35,508

Ten cells of the slice's netlist and three of the top's are gone (among
them ties, which tie repair replaced by a tie at each load), and the top's
eight slice instances are not counted as cells. The physical stages add
about 37,100 instances, 19.0% on top of the cells at synthesis. Repair
buffers are half of them, and the top alone has 3,620 port buffers, one at
nearly every one of its ports. The slice's SRAM clock pins hang on a branch
ahead of the flops, which keeps the slice's hold buffers to 371 (run record
"Slice: SRAMs clocked ahead of the flops, and the weight tables' pin
face").

Memories
--------

Each slice holds six SRAMs, 48 in all.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Words x bits
     - Content
   * - ``u_wt_0``, ``u_wt_1``
     - ``fakeram7_64x256``
     - 64 x 256
     - Weight table 0 and 1. Word ``b`` is beam ``b``, eight antennas of
       16-bit I (low half) and 16-bit Q (high half).
   * - ``u_sched_0`` to ``u_sched_3``
     - ``fakeram_256x64``
     - 256 x 64
     - Schedule slot 0 to 3. Word ``w`` holds PRB ``2w`` in bits 31:0 and
       PRB ``2w + 1`` in bits 63:32. Words 0 to 136 hold the 273 PRBs.

A schedule entry holds one beam, ``{valid, copy, beam, section_id,
re_mask}`` in 32 bits. The ``copy`` bit names the weight table and is the
ping-pong select of the read path.

Neither macro has a bit mask, and a word holds two PRBs, so the writer
updates an entry by a read and a write of its word. The kit ships only a
stub for ``fakeram7_64x256``, and its model of ``fakeram_256x64`` ORs a
write into the old word. We use our simulation models of both, in
which a write replaces the word and the contents start unknown. The design
therefore does not rely on the state of an SRAM after power-up.

Air time and schedule slots
---------------------------

The air time comes from the beamformer as a strobe with frame, subframe,
slot and symbol. The window checker keeps it as an O-RAN slot count
``S = (frame * 10 + subframe) * 2^mu + slot`` and a running symbol count
``L = 14 * S + symbol``, both modulo one frame cycle of ``35,840 * 2^mu``
symbols (286,720 at ``mu = 3``). The period is a multiple of 4, so the
count runs on without a seam at the frame wrap.

Schedule slot ``k`` holds the symbol with ``L mod 4 = k``. Taking the
symbol number modulo 4 would be wrong, because a slot has 14 symbols. For
example, at ``mu = 3`` frame 10, subframe 2, slot 5, symbol 12 is
``L = 11,506`` in schedule slot 2, and symbol 0 of the next O-RAN slot is
``L = 11,508`` in schedule slot 0. Both have a symbol number of 0 modulo 4.

With the air at ``L`` the four slots are in three states:

.. list-table::
   :header-rows: 1

   * - Slot
     - State
     - Who uses it
   * - ``L mod 4``
     - Air
     - The beamformer reads it.
   * - ``(L + 1) mod 4``
     - Frozen
     - Nobody. It is a guard of one symbol against the strobe's delay to
       the slices.
   * - ``(L + 2) mod 4``, ``(L + 3) mod 4``
     - Writable
     - Only the schedule writer.

At each strobe the step from the old count decides what happens. A step of
0 is a repeated strobe and is ignored. A step of 1 to 3 retires that many
slots in order, and a retired slot is cleared (137 words) and then opens
for the symbol four ahead. A step of 4 or more, or a backward step, clears
all four slots, frees every descriptor entry, drops the section in
progress and counts a timing error.
Such a jump also clears the loaded bits of both weight tables and discards
any weight payload still arriving, because the bits no longer describe the
O-RAN slots that the tables will serve. The first strobe after reset acts
as a jump without counting an error.

The strobe reaches the slices through the distributor, in order with the
descriptors, so the top and the slices always agree on which descriptors
came before a strobe. The path from the ``bf_sym_valid`` port to the
slice's input register takes at most 6 cycles, well inside the frozen
guard slot.

Admission
---------

The window checker admits or rejects each section once, at its end, after
the last byte of its extension chain. The rules and their order are given
in the interface, section "Admission". A rejected section is counted by
cause and its payload is discarded. The parser and the distributor do
not stall, because the MAC cannot be stopped. A section that would need a
resource that is not free is rejected instead of waiting.

Three rules carry most of the design:

* The first symbol must be at least ``L + 3``. A section admitted for
  ``L + 3`` just before a strobe still has a whole symbol until its slot
  freezes, which is what the writer's worst case below assumes.
* Extension 1 is accepted only for the next O-RAN slot, and only while
  the air is not in symbol 13 of the current one. A load that is still
  arriving when the boundary passes would otherwise write into the table
  that the beamformer has just started to read. If a strobe still crosses
  into the load's slot, the load and its section are dropped as "weights
  late".
* Every slice must be ready and have a free descriptor entry. The top keeps
  one credit count per slice and takes a credit at each admission. The
  credits gate only the section's claims, so a section with extension 1
  that finds no free entry still loads its weights and sets the loaded
  bit, and only its claims are rejected ("no entry"). Later sections can
  then use the beam.

Weights travel toward the slices while the extension arrives, if rules 1
to 5 hold at the extension's header. The loaded bit is set, and the
descriptor sent, only when the whole chain has arrived without error. A
truncated or malformed weight message sets nothing, and the beam can be
loaded again. The partly written word in the table is not read, because
no admitted entry points to it.

Ping-pong weight tables
-----------------------

The two weight tables swap at each O-RAN slot boundary. During slot ``s``
the beamformer reads table ``s mod 2`` only, through the ``copy`` bit of
the entries, and extension-1 weights for slot ``s + 1`` are written into
table ``(s + 1) mod 2``, which nothing reads until the boundary. A weight
write therefore meets reads only at a boundary, and then waits at most for
the four requests still in the read pipeline. One word of buffer is
enough. A buffered word whose table has become the air table is dropped
and counted.

The top keeps one loaded bit for each beam and table. When the air enters
O-RAN slot ``s``, the bits of table ``(s + 1) mod 2`` are cleared, since
that table is about to be loaded for the slot after. A beam is loaded at
most once per O-RAN slot ("beam reloaded" otherwise), and a section
without weights needs its beam loaded for its slot ("no weights").

Load rate
~~~~~~~~~

A 64-TRX beam of 9-bit weights is 64 x 2 x 9 = 1,152 bits, or 144 bytes.
Extension 1 adds its 4-byte header (type, ``extLen`` = 37,
``bfwCompHdr`` and the exponent), so it is 148 bytes. Every header in a
C-plane message is a whole number of 4-byte words, so the extension
starts at byte 0 or byte 4 of a 64-bit beat. At byte 0 its last 4 bytes
fill half of the 19th beat, and at byte 4 it ends exactly with the 19th.
Back-to-back type-1 sections are 156 bytes apart, 19.5 beats, so their
extensions take turns between the two cases. In a type-1 message the
first section starts at byte 16, and its extension at byte 24.

.. list-table::
   :header-rows: 1

   * - Part
     - Bytes
     - Starts at byte of a beat
     - 64-bit beats
   * - ``bfwI`` and ``bfwQ`` of 64 TRX
     - 144
     -
     - 18
   * - Extension 1 of type-1 sections 1, 3, 5 and so on
     - 148
     - 0
     - 19, the last one half used
   * - Extension 1 of type-1 sections 2, 4, 6 and so on
     - 148
     - 4
     - 19
   * - Type-1 section with its 8-byte section fields
     - 156
     - 0 or 4
     - 19.5 apart
   * - Type-3 section with its 12-byte section fields
     - 160
     - 4
     - 20 apart

The specification's 19 cycles a beam count the extension alone. The block
takes a beat in every cycle without a stall, and the slice needs 18 weight
beats per beam, so it keeps up with the port. The testbench measures two
figures in the 64-beam burst of ``test=workload``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Expected
   * - ``beam_load_cycles``
     - The largest number of port cycles from the first to the last beat of
       one beam's extension 1, both included, over every beam of the burst
     - 19
   * - ``beam_interval_cycles``
     - Port cycles from the first beat of the burst's first section to the
       last beat of its last, over the number of sections
     - 19.5

The section fields come on top of the extension at the fronthaul, so a
stream of beams arrives every 19.5 cycles at the port's full rate, and no
design can take them faster from this port. The figures are printed only
when every beam of the burst is read back correctly from its weight table
in every slice. A burst of 64 beams takes about 1,250 cycles, 1.2 us, far
inside one O-RAN slot (125 us at 120 kHz).

Schedule writer
---------------

A claim on a PRB whose entry is valid with another beam is a conflict,
whether or not the REs overlap, because an entry holds one beam. The
section admitted first keeps the PRB, the later claim is dropped for that
PRB and counted. A claim with the same beam ORs its ``reMask`` into the
entry. For example, PDSCH on beam 3 with ``reMask`` 0xF3F and CSI-RS on
beam 9 with 0x0C0 on the same PRB give a conflict, although their REs are
disjoint. Within one symbol, claims are applied in admission order, so
sections waiting for a slot to open are written oldest first.

The writer's worst symbol is the clear of the retired slot and 32
full-band sections, 32 being the largest ``DESC_DEPTH`` allowed:

.. list-table::
   :header-rows: 1

   * - Work
     - Cycles
   * - Clear of the retired slot, 137 words at one a cycle
     - 137
   * - 32 sections of 273 PRBs, 137 words each, read and write
     - 32 x 137 x 2 = 8,768
   * - Total
     - 8,905
   * - Average symbol at 120 kHz (1 ms / 112 at 1.0625 GHz)
     - 9,487
   * - Ordinary symbol at 120 kHz, 8.919 us without the longer cyclic
       prefix of the first symbol in each half subframe
     - 9,476

The margin is about 570 cycles in the shortest symbol. If a slot is still
being written when it freezes, the rest of its writes are dropped and
counted. At ``DESC_DEPTH`` 19 the worst symbol is 137 + 19 x 137 x 2 =
5,343 cycles. This fits 120 kHz easily, but not the 4,743-cycle symbol of
``mu`` 4 (240 kHz), which ``CONTROL`` allows: there a full load on every
symbol drops writes, and they are counted. The sizing holds for ``mu`` 3
and below.

Read pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Request registered at the south edge.
   * - 1
     - Schedule address and chip enable from the request register.
   * - 2
     - Schedule read data, entry select by ``prb[0]``, beam and ``copy``
       decoded straight into the weight-table address and chip enables.
   * - 3
     - Weight read data, ``copy`` multiplexer.
   * - 4
     - Output registers drive the response.

The latency is four cycles, one under the limit of five. The read port has
priority on all six SRAMs, and the writer waits when the read port uses a
macro. Since only the air slot is read and only writable slots are written,
they meet only on the weight tables at a slot boundary and when the
beamformer names a slot other than the air slot.

The weight tables are read only for a valid entry, and an invalid entry
returns zero weights, so no unknown value from an SRAM reaches an output.
A request is also answered with zeros when the PRB is above 272 and while
its slot is being cleared. In the last case the macro is not accessed, so
the clear proceeds at one word a cycle even when the beamformer reads
each cycle. Without this rule a slice whose air slot is read in each
cycle after reset could not finish its reset clear or become ready.

Cycle 2 is the known critical path, because the SRAM access, the entry
select and the address decode share it. The kit's Liberty views
``fakeram7_64x256.lib`` and ``fakeram_256x64.lib`` are typical only
(``tt_1.0_25.0``, 0.7 V, 25 C) and give the same figures for both macros: a
clock-to-output of 0.218 ns on ``rd_out`` at every input slew and load,
0.050 ns of setup and 0.050 ns of hold on all inputs. We derate them by
10% because there is no slow view, and the figures on this path are
estimates.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Schedule macro clock-to-output, 218 + 10%
     - 240
   * - Entry select, beam and ``copy`` decode
     - 150
   * - Wire
     - 80
   * - Weight-table setup, 50 + 10%
     - 55
   * - Uncertainty
     - 28
   * - Total
     - 553
   * - Left of 941 ps
     - 388

The wire item has to cover the longest route, which is not the channel
width alone. The read data of ``u_sched_3`` leave its lower edge about
138 um above the slice's south edge, and the address pins of ``u_wt_0``
lie about 51 um above it, so the route is about 26 um across and 87 um
down. The remaining 388 ps hold the hold buffers at the weight-table
inputs and the OCV on the clock paths. Both ends of the path are SRAM clock
pins, so they must hang on the same clock tree as the read-port registers.

Control ring
------------

The ring is byte wide on ``ring_clk`` (100 MHz). It enters at the west
edge, passes node 0 in the top and then the slices 0 to 7 through their
west and east pins, and returns to the west edge. A node forwards frames
for other nodes one ring cycle later. Only one frame is outstanding
on the whole ring, so the ring needs no flow control.

A node's own request crosses into ``clk`` by a four-phase level handshake
through two-flop synchronizers, with address and data held stable while
the request is seen (a qualified crossing). The idle level of each side
equals its reset state, and each reset is synchronized into the other
domain. While one side is in reset, the other takes the synchronized level
of that side as already seen. A reset of either domain alone therefore
cannot create or repeat an access. A node whose core is in reset answers
its frames at once with the not-ready status.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) assert asynchronously and are
released through a two-flop reset synchronizer in each of the nine places
that use them, the top and each slice. Every other flop has a synchronous
active-high reset or none, because ASAP7 has no scan flop with an
asynchronous reset. The core leaves reset at the third rising edge of
``clk`` at which ``rst_n`` is sampled high, and a transfer presented at
that edge is the first one accepted. The ring follows the same rule on
``ring_clk``.

After ``rst_n`` each slice clears words 0 to 136 of its four schedule
macros in parallel (137 cycles) and raises ``sts_ready`` when done. The
window checker admits nothing until every slice is ready, the air time is
unknown until the first strobe, and the loaded bits start clear. The
weight tables are not cleared, since no valid entry points into them. What
each reset does alone, and what each port does meanwhile, is given in the
interface, section "Reset of one domain alone".

Clocks, modes and scan
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
   * - Core
     - ``clk``
     - 941 ps
     - 10 ns
   * - Register ring
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

Uncertainty is 28 ps for setup and 8 ps for hold on every clock in both
modes, with 5% OCV on cells and nets. Setup is closed at SS and hold at SS
and FF. The SRAMs carry 10% more derate, as above. The only crossings are
the ring nodes' handshakes and the reset synchronizers, and the
constraints bound each crossing by a maximum delay with a written reason.

.. list-table:: Port budgets of the top
   :header-rows: 1

   * - Interface
     - Edge
     - Budget
   * - Fronthaul ingress ``fh_*``
     - West
     - Input 425 ps
   * - Pass-through in ``pt_in_*``
     - West
     - Input 425 ps
   * - Pass-through out ``pt_out_*``
     - East
     - Output 425 ps
   * - Beamformer request and strobe ``bf_req_*``, ``bf_sym_*``
     - South
     - Input 470 ps
   * - Entries and weights ``bf_rsp_*``
     - South
     - Output 375 ps
   * - Ring ``ring_in_*``, ``ring_out_*``
     - West
     - 4 ns each way

Each port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.

Scan has four chains in each slice and four in the top, 36 in all, each
within one clock domain, shifted at 100 MHz in mode ``shift``. Flops are
replaced by ``SDFHx1`` after synthesis. That cell has only an inverted
output, so a chain inverts the data once per flop, and a shift test must
expect the parity of each chain's length.

Floorplan
---------

The eight slices sit in one row along the south edge, so that each read
port faces the beamformer. The top logic lies in a strip along the north
edge. Outline sizes are whole multiples of 1.728 um in x (32 sites, 27 M7
tracks, 36 M5 tracks) and 8.64 um in y (32 rows, 180 M4 tracks, 135 M6
tracks), so all slices lie on the same site, track and strap grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
   * - Die
     - 679.104
     - 302.400
   * - Slice
     - 76.032
     - 241.920
   * - Slice pitch
     - 84.672
     -
   * - Top strip, along the north edge
     - 679.104
     - 51.840
   * - South port strip
     - 679.104
     - 8.640

Slice outline
~~~~~~~~~~~~~

The slice is 76.032 um (44 x 1.728 um) wide, set by its macros. Two weight
tables of 33.25 x 46.8 um and four schedule macros of 16.72 x 42.0 um (the
kit's LEF outlines) stand in two stacks at the west and east edges, and
76.032 - 33.25 - 16.72 = 26.062 um is left between them for the read port.
The height follows from the area at 54% utilization:

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - 22,000 cells at about 0.14 um2
     - 3,080
   * - Scan replacement, +13%
     - 3,480
   * - Growth to routing, +16%
     - 4,037
   * - Hold buffers, about 4,500 of 0.073 um2 (``BUFx2``): five at each of
       the 824 SRAM data, address and enable inputs for their 50 ps of
       hold, and some hundred on scan shift paths
     - 330
   * - Standard cells
     - 4,367
   * - SRAMs, 2 x 33.25 x 46.8 + 4 x 16.72 x 42.0
     - 5,921
   * - Cells and SRAMs
     - 10,288
   * - Core at 54%, 10,288 / 0.54
     - 19,052

19,052 / 76.032 = 250.6 um by the plan's estimate. Each 1,000 cells more at
synthesis add about 4.5 um. We corrected the height from the measured cell
area after the first synthesis, with the same factors, and kept the width.
At ``DESC_DEPTH`` 19 the slice's standard cells take 2,774 um2 at synthesis::

    2,774 x 1.13 x 1.16 + 300 + 5,921 = 9,857 um2
    9,857 / 0.54 / 76.032 = 240.1 um, so 28 x 8.64 = 241.92 um.

The placed slice reached 52% before clock tree and hold repair (trial
netlist run record).

Inside the slice a row strip of about 12 um along the south edge holds the
request and output registers, so the 301 south pins spread over the whole
width on M5. Above it the weight tables are stacked at the west edge,
mirrored (MY) so their pins face east, 93.6 um high. Each table has 523
pins on M4 along one face, one on every track. The schedule macros stand
above the tables in two stacks of two, slots 0 and 1 mirrored at the west
edge and slots 2 and 3 in R0 at the east edge, all pins facing the middle.
The whole width east of the tables, 42.8 um, is then free for the read
port, the hold buffers at the table pins and every net between the north
logic and the south strip, and the channel between the two schedule
stacks is 42.6 um. The descriptor buffer, mask expander, schedule writer
and unpacker lie between and north of the schedule stacks, near the
``dist_*`` pins on the north edge. The ring pins are on M4 on the west and
east edges, above the macro stacks.

The first layout had all four schedule slots stacked at the east edge
beside the tables, which left a read channel of 26 um. Detailed routing
did not converge there (slice back-end run record), because about 1,000
nets crossed the channel beside the tables' pin faces.

Top strip
~~~~~~~~~

The strip is sized by horizontal tracks, not by cells. At its busiest cut
it carries the 513 wires of the pass-through bus and about 400 wires of
the parser's output and the broadcast (the broadcast alone is 201 bits,
plus 16 status wires from the slices). They run on M4 (0.048 um pitch)
and M6 (0.064 um pitch), which give 36.5 tracks per um of height. We allow
half of them for these long wires and leave the rest for local routing
and the via stacks under the M7 straps::

    (513 + 400) / (0.5 x 36.5 per um) = 50.1 um, so 6 x 8.64 = 51.84 um.

The ingress and parser sit at the west end, the window checker and
distributor at the centre, and a drop register stage above each slice.
The pass-through stages sit at about 230 um and 450 um from the west edge,
which splits the bus into three segments of about 230 um. The first and
last segments have 941 - 425 - 28 = 488 ps, less setup or clock-to-output,
and the middle one a whole cycle. On the north edge each slice's four scan
chains enter and leave right above the slice's own scan pins, and the
clock, the resets, ``scan_en`` and the top's four chains sit at the middle.

The strobe pins ``bf_sym_*`` enter at the foot of the centre channel, about
290 um below the window checker. The window checker's 23 strobe registers
(``strobe_valid`` and the 22 bits of ``strobe_time``) stand in a fence of
their own halfway up the channel, 95.04 to 133.92 um above the south edge,
so that the input's budget (941 - 470 - 28 = 443 ps, less setup) and the
window checker's whole cycle after the registers each carry about half of
that wire. In the strip, the input alone carried it and missed by 46.3 ps
at SS after routing (run record "Both levels built after release 1.0").

Die
~~~

The width is 8 x 76.032 + 7 x 8.64 = 668.736 um of slices and channels
(8.64 um each, within the 10 um allowed), plus 5.184 um on each side for
the ring's way down to slice 0 and up from slice 7, which gives 679.104 um.
The pass-through is about 680 um long. The height is 8.64 um of south
port strip, 241.92 um of slice and 51.84 um of top strip, 302.40 um. The
south port strip holds the port buffers right below the slice pins. It is
one grid unit rather than a free figure, so that the slices stay on the
row and track grid.

Clock tree
~~~~~~~~~~

``clk`` enters on the north edge at the middle of the die and ``ring_clk``
on the west edge. Each clock has two trees at the top:

- The slices' tree: a binary tree along the strip, from a root at the
  middle of the eight slices' clock pins to one buffer beside each pin, with
  a repeater every 45 um at most. The slices sit on one pitch, so every pin
  gets the same wire and the same buffers. ``ring_clk`` comes to its root by
  a trunk from the west edge.
- The register tree of the top's own registers, which the tree builder
  builds in leaves of at most 16 registers within 20 um. It branches off at
  the root of the slices' tree, so that both carry wire from the port, and
  the branch ends at the register tree's root. The builder's repeaters on
  the wire from the port to that root are removed first: on ``ring_clk``
  the branch had run on to them, 250 um past the root and back, and the
  extra wire put the top's registers 15 ps early at SS and 17 ps late at FF
  against the slices (run record "Top: ring_clk's register branch ends at
  its root").

The slices' tree runs 2 um above the slices' pins along the bottom of the
top strip, and there it crosses the four fences (ingress, both
pass-through stages, broadcast). Each fence therefore starts 16 rows
(4.32 um) higher, and placement blockages keep the corridor below it free
of cells but for the tap columns. Without the corridor, global routing
took the tree's spans round the fences' registers on M5 (859 um of M5
guides against 304 um with it), and the slices behind those spans came
20 to 30 ps late at SS and later still at FF. That lag is wire, which
delay buffers cannot match at both corners, since they slow down 1.5 to 2
times from FF to SS.

Delay buffers then balance both by measurement at SS and FF: a slice's
registers count at its clock pin's arrival plus the routed slice's mean
insertion delay from its timing views, each branch point's early children
get buffers at their input, and the two trees are aligned on the means of
their registers. RVT and SLVT buffers slow down by different factors from
FF to SS, so the delay mixes the two. The clock-tree stage measures on
placement wires, and the top's ECO stage measures again on the extracted
wires and adds what routing changed. Where fewer than two leaf buffers
lag there, it takes the delay of each buffer kind from the clock-tree
stage, which keeps it in the database. A probe ahead of a leaf that does
not lag had read 146.9 ps on routed wires for a buffer of about 30 ps. Both the clock-tree stage and each ECO
round move a register that hangs more than 30 um from its leaf buffer to
the leaf within 30 um whose arrival at SS is nearest its old one's: the tree
builder had left 68 registers of the top on leaves up to 118 um away, with
up to 117 ps of clock slew at TT. Registers with no leaf of their clock
within 30 um, such as the ring output registers that the placer pulls west
along the ring, get a buffer of their own at the centre of their group,
fed from their old buffer's input. The top's ECO runs in three rounds:
each later round repairs on the extracted wires of the previous round's
routes, since a round estimates the nets that it changes from placement.
Only the first round balances the clock trees again with delay buffers.
The second and third rounds trim them by threshold voltage: every buffer
between the point where the two trees part and a group of registers (the
top's, or one slice's) is tried in its other threshold voltages on the
wires in place, and swaps are taken one at a time while they narrow the
spread of the groups' mean arrival at SS and FF. A swap keeps the cell's
footprint and pins, so no wire changes. Inside the slice the SRAM clock pins
hang on a higher branch of the register tree, 50 to 70 ps ahead of the
flops, which keeps hold buffers off the SRAMs' pin faces
(run records "Slice: SRAMs clocked ahead of the flops, and the weight tables'
pin face", "Top: clock trees balanced by measurement" and "Top: a corridor
for the slices' clock trees through the fences").

Layers, power grid and IR drop
------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Supply
   * - ``cpd_slice``
     - M1 to M5
     - M1 and M2 rails, M5 straps and M6 straps. The M6 straps are the
       slice's supply pins.
   * - ``cpd_top``
     - M1 to M7. Over the slices M7 carries only straps, in the top strip
       also vertical signals.
     - M7 strap pairs about 2 um wide on 9.408 um, M8 straps about 9 um wide
       every 25 um for each rail and M9 straps about 22 um wide under the
       bump columns. M8 and M9 carry nothing else.

The M7 pitch of 9.408 um is one ninth of the slice pitch, so each slice
meets the same straps. Both rails are fed from one bump lattice on a 50 um
pitch, the rails alternating by column, which gives 84 bumps over the die,
42 a rail. IR drop is analyzed with the
bumps as the only sources, each bump given as the points of its pad on the
M9 strap, not with straps fed along their whole length.

Power estimate
~~~~~~~~~~~~~~

Peak power is the testbench's sustained case, full-rate weight loads into
every slice while all eight read ports read in every cycle.

.. list-table::
   :header-rows: 1

   * - Part
     - Count
     - Each
     - mW
   * - ``fakeram7_64x256`` at one access a cycle
     - 16
     - 5 mW
     - 80
   * - ``fakeram_256x64`` at one access a cycle
     - 32
     - 3 mW
     - 96
   * - Logic, about 1 uW a cell
     - about 193,000
     -
     - about 200
   * - Total
     -
     -
     - about 376

The SRAM figures are those the specification sets for IR analysis, and all
figures are estimates until the workload's activity gives the power.
About 91% of the logic and all SRAMs are in the slices, about 45 mW a slice
or 2.35 W/mm2 over the slice area, against about 1.8 W/mm2 over the die.
At 0.7 V (the typical corner, where IR is analyzed) the block draws about
540 mA, about 13 mA a bump.

IR budget
~~~~~~~~~

The specification allows 3% per rail at 1.25 times peak power, which is
3 / 1.25 = 2.4% at the measured peak. The drops of the two levels add, so
we share the 2.4% as 1.9% in the top (from the bumps to the slices' M6
pins, 13.3 mV at 0.7 V) and 0.5% in each slice (from its M6 pins to its
cells, 3.5 mV). The top takes the larger share because its current comes
from all eight slices through the thin upper layers.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Where it is measured
   * - Cells
     - 17,000 top, 22,000 each slice
     - At synthesis. ``DESC_DEPTH`` is set after the first synthesis.
   * - Cells at synthesis
     - About 193,000 in all
     - Top plus eight slices from the synthesis statistics, within 10%. The
       placed instances are reported by kind on top of them.
   * - SLVT share
     - At most 28% of cells
     - RVT first (flops and clock buffers), then LVT and SLVT by repair.
   * - Utilization
     - 54% in the slice
     - Standard cells and macros over the core.
   * - Beam load
     - 19 cycles for 64 TRX of 9-bit weights
     - Bench figure ``beam_load_cycles``, extension 1 alone. The interval
       between sections is ``beam_interval_cycles``.
   * - Read rate
     - One PRB per cycle per slice
     - Bench figure ``read_cycles_per_prb``.
   * - Read latency
     - At most 5 cycles, 4 by design
     - Bench figure ``read_latency_cycles``.
   * - Pass-through latency
     - 2 cycles
     - Testbench, in every cycle out of reset.
   * - Slice port budgets
     - ``dist_*`` input 0.35 ns, ``bf_req_*`` input 0.50 ns, ``bf_rsp_*``
       output 0.435 ns
     - For ``bf_*`` the top's budgets, plus 30 ps in and 60 ps out for the
       south port strip's buffers and wire. ``dist_*`` come from the drop
       register above the slice. To be confirmed by flat timing.
   * - IR drop at peak
     - 1.9% top, 0.5% slice
     - On the routed grid with bump sources.

Protocol model check
--------------------

The slot and table protocol is model-checked in Murphi (rumur), and
``make model`` runs both models, each within five minutes. The message
model covers sections with and without weights, loads, entry writes,
strobes with every step, retire and clear, reads and core reset, in two
parts (weights with one beam, claims with two beams and two entries) and
with four symbols to an O-RAN slot, the smallest size at which the air + 3
rule still leaves sections for the air slot. The cycle model follows a
slice's writer, weight store, clear and read port cycle by cycle with
their tables, with a read in every cycle. Both check ownership, data,
order and deadlock. Sizes, what they leave out and what they found are in
"Protocol model check".

The message model found one fault that the plan and the first interface
shared: a weight load judged in symbol 12 can still be on its way to the
tables when a strobe with a step of 2 or 3 (a missed strobe) enters the
next O-RAN slot. The slice then drops the word, because its table has
become the air table, while the top has already marked the beam loaded,
so reads return the weights of two slots earlier. Such a strobe is taken
as a jump whenever a section with extension 1 has set its loaded bit since
the previous strobe.

Decisions
---------

The plan left these points open. They are settled as follows, and the
interface states each one as a rule.

.. list-table::
   :header-rows: 1

   * - Point
     - Decision
     - Reason
   * - When a section is judged
     - Once, at the end of its extension chain, against the air time of
       that cycle. Rules 1 to 5 are also checked at the extension-1 header
       to decide whether weights are forwarded.
     - The parser knows that a chain is whole only at its end, and a
       truncated weight message must leave no loaded bit and no
       descriptor behind.
   * - Order of claims within a symbol
     - Admission order. The section admitted first keeps a contested PRB.
     - It is the order in which the top sees the sections, so the
       outcome is fixed and can be checked, and all slices agree.
   * - When a descriptor entry is freed
     - At the strobe that freezes the slot of its last symbol, or when
       all slots are cleared.
     - After the freeze nothing more is written for the section, and all
       eight slices free the same entries at the same strobe, so the
       credits in the top stay in step.
   * - First cycle after reset
     - The third rising edge at which the reset is sampled high. A
       transfer at that edge is accepted.
     - It follows from the two-flop synchronizer and gives the testbench
       one exact cycle for each reset.
   * - Strobe latency
     - At most 6 cycles from the ``bf_sym_valid`` port to the slice's
       input register, in order with the descriptors.
     - About 3 cycles in the window checker, 2 in the distributor and one
       at the slice, all far inside the frozen guard slot.
   * - Weight load over a slot boundary
     - Rejected as "weights late" once the air is in symbol 13, and
       dropped with its section if a strobe still crosses into its slot.
     - A load must never write into the table being read.
   * - Credits and weights
     - Credits gate only the claims. A section with extension 1 and no
       free entry still loads its weights.
     - Otherwise the beam would be missing for the whole slot.
   * - Reads during a clear
     - Answered with zeros without accessing the macro.
     - The clear must finish under reads in each cycle, also after
       reset.
   * - Loaded bits at a jump
     - A step of 4 or more, or backward, clears the loaded bits of both
       tables and discards weights still arriving.
     - After a jump the bits describe O-RAN slots that are gone.
   * - First strobe after reset
     - Sets the air time and acts as a jump, without counting a timing
       error. Sections before it are rejected as "late".
     - The air time is unknown until then.
