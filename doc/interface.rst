Interface of the C-plane section decoder
========================================

This document gives everything that can be seen at the ports and registers
of ``cpd_top`` and of its partition ``cpd_slice``, with the cycle timing
that a testbench needs. The design itself is described in the
"Specification of the C-plane section decoder".

All core ports are sampled and driven on the rising edge of ``clk``. A
"cycle" is one period of ``clk`` unless the ring is named. Bit 0 is the
least significant bit of every bus.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 941 ps in function mode, 10 ns in scan shift.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``ring_clk``
     - in
     - Register ring clock, 10 ns, asynchronous to ``clk``.
   * - ``ring_rst_n``
     - in
     - Ring reset, active low, asynchronous assertion.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in function mode.
   * - ``scan_in[35:0]``, ``scan_out[35:0]``
     - in, out
     - Scan chains. Bits 3:0 are the top's chains, bits ``4s+7:4s+4``
       belong to slice ``s``. In the RTL ``scan_out`` is tied low and the
       chains are stitched after synthesis.

Each reset is released through a two-flop synchronizer in the top and in
each slice. The core logic leaves reset at the third rising edge of ``clk``
at which ``rst_n`` is sampled high. A transfer presented at that edge
(a fronthaul beat, a pass-through word, a beamformer request or a strobe)
is the first one accepted. Transfers at earlier edges are ignored.
The same rule holds for ``ring_rst_n`` and ``ring_clk``.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` alone
   Every core register returns to its reset value: air time unknown,
   descriptor buffers empty, loaded bits clear, counters zero, ``CONTROL``
   at its default. A message in progress is lost. After reset the parser
   takes the first accepted beat as the start of a message. Each slice
   clears words 0 to 136 of its four schedule macros (137 cycles) and
   answers requests meanwhile with the entry and the weights at zero.
   Admission waits until every slice has finished this clear, and sections
   that end before then are rejected as "no entry". The weight tables are
   not cleared, since no valid entry points into them. The ring keeps
   working, and a frame for a node whose core is in reset is answered with
   the not-ready status and has no effect.
``ring_rst_n`` alone
   The ring side of every node returns to idle, and a frame in transit is
   lost. Core registers keep their values. An access that the core side
   had already started is completed once, and no access is started or
   repeated by the reset itself. No response is sent for a lost frame, so
   the ring host times out and repeats the frame.

``ring_out_valid`` goes low at the first ``ring_clk`` edge after
``ring_rst_n`` asserts and stays low until the ring side leaves reset. With
``rst_n`` alone asserted the ring forwards frames and answers its own as not
ready. An access that the core had started when ``rst_n`` asserts is
answered not ready, since the reset clears whatever it wrote. Frames that
end up to three ring cycles after the core leaves reset may still be
answered not ready.

The crossing guarantees (no access invented or repeated by a reset of one
domain) hold for any ``clk`` faster than 0.36 times ``ring_clk``.

Fronthaul ingress
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``fh_tvalid``
     - in
     - Beat valid. There is no ready, so the block takes every beat.
       Beats of a message may be separated by cycles with ``fh_tvalid``
       low.
   * - ``fh_tdata[63:0]``
     - in
     - Eight message bytes. The first byte of the beat is in bits 7:0.
   * - ``fh_tkeep[7:0]``
     - in
     - Byte enables. All ones, except on the last beat of a message, where
       the valid bytes start at byte 0 and are contiguous.
   * - ``fh_tlast``
     - in
     - Last beat of a message.

One message is one eCPRI message. Messages start on a beat boundary and may
follow each other with no idle cycle. Multi-byte fields are big-endian
(network order), and bit fields are packed from the most significant bit
of each byte.

Message layout
~~~~~~~~~~~~~~

.. list-table:: eCPRI header and real-time control header (8 bytes)
   :header-rows: 1

   * - Byte
     - Field
     - Rule
   * - 0
     - ``ecpriRevision`` (7:4), reserved (3:1), ``ecpriConcatenation`` (0)
     - revision 1, concatenation 0
   * - 1
     - ``ecpriMessage``
     - 2 (real-time control data)
   * - 2, 3
     - ``ecpriPayload``
     - bytes after byte 3; not checked
   * - 4, 5
     - ``ecpriRtcid``
     - not checked
   * - 6, 7
     - ``ecpriSeqid``
     - not checked

.. list-table:: O-RAN common header (from byte 8)
   :header-rows: 1

   * - Byte
     - Section type 1
     - Section type 3
   * - 0
     - ``dataDirection`` (7), ``payloadVersion`` (6:4), ``filterIndex`` (3:0)
     - same
   * - 1
     - ``frameId``
     - same
   * - 2
     - ``subframeId`` (7:4), ``slotId`` bits 5:2 (3:0)
     - same
   * - 3
     - ``slotId`` bits 1:0 (7:6), ``startSymbolId`` (5:0)
     - same
   * - 4
     - ``numberOfSections``
     - same
   * - 5
     - ``sectionType`` (1)
     - ``sectionType`` (3)
   * - 6, 7
     - ``udCompHdr``, reserved
     - ``timeOffset``
   * - 8 to 11
     - (absent)
     - ``frameStructure``, ``cpLength`` (2 bytes), ``udCompHdr``

The common header is 8 bytes for type 1 and 12 for type 3.
``payloadVersion`` must be 1. ``dataDirection``, ``filterIndex``,
``udCompHdr``, ``timeOffset``, ``frameStructure`` and ``cpLength`` are
not used.

.. list-table:: Section fields (8 bytes, type 3 adds 4)
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 1 (bits 15:4)
     - ``sectionId`` (12 bits)
   * - 1 (bit 3, 2)
     - ``rb``, ``symInc``
   * - 1 (1:0) and 2
     - ``startPrbc`` (10 bits)
   * - 3
     - ``numPrbc``
   * - 4 to 5 (bits 15:4)
     - ``reMask`` (12 bits)
   * - 5 (3:0)
     - ``numSymbol``
   * - 6 (bit 7)
     - ``ef``
   * - 6 (6:0) and 7
     - ``beamId`` (15 bits)
   * - 8 to 11 (type 3 only)
     - ``frequencyOffset`` (3 bytes), reserved; not used

If ``ef`` is set, a chain of extensions follows the section fields. Each
extension starts with ``ef`` (bit 7) and ``extType`` (6:0) in its first byte
and ``extLen``, the length of the whole extension in 4-byte words, in its
second byte. Extensions 11, 19 and 20 have a two-byte ``extLen`` in bytes 1
and 2. The chain ends with the first extension whose ``ef`` is clear.

.. list-table:: Extension 1, beamforming weights
   :header-rows: 1

   * - Byte
     - Field
   * - 0, 1
     - ``ef``/``extType`` = 1, ``extLen``
   * - 2
     - ``bfwCompHdr``: ``bfwIqWidth`` (7:4), ``bfwCompMeth`` (3:0)
   * - 3
     - ``bfwCompParam``: reserved (7:4), ``exponent`` (3:0)
   * - 4 onwards
     - ``bfwI``, ``bfwQ`` of TRX 0, then of TRX 1, up to TRX 63, each
       ``bfwIqWidth`` bits (0 means 16), packed, then zero padding to the
       end of the extension

``bfwCompMeth`` must be 1 (block floating point). ``extLen`` must equal
``1 + 4 * W``, where ``W`` is the width, because the block always has 64
TRX and the field then needs no padding. For 9-bit weights that is 37 words (148 bytes).

.. list-table:: Extension 6, non-contiguous PRB allocation (8 bytes)
   :header-rows: 1

   * - Byte
     - Field
   * - 0, 1
     - ``ef``/``extType`` = 6, ``extLen`` = 2
   * - 2
     - ``repetition`` (7), ``rbgSize`` (6:4), ``rbgMask`` bits 27:24 (3:0)
   * - 3 to 5
     - ``rbgMask`` bits 23:0
   * - 6, 7
     - reserved (15:14), ``symbolMask`` (13:0)

``rbgSize`` codes 1 to 7 mean 1, 2, 3, 4, 6, 8 and 16 PRBs, and code 0 is
malformed. ``repetition`` must be 0.

Any other ``extType`` is skipped by its ``extLen`` and counted in
``EXT_SKIPPED``.

Decoded section
~~~~~~~~~~~~~~~

A section claims, in each of its symbols, every PRB of its range
``startPrbc`` to ``startPrbc + N - 1``. ``N`` is ``numPrbc``, or
``273 - startPrbc`` when ``numPrbc`` is 0. Each claim writes the entry
``{valid=1, copy, beam, sectionId, reMask}`` into the schedule of that
symbol. ``copy`` is the parity of the section's O-RAN slot count.

Without extension 6 the section's symbols are ``startSymbolId`` to
``startSymbolId + numSymbol - 1`` of its O-RAN slot. With extension 6 they
are the symbols whose ``symbolMask`` bit is set (bit ``n`` is symbol ``n``
of the slot), and ``startSymbolId`` and ``numSymbol`` do not select them
(``numSymbol`` may have any value). Rule 2 of admission judges the first of
the section's symbols, and its entry is freed at the freeze of the last.

An extension-1 header that is judged before the section's extension 6 is
read is judged with ``startSymbolId`` as its first symbol and without the
``numSymbol`` checks of rule 1, because extension 6 may still follow. The
section's end then passes rule 2 only if its header did.

With extension 6 the PRBs are grouped by ``rbgSize`` on a grid from PRB 0,
and ``rbgMask`` bit ``k`` covers the PRBs of group
``floor(startPrbc / rbgSize) + k`` that lie in the section's range (O-RAN's
``lastRbgid`` and ``f(0)``). Only PRBs whose bit is set are claimed. For
example, with ``rbgSize`` 2 and ``startPrbc`` 9, bit 0 covers PRB 9 and bit
1 covers PRBs 10 and 11.

Parser errors
~~~~~~~~~~~~~

An error drops the section in progress and every byte up to and including
``fh_tlast``. Sections of the message that ended before the error stand. A
section whose last byte is in the beat of ``fh_tlast`` stands, also when
more sections were announced, and ``ERR_TRUNCATED`` counts the message.

.. list-table::
   :header-rows: 1

   * - Case
     - Counter
   * - ``ecpriRevision`` not 1, ``ecpriConcatenation`` set,
       ``ecpriMessage`` not 2, ``payloadVersion`` not 1, ``sectionType``
       not 1 or 3, or the message ends inside its headers
     - ``ERR_HEADER``
   * - ``fh_tlast`` before the end of the last section of the message
       (including its extensions)
     - ``ERR_TRUNCATED``
   * - Extension 1 with ``bfwCompMeth`` not 1 or a wrong ``extLen``;
       extension 6 with ``extLen`` not 2, a reserved ``rbgSize`` or
       ``repetition`` set; any ``extLen`` of 0; extension 1 or 6 twice in
       one chain
     - ``ERR_MALFORMED``

Bytes after the last section and up to ``fh_tlast`` are ignored. Every
message that ends with no error counts in ``MESSAGES``.

Air time and the strobe
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bf_sym_valid``
     - in
     - Strobe: the air symbol changes to ``bf_sym_time``.
   * - ``bf_sym_time[21:0]``
     - in
     - Frame (21:14), subframe (13:10), slot (9:4), symbol (3:0).

The block keeps the air time as an O-RAN slot count
``S = (frame * 10 + subframe) * 2^mu + slot`` and a symbol ``n`` (0 to 13),
and the running symbol count ``L = 14 * S + n``, modulo the frame cycle of
``35,840 * 2^mu`` symbols. ``mu`` is ``CONTROL.mu`` (0 to 4). Section
times use the same count, from ``frameId``, ``subframeId``, ``slotId`` and
``startSymbolId``.

At a strobe the step ``d = (L_new - L_old)`` modulo the frame cycle
decides:

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - 0
     - Ignored.
   * - 1 to 3
     - The ``d`` oldest schedule slots retire in order. If the strobe
       enters a new O-RAN slot ``s``, the loaded bits of table
       ``(s + 1) mod 2`` are cleared and a weight load for slot ``s`` still
       in progress is dropped with its section ("weights late").
   * - 2 or 3 into a new O-RAN slot, when a section with extension 1 has
       set its loaded bit since the previous strobe
     - Acts as a step of 4 or more, because the load may still be on its
       way to a table that has become the air table.
   * - 4 or more (also backward)
     - All four schedule slots are cleared, every descriptor is freed, the
       loaded bits of both tables are cleared, a section in progress is
       dropped ("late") and its weight load discarded, and
       ``TIMING_ERRORS`` counts one.

The first strobe after ``rst_n`` sets the air time and acts as a step of 4
or more, without counting a timing error. Until then every section is
rejected as "late". The strobe reaches the slices in order with
descriptors, at most 6 cycles after it is accepted.

Schedule slot ``k`` holds symbol ``L`` with ``L mod 4 = k``. With the air
at ``L``, slot ``L mod 4`` is the air slot, which the beamformer reads;
slot ``(L + 1) mod 4`` is frozen; slots ``(L + 2) mod 4`` and
``(L + 3) mod 4`` are writable. A retired slot is cleared (137 cycles) and
then opens for symbol ``L + 3``. A symbol's writes that are not done when
its slot freezes are dropped and counted in ``WRITES_DROPPED``.

Admission
---------

Each section is checked once, at its end (after the last byte of its
extension chain), against the air time of that cycle. The first rule that
fails gives the reject cause and its counter. An admitted section counts
in ``SECTIONS`` and its descriptor goes to every slice.

.. list-table::
   :header-rows: 1

   * - Order
     - Rule
     - Counter
   * - 1
     - ``beamId`` below 64, ``startPrbc`` below 273 and
       ``startPrbc + N`` at most 273, ``startSymbolId`` below 14, ``rb``
       and ``symInc`` clear. Without extension 6, ``numSymbol`` from 1 to
       14 and ``startSymbolId + numSymbol`` at most 14. With extension 6,
       at least one symbol.
     - ``REJ_UNSUPPORTED``
   * - 2
     - Air time known, and first symbol at least ``L + 3`` (modulo the
       frame cycle, ahead by less than half of it)
     - ``REJ_LATE``
   * - 3
     - The section's O-RAN slot is the air slot or the next one
     - ``REJ_WINDOW``
   * - 4
     - With extension 1: the section's O-RAN slot is the next one, the air
       is not in symbol 13, and no O-RAN slot boundary has passed since the
       extension's header
     - ``REJ_WEIGHTS_LATE``
   * - 5
     - With extension 1: the beam is not yet loaded in the section's table
     - ``REJ_BEAM_RELOADED``
   * - 6
     - Without extension 1: the beam is loaded in the section's table
     - ``REJ_NO_WEIGHTS``
   * - 7
     - Every slice is ready and has a free descriptor entry
     - ``REJ_NO_ENTRY``

Weights travel to the slices while the extension arrives, if rules 1 to 5
hold at the extension's header. They are written into table
``S_section mod 2`` of every slice. The beam's loaded bit is set when the
section passes rules 1 to 5, including a section that then fails rule 7:
its weights stay usable by later sections, and only its claims are lost.
A section that fails earlier, or ends in a parser error, sets no loaded
bit, and a later load of the same beam is accepted. Partly written weights
of such a load are never read, because no admitted entry points to them.

Descriptor entries
~~~~~~~~~~~~~~~~~~

Each slice has ``DESC_DEPTH`` entries (19 in this release). An admitted
section takes one entry in every slice. The entry is freed at the strobe
that freezes the slot of its last symbol (when the last symbol is at most
``L + 1``), or when all slots are cleared. The top keeps a credit count per
slice, and a slice returns one credit per freed entry at one per cycle.
A section that ends at the port 5 or more cycles after a strobe finds the
first entry that the strobe freed, and the others follow one a cycle. An
entry with writes that the strobe drops is freed after they are counted.

Schedule writing
~~~~~~~~~~~~~~~~

Within one symbol, claims are applied in admission order: the section that
was admitted first keeps a PRB. A claim on a valid entry with the same
beam ORs its ``reMask`` into the entry and keeps the entry's
``sectionId``. A claim on a valid entry with another beam is dropped for
that PRB and counted in ``CONFLICTS``, whether or not the REs overlap.

Beamformer read port
--------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bf_req_valid[7:0]``
     - in
     - Request of slice ``s`` in bit ``s``.
   * - ``bf_req_slot[15:0]``
     - in
     - Schedule slot, bits ``2s+1:2s``. Must be the air slot.
   * - ``bf_req_prb[71:0]``
     - in
     - PRB, bits ``9s+8:9s``.
   * - ``bf_rsp_valid[7:0]``
     - out
     - Response of slice ``s``, exactly 4 cycles after its request.
   * - ``bf_rsp_entry[255:0]``
     - out
     - Schedule entry, bits ``32s+31:32s``.
   * - ``bf_rsp_weight[2047:0]``
     - out
     - Weights of TRX ``8s`` to ``8s+7``, bits ``256s+255:256s``. TRX
       ``8s+a`` has I in bits ``32a+15:32a`` and Q in ``32a+31:32a+16``
       of the slice's field, as signed 16-bit values.

A request in cycle ``t`` is answered in cycle ``t + 4``, and each slice
takes one request per cycle. The entry is ``{valid[31], copy[30],
beam[29:24], section_id[23:12], re_mask[11:0]}``. When ``valid`` is set, the
weights are those of ``beam`` in table ``copy``; when it is clear, the
entry and the weights are all zero.

The answer is the stored entry of the named slot and PRB, with these
exceptions, in which entry and weights are zero: the slot is being
cleared, the PRB is above 272, or the slice is in reset. A request
presented up to 4 cycles after a strobe may still be answered as before
that strobe. A request for a slot other than the air slot is answered from
the macro as stored, and a write to that slot waits. ``bf_rsp_valid`` is
low in cycles with no request and while the core is in reset. Outside a
response, ``bf_rsp_entry`` and ``bf_rsp_weight`` hold their last values.

The entry seen by a read in the same cycle as a write to that word is the
old or the new one; the order is free, because only the air slot is read
and it is never written.

Weight tables
~~~~~~~~~~~~~

During O-RAN slot ``s`` every read of the air slot uses table ``s mod 2``,
through the ``copy`` bit of the entries, and loads go to table
``(s + 1) mod 2``. Reads of the air slot and weight writes therefore never
meet on one table, except for the four reads still in the pipeline at a
slot boundary, which the write waits for. A read of another slot can reach
the load table: the weight word then waits until the reads stop, is
replaced (and counted in ``WEIGHT_DROPS``) when the next word for that
table is finished first, or is dropped and counted when its table becomes
the air table. A dropped word leaves the table unchanged. A jump drops a
beam still arriving. A finished word waiting for its table is then written,
unless its table has become the air table. Only answers for the air slot
are meant for use; answers for other slots are defined so that a wrong
``bf_req_slot`` has a known result.

Pass-through bus
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pt_in_valid``, ``pt_in_data[511:0]``
     - in
     - U-plane word from the fronthaul side, west edge.
   * - ``pt_out_valid``, ``pt_out_data[511:0]``
     - out
     - The same word, exactly 2 cycles later, east edge.

``pt_out_valid`` is low while the core is in reset and for the first two
cycles after it. ``pt_out_data`` follows ``pt_in_data`` by exactly two
cycles in every cycle, valid or not, once the core is out of reset.

Register ring
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``ring_in_valid``, ``ring_in_data[7:0]``
     - in
     - Frame bytes from the ring host, on ``ring_clk``.
   * - ``ring_out_valid``, ``ring_out_data[7:0]``
     - out
     - Frame bytes back to the host.

The ring passes node 0 (the top) and then nodes 1 to 8 (slices 0 to 7).
A frame is 7 bytes with ``valid`` high on each, in consecutive cycles:

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - Node number
   * - 1
     - Operation: bit 0 write, bit 7 response, bit 6 not ready
   * - 2
     - Register address (byte address, a multiple of 4)
   * - 3 to 6
     - Data, least significant byte first

A node forwards every frame that is not a request for itself (node number
not its own, or bit 7 set) one ring cycle later, unchanged. A request for
itself is taken off the ring. The node performs the access on the core
side and then sends a response: the same frame with bit 7 set and, for a
read, the read data (a write returns the written data). With its core in
reset the node answers at once with bits 7 and 6 set and no access. A
frame for a node that does not exist returns to the host unchanged. Only
one frame may be outstanding on the whole ring, so the host waits for the
response before it sends the next frame. A gap in ``valid`` inside a frame
abandons it.

The response leaves node ``k`` within 30 ring cycles of the frame's last
byte. Reads of an address with no register return zero, and writes to it
have no effect. Writing any value to a counter clears it. Counters are
32 bits and wrap.

Node 0 registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x43504400 (node number in bits 7:0)
   * - 0x04
     - ``CONTROL``
     - RW
     - ``mu`` in bits 2:0, reset value 3. Bits 31:3 are ignored on write
       and read as zero. Values above 4 read as written and act as 4. A
       change takes effect at the next strobe, which acts as a step of 4 or
       more. A write that leaves the effective ``mu`` unchanged is no
       change, and a change written before the first strobe after
       ``rst_n`` counts nothing.
   * - 0x08
     - ``STATUS``
     - RO
     - bit 0: every slice ready; bit 1: air time known
   * - 0x0C
     - ``AIR``
     - RO
     - O-RAN slot count (19:4) and symbol (3:0) of the air
   * - 0x10
     - ``MESSAGES``
     - counter
     - Messages ended without error
   * - 0x14
     - ``SECTIONS``
     - counter
     - Sections admitted
   * - 0x18
     - ``REJ_LATE``
     - counter
     -
   * - 0x1C
     - ``REJ_WINDOW``
     - counter
     -
   * - 0x20
     - ``REJ_WEIGHTS_LATE``
     - counter
     -
   * - 0x24
     - ``REJ_BEAM_RELOADED``
     - counter
     -
   * - 0x28
     - ``REJ_NO_WEIGHTS``
     - counter
     -
   * - 0x2C
     - ``REJ_UNSUPPORTED``
     - counter
     -
   * - 0x30
     - ``REJ_NO_ENTRY``
     - counter
     -
   * - 0x34
     - ``ERR_HEADER``
     - counter
     -
   * - 0x38
     - ``ERR_TRUNCATED``
     - counter
     -
   * - 0x3C
     - ``ERR_MALFORMED``
     - counter
     -
   * - 0x40
     - ``EXT_SKIPPED``
     - counter
     - Extensions skipped by type
   * - 0x44
     - ``TIMING_ERRORS``
     - counter
     - Strobes with a step of 4 or more
   * - 0x48
     - ``WEIGHT_LOADS``
     - counter
     - Beams whose loaded bit was set

Slice registers (nodes 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x43504400 plus the node number
   * - 0x04
     - ``STATUS``
     - RO
     - bit 0: ready (clear after reset done); bits 13:8: entries in use
   * - 0x08
     - ``DESCRIPTORS``
     - counter
     - Descriptors received
   * - 0x0C
     - ``CONFLICTS``
     - counter
     - PRB claims dropped for another beam
   * - 0x10
     - ``WRITES_DROPPED``
     - counter
     - Schedule words not written because their slot froze
   * - 0x14
     - ``WEIGHT_WORDS``
     - counter
     - Weight words written into a table
   * - 0x18
     - ``WEIGHT_DROPS``
     - counter
     - Weight words discarded (aborted, or their table became the air
       table)
   * - 0x1C
     - ``ENTRIES_PEAK``
     - RW
     - bits 5:0: the largest number of entries in use (``STATUS`` bits
       13:8) since the core reset or the last write to this register. A
       write with any data sets it to the number in use. Reset value 0.
       ``rst_n`` clears it, and ``ring_rst_n`` alone leaves it.

Ordering and corner cases
-------------------------

These rules settle what happens where two events meet. Where a rule says
that the order is free, a user must not rely on either outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A strobe and the end of a section reach the ports less than 24
       cycles apart (strobe after) or less than 6 cycles apart (strobe
       before)
     - The order is free. Outside that window the section is judged against
       the air time that the strobe order gives.
   * - A section is judged in the same cycle as a strobe with a step of 1
       to 3
     - The section comes first. In the slice the strobe then acts first, so
       claims on a slot that freezes at that strobe are dropped and counted.
   * - A section would be judged in the same cycle as a jump
     - It is rejected as late.
   * - The first cycles after a jump, the first strobe or a change of
       ``mu``
     - The air time counts as unknown for 3 cycles (``STATUS`` bit 1 low),
       and sections judged then are late.
   * - A strobe with subframe 10 or more, slot ``2^mu`` or more, or symbol
       14 or more
     - Ignored, and ``TIMING_ERRORS`` counts one. A change of ``mu`` also
       counts one.
   * - A section with ``subframeId`` 10 or more or ``slotId`` of ``2^mu`` or
       more
     - Rejected as unsupported (rule 1).
   * - A weight load whose header was forwarded is cut by a slot boundary
     - The section is rejected as "weights late", even if rule 2 or 3
       would now fail.
   * - The message ends after its common header with sections still to
       come; or inside the common header
     - Truncated; a header error.
   * - ``fh_tkeep`` on a beat other than the last
     - Not looked at. A 4-byte word of the last beat counts only if all four
       of its bytes are kept.
   * - Two skipped extensions in one beat; a skipped extension in a
       message that fails later
     - ``EXT_SKIPPED`` counts both. A skipped extension counts at its
       first word, also when the end of the message cuts it short.
   * - A counter is written in the same cycle as one of its events
     - The counter is cleared and then counts the event.
   * - ``ENTRIES_PEAK`` is written in the same cycle as an entry is taken
     - It is set to the number in use before the entry is taken, and the
       entry then counts, so it holds that number plus one from the next
       cycle.
   * - ``ENTRIES_PEAK`` is written in the same cycle as an entry is freed
     - It is set to the number in use before the entry is freed and stays
       there.
   * - ``ENTRIES_PEAK`` is read in the same cycle as the number of entries
       in use changes
     - The read returns the number before the change if that is the
       largest. The change shows from the next cycle, as in a ``STATUS``
       read in the same cycle.
   * - A strobe arrives during the clear after ``rst_n``
     - The clear starts again, and the slice becomes ready later than 137
       cycles after the reset.
   * - A frame for node ``k`` with bit 7 set (a response) reaches node
       ``k``
     - It is re-sent unchanged after its last byte, not one cycle later.
   * - A request reaches a node that is still handling one
     - Dropped without an answer. Bytes to be forwarded while a node sends
       its response are lost. Neither happens with one frame outstanding.
   * - A node answers not ready
     - The data bytes of the request come back unchanged.
   * - ``bf_rsp_*`` while the core is in reset
     - ``bf_rsp_valid`` is low; the entry and weights are cleared.

Slice counters count as follows. ``CONFLICTS`` counts one per PRB claim
that is dropped. ``WRITES_DROPPED`` counts, for a symbol whose slot
freezes, the words of that symbol not yet written (the word in progress
included), also for a section whose slot never opened; a jump counts
nothing. ``WEIGHT_DROPS`` counts a beam ended by an abort, a clear or a new
first beat, a word whose table has become the air table, and a finished
word replaced before it was written. Whether a load cut within the first 16
bytes of its weight field counts one is free. ``DESCRIPTORS`` counts every
descriptor that arrives. RBGs beyond the 28 bits of ``rbgMask`` claim
nothing.

Partition ports (``cpd_slice``)
-------------------------------

Slice ``s`` is ``u_slice_s`` in the top. Its ``bf_*`` ports are the
slice's bits of the top's buses, with one bit of ``bf_req_valid``, 2 of
``bf_req_slot``, 9 of ``bf_req_prb``, 1 of ``bf_rsp_valid``, 32 of
``bf_rsp_entry`` and 256 of ``bf_rsp_weight`` (301 pins, south edge).
``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n`` and ``scan_en`` are the
top's, unsynchronized. ``slice_id[2:0]`` is tied in the top. The ring
ports ``ring_in_*`` (west) and ``ring_out_*`` (east) chain the slices.
``scan_in[3:0]`` and ``scan_out[3:0]`` are the slice's four chains.

The broadcast from the top (north edge) is registered in the slice on
arrival. All ``dist_*`` fields are valid with their own valid bit:

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``dist_sym_valid``
     - 1
     - Strobe
   * - ``dist_sym_clear``
     - 1
     - Step of 4 or more: clear every slot, free every entry, drop the
       beam still arriving
   * - ``dist_sym_retire``
     - 2
     - Slots to retire, 1 to 3, when ``dist_sym_clear`` is low
   * - ``dist_sym_slot``
     - 2
     - New air O-RAN slot count, bits 1:0
   * - ``dist_sym_symbol``
     - 4
     - New air symbol
   * - ``dist_desc_valid``
     - 1
     - Descriptor of an admitted section
   * - ``dist_desc_section``
     - 12
     - ``sectionId``
   * - ``dist_desc_beam``
     - 6
     - Beam
   * - ``dist_desc_slot``
     - 2
     - O-RAN slot count of the section, bits 1:0 (bit 0 is ``copy``)
   * - ``dist_desc_symbol``
     - 4
     - First symbol of the section
   * - ``dist_desc_num_symbol``
     - 4
     - Symbols from the first to the last of the section, both included
   * - ``dist_desc_symbol_mask``
     - 14
     - ``symbolMask`` with extension 6, all ones without it
   * - ``dist_desc_start_prb``
     - 9
     - ``startPrbc``
   * - ``dist_desc_num_prb``
     - 9
     - ``N`` (1 to 273)
   * - ``dist_desc_re_mask``
     - 12
     - ``reMask``
   * - ``dist_desc_rbg_en``
     - 1
     - Extension 6 present
   * - ``dist_desc_rbg_size``
     - 5
     - PRBs per RBG (1, 2, 3, 4, 6, 8 or 16), 0 without extension 6
   * - ``dist_desc_rbg_mask``
     - 28
     - ``rbgMask``, bit ``k`` for group ``floor(startPrbc / rbgSize) + k``
   * - ``dist_wt_valid``
     - 1
     - Weight beat
   * - ``dist_wt_data``
     - 64
     - Eight bytes of the packed ``bfwI``/``bfwQ`` field, the first byte
       of the field in bits 7:0 of the first beat
   * - ``dist_wt_first``
     - 1
     - First beat of a beam; the fields below are valid with it
   * - ``dist_wt_last``
     - 1
     - Last beat of a beam: the word can be written
   * - ``dist_wt_abort``
     - 1
     - Discard the beam in progress (may come without ``dist_wt_valid``)
   * - ``dist_wt_beam``
     - 6
     - Beam
   * - ``dist_wt_table``
     - 1
     - Target table
   * - ``dist_wt_width``
     - 5
     - ``bfwIqWidth``, 1 to 16
   * - ``dist_wt_exponent``
     - 4
     - BFP exponent

Each weight is the sign-extended mantissa shifted left by the exponent and
saturated to the signed 16-bit range. Slice ``s`` takes TRX ``8s`` to
``8s+7``, which start at bit ``16 * W * s`` of the field (bit 0 being the
most significant bit of the first byte).

.. list-table:: Status to the top (north edge)
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``sts_credit``
     - 1
     - One descriptor entry freed (a pulse per entry)
   * - ``sts_ready``
     - 1
     - The clear after reset is done
