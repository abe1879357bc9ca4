Protocol model check
====================

The slot protocol and the ping-pong weight tables are the part of the block
where requests meet on one resource: the top admits sections against an air
count that the slices learn later, the schedule writer and the beamformer
share four schedule macros, and weight loads and reads share two tables. We
check this protocol with two Murphi models, run by rumur. The message model
(``model/murphi/cpd_msg.m``) follows sections, weight loads, descriptors and
strobes between the top, one slice and the beamformer. The cycle model
(``model/murphi/cpd_slice_cycle.m``) follows one slice's schedule writer,
weight store, slot clear and read port edge by edge, with a read in every
cycle.

``make model`` runs ``model/murphi/run.sh``, outside CI. The script turns
each model into C with rumur (2 threads), compiles it with
``cc -O2 -mcx16 -pthread`` and runs it for at most five minutes. It then runs
the broken variants below, each of which must stop with its own error. A
time-out, a failed tool, an error in a design run, a cover that is never hit
or a variant that does not fail makes the script fail. Logs, traces and the
generated C are in ``build/murphi/``.

Models
------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time
   * - Message model, weights part
     - 1 beam, 1 descriptor entry, 4 symbols per O-RAN slot, O-RAN slot
       count modulo 4, 4 schedule slots of one PRB
     - 12,172,682 (both parts)
     - 173 s (both parts)
   * - Message model, claims part
     - 2 beams, 2 descriptor entries, otherwise as above
     -
     -
   * - Cycle model
     - 2 beams, 2 descriptor entries, 2 symbols per O-RAN slot, O-RAN slot
       count modulo 4, 4 schedule macros of 2 words, strobe latency 6
     - 1,519,884
     - 143 s

The times are from a run with two threads on a shared machine. Each model
finishes within three of the five minutes allowed.

Message model
~~~~~~~~~~~~~

The top takes the air count from the beamformer's strobe at once, applies the
step rule and admits each section at its end by rules 2 to 7 of the
interface (*Interface of the C-plane section decoder*, "Admission"). A
section claims one symbol of the next or the current O-RAN slot, with or
without extension 1. Its weights go to the table of its O-RAN slot while it
arrives, and a message can be truncated while the weights are in flight or
after their last beat. The slice keeps its own air count, frees descriptor
entries at the strobe that freezes their symbol, writes claims into its two
writable slots in admission order, clears a retired slot, drops a weight word
whose table has become the air table and clears all four slots after a
restart or a core reset. A retired slot is cleared at once, since the cycle
model follows the clear word by word. The beamformer reads its air slot at
any time. A
core reset can come in any state. At power-up the macros hold valid entries
of another symbol and the tables hold unknown words.

All messages reach the slice at once except the strobe, which waits in the
distributor until the slice takes it. The beamformer and the top can thus be
one strobe ahead of the slice, which is the case the frozen slot guards
against. A descriptor or weight beat sent in that time only touches writable
slots and the load table, which the beamformer does not read, so holding it
back until the strobe arrives changes nothing that can be seen.

We use four symbols per O-RAN slot, not two as the specification states
(*Specification of the C-plane section decoder*, "Protocol model check"). With
two, the margin of air + 3 and the window leave one admissible symbol, no
section can be admitted for the air slot, the last-symbol rule for weights
follows from the window, and a step of 3 can cross two slot boundaries, which
cannot happen with 14 symbols. The O-RAN slot count runs modulo 4, as in
``dist_desc_slot``, so that a 16-symbol frame holds the whole window.

The full model with two beams and two entries did not finish within five
minutes (more than 50 million states), so it runs as two parts with separate
start states. The weights part has one beam, whose words carry one of two
data values, and one descriptor entry. The claims part has two beams and two
entries for conflicts and ordering, sends no extension 1 and counts every
beam as loaded. Loads and conflicts therefore never meet in one state. We
accept that, because a conflict only compares beams in the schedule and
never touches a table.

The symbol is long compared with every internal delay, and the model states
that as conditions on the beamformer's strobe:

.. list-table::
   :header-rows: 1

   * - Condition on a strobe
     - Reason
   * - No other strobe is still in the distributor
     - Strobes are a symbol apart, and the distributor takes at most 6
       cycles.
   * - No slot is still being cleared after a restart (during the clear
       after a core reset a strobe may come)
     - A clear takes 137 cycles.
   * - The weight buffer holds no word that arrived before the previous
       strobe
     - The cycle model shows a wait of at most 4 cycles.
   * - No section in progress has already seen a strobe
     - A section arrives within a symbol.

