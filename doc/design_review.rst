Design review of the C-plane section decoder
============================================

Before design work began, the plan was reviewed by readers who had no part
in it and were given only the requirements and the plan. Each finding
below was shown with a concrete failing case, and the plan was changed as
the fix says. Findings R1 to R11 come from that review. S1 to S5 come from
a second review of the interface, after the plan was fixed, and are
settled in *Interface of the C-plane section decoder*. The last column
names the testbench run (by its plusargs), the model check or the flow
stage that shows the fix holds.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 32 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A message of 30 one-beat sections with ``numSymbol`` 14 fills 24
       descriptor entries by beat 26. Credits stalled the distributor, but
       nothing can stop the MAC, so later beats were lost mid-section and
       the parser lost alignment.
     - High
     - Admission in the window checker, with credits kept in the top. A
       section without a free entry in every slice is rejected as "no
       entry", its payload is discarded, and nothing behind the ingress
       stalls.
     - ``test=entries``: ``DESC_DEPTH`` + 1 sections, then another
       message on the very next beat.
   * - R2
     - With two copies per beam, air symbol ``n`` reads beam 0 of table 0
       in every cycle while beam 5's other copy is busy, so a load of
       beam 5 waits the whole symbol. At one load per 19 cycles the
       two-word buffer overflows and blocks the schedule writer.
     - High
     - The tables swap at each O-RAN slot boundary, and weights are loaded
       only for the next O-RAN slot, into the table that nothing reads. A
       write waits at most four cycles, at a boundary, behind one word of
       buffer.
     - ``test=workload`` (64-beam burst with all read ports reading every
       cycle). Slice cycle model with a read in every cycle.
   * - R3
     - PDSCH on beam 3 with ``reMask`` 0xF3F and CSI-RS on beam 9 with
       0x0C0 share a PRB. The RE masks are disjoint, so nothing was
       flagged, and the entry's one beam field gave wrong weights with no
       count.
     - High
     - A claim on a valid entry with another beam is a conflict whether or
       not the REs overlap. The first claim keeps the PRB, the later one is
       counted in ``CONFLICTS``, and a claim with the same beam ORs its
       mask.
     - ``test=conflict``: the PDSCH and CSI-RS case, and the same beam
       with disjoint and with overlapping masks.
   * - R4
     - A full-band section for symbol ``n + 1`` admitted 100 cycles before
       the strobe needs 274 cycles of read-modify-write, so its slot was
       still being written while the beamformer read it. The slices also
       saw the strobe later than the top.
     - High
     - Slot states (air, frozen guard, two writable), first symbol at least
       air + 3, read priority on every SRAM, the strobe carried in order
       with the descriptors, and a worst case of 8,905 writer cycles per
       symbol. Writes still pending at the freeze are dropped and counted.
     - ``test=slots``: a section admitted in the last cycles before a
       strobe, reads of every slot state, writes dropped at a freeze.
       Both model checks.
   * - R5
     - Gate simulation starts the macros at all ones, so every entry read
       as valid with beam 63 until its slot retired, and the four-state
       simulation showed X on the entries and weights. After ``rst_n``
       alone, old entries pointed at weight words that were loaded again.
     - High
     - After every release of ``rst_n`` each slice clears its four
       schedule macros (137 cycles) and returns no credits until done.
       Reads meanwhile answer zero, weights are read only for valid
       entries, loaded bits are reset, and the SRAM models start unknown.
     - ``test=core_reset``: ``rst_n`` alone in mid-traffic, then
       transfers at the first edges after it ends. All runs in gate
       simulation from all ones. The four-state simulation in Icarus.
   * - R6
     - With a toggle handshake, ``ring_rst_n`` alone returns the ring
       side's request to 0 while the core side still holds 1, so the core
       sees a new request and repeats or invents a write, and the node
       sends a frame nobody asked for. ``rst_n`` alone repeats the last
       access.
     - High
     - A four-phase level handshake whose idle level is the reset state.
       Each reset is synchronized into the other domain, and during its
       own reset each side takes the other's level as already seen.
     - ``test=ring_reset`` and ``test=core_reset``: each reset alone
       after an odd and an even number of accesses and with one
       outstanding, checking that no register changes and no frame
       appears unasked. Sign-off crossing check.
   * - R7
     - ``symbol mod 4`` puts symbol 12 of one O-RAN slot and symbol 0 of
       the next in the same schedule slot. A missing strobe left a slot
       unretired and leaked descriptor entries until the buffer stayed
       full, a repeated strobe retired the live slot, and the time fields
       broke at the frame wrap.
     - High
     - A running symbol count modulo the frame cycle, ``L mod 4`` for the
       slot, the step rule (0 ignored, 1 to 3 retired in order, 4 or more
       or backward clears all and counts), and entries freed by the air
       count.
     - ``test=window``: a dropped strobe, a repeated strobe, a jump of
       5, a backward jump, frame 255 to 0, and both O-RAN slot
       boundaries. Message model with every step.
   * - R8
     - Over the slices the peak power density is well above the die's
       average. A resistive model of the first grid (bumps in a
       checkerboard, 1.6 um M8 and M9 straps) read 5 to 7% from the bumps
       to the slice pins, against a top share of 1.8%.
     - High
     - Each rail gets its own bump array on 50 um (VSS offset by 25 um),
       M8 and M9 straps of about 8 um per rail, M7 pairs of about 2 um on
       9.408 um, the bump pads as the only sources, and the split moved
       to 1.9% top and 0.5% slice.
     - IR drop of the top with bump sources, and of the slice, on the
       routed grid (sign-off). Record of how the grid was sized.
   * - R9
     - Scan adds about 13% of cell area, growth to routing 8 to 24%, and
       hold buffers at 824 SRAM inputs and in scan shift come on top. A
       75 x 223 um slice sized from synthesized cells then reaches 57 to
       62% instead of 54%.
     - Medium
     - The height is sized from the expected routed area and corrected
       after the first synthesis (241.92 um at ``DESC_DEPTH`` 19). Cells are
       compared with the estimate at synthesis and placed instances
       reported separately.
     - First synthesis, then slice floorplan and global placement, with
       utilization held by the floorplan check script.
   * - R10
     - With both macro stacks at the south edge, 301 south pins at two M5
       tracks each need 28.9 um, and only 25 um of edge was free of
       macros.
     - Medium
     - A row strip of about 12 um along the south edge holds the request
       and output registers, the macros sit above it, and the pins spread
       over the whole width on M5.
     - Slice floorplan and placement, held by the floorplan check script
       (pin sides).
   * - R11
     - An 85 um slice pitch is not a multiple of the M3, M5 or M7 pitch or
       of the site width, so six of eight slices had their pins off the
       top's tracks, and no M7 strap pitch met every slice alike.
     - Medium
     - Sizes in multiples of 1.728 um in x and 8.64 um in y, a 76.032 um
       slice on an 84.672 um pitch (8.64 um channels), and M7 pairs on
       9.408 um.
     - Top floorplan, held by the floorplan check script (instance origins
       on the grid).
   * - S1
     - A 148-byte weight load for O-RAN slot ``s + 1`` that starts in the
       last cycles of symbol 13 of slot ``s`` is still arriving when the
       boundary passes, and its last words would be written into the table
       that the beamformer has just started to read.
     - High
     - Extension 1 is rejected as "weights late" once the air is in symbol
       13 of its slot. If a strobe still crosses into the load's slot, the
       load and its section are dropped, and the slice drops a buffered
       word whose table has become the air table.
     - ``test=boundary``: weights with the air in symbol 13, and a strobe
       into the next slot during the payload. Slice cycle model.
   * - S2
     - With every descriptor entry in use, a section with extension 1 was
       rejected as "no entry" together with its weights, so every later
       section on that beam was rejected as "no weights" for the rest of
       the slot.
     - Medium
     - Credits gate only the claims. The section still loads its weights
       and sets the loaded bit, and only its claims are rejected.
     - ``test=entries``: a section with extension 1 that finds the
       descriptor buffer full, then a section without weights on the same
       beam after the credits return.
   * - S3
     - After ``rst_n`` the beamformer reads the air slot in every cycle.
       With read priority on every SRAM the clear of that slot's macro
       never advances, so the slice never becomes ready and nothing is
       admitted.
     - High
     - While a slot is being cleared, requests for it are answered with
       entry and weights zero without accessing the macro, so the clear
       always proceeds.
     - ``test=slots``: every slice reads the clearing slot in every
       cycle. ``test=core_reset``: reads through the clear after reset.
       Slice cycle model with a read in every cycle.
   * - S4
     - A message truncated inside an extension-1 payload. With admission
       at the header the descriptor was already sent and the loaded bit
       set, so entries pointed at a half-written weight word, and a new
       load of the beam was rejected as "beam reloaded".
     - High
     - Admission is judged at the end of the section. The descriptor is
       sent and the loaded bit set only when the whole chain arrived
       without error, and the beam can then be loaded again.
     - ``test=boundary``: a truncated weight message, then a complete
       load of the same beam. ``test=parser``: truncated weights.
   * - S5
     - After a jump of 5 symbols across an O-RAN slot boundary the loaded
       bits of the old slots remained, so a section without weights was
       admitted on a beam whose table held another slot's weights, and
       a weight payload in progress was written after the jump.
     - High
     - A step of 4 or more, or backward, also clears the loaded bits of
       both tables and discards any weight payload in progress.
     - ``test=boundary``: a jump clears the loaded bits of both tables,
       and a jump during a weight payload discards it. Message model with
       every step.