The model also lets the top finish a weight word only when the buffer is
empty. The cycle model checks the buffer in its place.

Left out: PRBs beyond one per slot and RE masks (so the OR of a second claim
with the same beam), sections over several symbols, extension 6, parser
errors other than truncation, counters, the ring, changes of ``mu``, the
pacing of credits and more than one slice (every slice gets the same
broadcast).

Cycle model
~~~~~~~~~~~

One rule is one clock edge. In every cycle the beamformer requests word 0 of
its air slot, and its strobe reaches the slice input register 6 cycles later,
the longest latency that the contract allows. The read port follows the
specification: request register, schedule access (answered zero without an
access while the slot is being cleared), weight access only for a valid entry,
and output register, 4 cycles in all. It has priority on every macro. The
writer reads a word, then writes the merged entry (two cycles a word), waits
while the read port uses its macro, and checks again before the write that the
slot is still writable. Its queue holds two claims in admission order, and an
input stands for its other work in the symbol, so that claims can still be
pending when their slot freezes. A retired slot is cleared one word per cycle.
The weight store has an unpacker and a one-word buffer, whose write waits
while the read port uses its table. The word is dropped when its table becomes
the air table and at a restart.

The top is modelled at the slice input, where it sees the slice's air count:
descriptors for symbol air + 3 in the window, weight loads for the next slot's
table while the air is not in the last symbol, admission at the last weight
beat, truncation, and a core reset in any cycle. The beamformer's strobes come
at least 2 cycles after the slice took the previous one, with steps of 1, 2
and 3 (3 only from the first symbol, to cross one boundary) and jumps.

This model keeps the specification's two symbols per O-RAN slot, so
descriptors only arrive in the first symbol of a slot, for the second symbol
of the next one. We also ran it by hand with a strobe latency of 1 and 3
cycles. Every check held, but at 1 cycle the weight write never waits and no
stale entry is seen, so those covers are not hit and the script runs the
latency of 6 only.

Left out: descriptors for symbols beyond air + 3 (they behave the same once
writable), claims on more than one word, conflict counting, requests for slots
other than the beamformer's air slot, the ring, and more than two beams. With
two beams no second weight word can finish while one waits.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Message model
     - Cycle model
   * - Ownership
     - The writer, which takes only writable slots, never writes the
       beamformer's air slot (except after a step of 2 or 3, below), and
       never finds a valid entry of another symbol. A weight write never goes
       to the slice's air table, and never changes a loaded word of the table
       that the beamformer reads. A weight load never starts for the air
       table.
     - The same for every schedule and weight write, at the cycle of the
       write. A clear proceeds in every cycle. A weight write waits at most
       4 cycles.
   * - Data
     - A valid entry read on air is of that symbol and its copy bit is that of
       the O-RAN slot. In the weights part its beam was loaded for that slot
       and the table holds that load's word.
     - The same for every response, against the loads of the O-RAN slot on
       air when the request was made. Invalid entries come with zero
       weights. The watched beam's word is never unknown once its slot is on
       air.
   * - Order
     - A conflict keeps the claim of the section admitted first. The slice's
       air count equals the top's whenever no strobe is in flight, and the
       step it applies equals the top's.
     - Claims are written in queue order, and each response follows its
       request through the fixed pipeline.
   * - Deadlock
     - Descriptor credits are conserved, every entry in use is for a symbol
       that a later strobe freezes, and a strobe can only wait for work that
       is always enabled. Rumur's own check finds no state without a way
       forward.
     - Credits are conserved, and from every state the slice can reach a
       state with no clear, no buffered word and no claim pending (a
       liveness property).
   * - Unexpected messages
     - A retire before the air time is known, a descriptor without a free
       entry or for a slot that is not writable, a weight load over another,
       a last beat without a load, a word for a full buffer.
     - A descriptor without a free entry, a weight load over another, a last
       beat without a load, a word for a full buffer, a claim for a slot
       that is not writable.

Each model also has cover statements, and a cover that is never hit fails
the run. They show that the runs reach, among others, conflicts, claims
dropped at the freeze and between read and write, words dropped at a
boundary, reads of a slot being cleared, writer and weight waits for reads,
truncated loads and loads admitted without an entry.

Second-review cases
-------------------

The five cases settled after the second review of the interface carry their
numbers from *Design review of the C-plane section decoder*.

.. list-table::
   :header-rows: 1

   * - Case
     - How the models check it
   * - A weight load across a slot boundary (S1)
     - Both models cover a load that is late in the last symbol and a word
       dropped when its table becomes the air table. Without the last-symbol
       rule the message model reads wrong weights (variant 3).
   * - No entry for a section with extension 1 (S2)
     - The loaded bit is set, later sections use the weights and the data
       check holds. Both models cover a load admitted without an entry.
   * - Reads must not block the clear (S3)
     - In the cycle model a clear proceeds in every cycle, also while the
       beamformer reads that slot in every cycle after a restart or a core
       reset. A read that accesses a slot being cleared stops the clear
       (variant 1). In the message model, reads of a slot being cleared
       answer zero, otherwise they see the old contents (variant 2).
   * - A truncated weight message (S4)
     - A truncated load sets nothing, a reload of the beam passes rule 5, and
       reads check its word. A loaded bit set at the extension header admits
       a later section with no weights (variant 4).
   * - Loaded bits across a jump (S5)
     - A jump clears both tables' loaded bits. If it keeps them, a section
       names a beam not loaded for its slot (variant 1).

Findings and decisions
----------------------

The first four points need a rule in the interface, and the first one also
changes the window checker. The models already follow them.

**A skipped symbol at a slot boundary can strand an admitted weight word.** A
load admitted in the last cycles of symbol 12 is still in the distributor or
in the buffer when a strobe with a step of 2 or 3 enters its O-RAN slot. The
slice drops the word because its table has become the air table, but the
loaded bit stays set, and the section's own entry and later sections read the
old word. The last-symbol rule does not help, because the strobe to symbol 13
was skipped. We decided that such a strobe, when a weight load was admitted
since the previous strobe, is handled as a step of 4 or more (all slots
cleared, loaded bits cleared, ``TIMING_ERRORS`` counts one). Without the rule
the message model reads wrong weights (variant 5) and the cycle model finds
the watched word unknown on air (variant 4).

**Reads just after a jump can show the old schedule.** The beamformer reads
its new air slot at once, but the slice clears only when the strobe arrives,
up to 6 cycles later. Responses to requests made in that time can carry
entries and weights from before the jump. We allow that, since the jump is a
timing error, and the same holds after a strobe that is handled as a jump.

**After a step of 2 or 3 the new air slot can still be written.** For up to 6
cycles the slice still counts that slot as writable, so a read can miss a
claim that is written just after it, and that claim is not counted in
``WRITES_DROPPED``. Entries that are read are always of the right symbol, with
the right weights. We allow this, because such a step means missed strobes.

**The slice drops a weight load in progress itself** when its table becomes
the air table. At the boundary the top stops sending the load's beats and
sends no abort for it.

**Writes wait for reads only after a step other than 1.** At a step of 1 a
load for the table that the air has just left reaches the slice after the
strobe, which trails the last read of that table by the distributor latency. A
run of the cycle model by hand, with steps of 1 only, confirms that neither a
weight write nor the schedule writer ever waits, so the wait at a boundary for
the four reads still in the pipeline, which the specification and the
interface allow for, does not arise. After a step of 2 or 3, or a jump, the
beamformer reads the new air slot for up to 6 cycles before the slice knows of
it, and a weight word for that table waits at most 4 cycles before it is
written or dropped at the strobe. A second word that finishes in that time
replaces the first (``WEIGHT_DROPS``), which is harmless because a word
admitted there is always followed by a restart. The strobe latency needs no
lower bound: the checks hold at 1, 3 and 6 cycles.

**A reload after a truncated load.** When a message is truncated after its
last weight beat, that word may still be in the buffer when a reload of the
same beam is admitted. Words are written in order, so the reload's word is
the one left in the table. No change is needed.

**Entries are freed at the strobe, not by the writer.** In a first version of
the cycle model the writer freed an entry only when it reached it. A writer
busy with other work let the air go round the frame, and the claim was then
written into a slot holding a later symbol. The interface already frees the
entry at the strobe that freezes its symbol, and the model now does the same.

Counterexamples as directed tests
---------------------------------

Each counterexample that we met becomes a directed test of the testbench:

- Message model, stranded weight word -> a weight load for slot ``s + 1``
  that ends in symbol 12 of slot ``s``, followed within 10 cycles by a strobe
  to symbol 0 of ``s + 1`` (step 2). Expect ``TIMING_ERRORS`` plus one, every
  slot cleared and no response with the load's beam, and a later section
  without extension 1 for that beam rejected as "no weights".
- Message model, weight word dropped at the boundary -> a load for slot
  ``s + 1`` that starts in symbol 12 of slot ``s``, followed by an extension 6,
  and a strobe with a step of 2 into slot ``s + 1`` between the last weight
  beat and the end of the section. Expect "weights late", ``WEIGHT_DROPS``
  plus one, no restart, and a later section without extension 1 for that beam
  rejected as "no weights".
- Message model, word finished while the buffer is full -> two sections with
  1-bit weights back to back, at a step of 1. Expect both words written
  (``WEIGHT_WORDS`` plus two, ``WEIGHT_DROPS`` unchanged).
- Message model, reload after truncation -> a message cut after the last beat
  of its extension 1 (a second extension is missing), then a reload of the
  same beam in the next message and a section that uses it. Expect the
  reload's weights.
- Message model, stale schedule after a jump -> a jump of 5 with reads of the
  new air slot in every cycle. Expect old entries only in responses to
  requests made within the strobe latency (at most 6 cycles), and zero
  entries after them until new claims are written.
- Message model, writes to the new air slot after a step of 3 -> in the middle
  of a slot, a section without extension 1 for symbol ``L + 3``, then a strobe
  with a step of 3 right after it, with reads of that slot in every cycle.
  Expect every valid response to carry the section's beam and weights, and
  zero entries before the claim is written.
- Cycle model, weight write starved after a step of 3 -> a step-3 strobe into
  the next O-RAN slot while a load for that slot's table finishes, with the
  beamformer reading a valid entry of the new air slot in every cycle. Expect
  the write to wait no more than 4 cycles and the word to be dropped at the
  strobe, which restarts the slots if the load was admitted.
- Cycle model, claim dropped between read and write -> a claim for symbol
  ``L + 3`` whose read-modify-write has started when a strobe with a step of 3
  makes it the beamformer's air slot, read in every cycle. Expect the entry
  either written before the slice takes the strobe, or never written and
  counted in ``WRITES_DROPPED``.
- Cycle model, entry freed at the strobe -> descriptors that the writer cannot
  reach before their slot freezes. Expect their credits back at that strobe
  and ``WRITES_DROPPED`` counting their words.

Broken variants
---------------

Each model has a ``FAULT`` constant. The script sets it to each value below in
a copy under ``build/murphi/`` and expects the run to stop with the error
named. Every variant stops within 10 seconds. The number of states before the
error differs from run to run, because two threads search at once.

.. list-table::
   :header-rows: 1

   * - Model
     - ``FAULT``
     - Broken
     - Error
   * - Message
     - 1
     - A jump keeps the loaded bits
     - entry names a beam not loaded for its O-RAN slot
   * - Message
     - 2
     - Reads of a slot being cleared come from the macro
     - entry of another symbol
   * - Message
     - 3
     - No last-symbol rule for weights
     - wrong weights
   * - Message
     - 4
     - Loaded bit set at the extension header
     - load admitted whose weights did not reach the slices
   * - Message
     - 5
     - A step of 2 or 3 after a load retires normally
     - wrong weights
   * - Message
     - 6
     - The writer ignores admission order
     - later section took the PRB
   * - Cycle
     - 1
     - Reads of a slot being cleared access the macro
     - clear waits for a read
   * - Cycle
     - 2
     - No check of the slot between read and write
     - write to a slot that is not writable
   * - Cycle
     - 3
     - The buffered word is kept when its table becomes the air table
     - weight write starved by reads
   * - Cycle
     - 4
     - A step of 2 or 3 after a load retires normally
     - weights of the watched beam are known once loaded

What was not checked
--------------------

The models check the protocol, not the RTL, and no RTL was compared with
them. The message model holds loads and conflicts in separate parts, and the
cycle model has two beams, so a second weight word finishing while one waits
is argued above but not checked. Liveness (from every state a drained state
can be reached) is checked in the cycle model only, because rumur's proof of
it did not finish within five minutes on the message model. The message model
checks deadlock with the invariants and rumur's own check instead. Liveness
in rumur means that a drained state can be reached, not that it must be, so
starvation is only caught where a model states a bound: a clear moves every
cycle and a weight word waits at most 4 cycles.
