"""Transaction-level model of cpd_top, driven by events stamped in port cycles.

The model knows only what the interface document states. Where the
document leaves a latency open (parser depth, strobe path, credit return,
writer speed), the model takes a window of possible cycles and either
shows that the outcome is the same over the whole window or raises
AmbiguousCase, so that no test depends on a latency the design may choose.
Counters are ranges (lo, hi) for the same reason.
"""

import copy
import heapq
from dataclasses import dataclass, field
from typing import Dict, List, Optional

from .bfp import slice_word
from .parser import parse_message

PRBS = 273
BEAMS = 64
SLICES = 8

# Port-cycle windows for latencies that the interface leaves open
GUARD_AFTER = 24          # a section event is seen up to this much later than a strobe at the same port cycle
GUARD_BEFORE = 6          # a strobe this many cycles ahead of a section event is surely seen first
STROBE_TO_SLICE = 6       # stated bound
CLEAR_CYCLES = 137
CREDIT_LATEST = 40        # strobe to a returned credit, plus one cycle per entry
READY_LATEST = 80         # end of the reset clear to the first admission
WRITE_LATENCY = 24        # admission to the first schedule write
WRITE_SECTION = 12        # per section and symbol
WRITE_COST = 3            # cycles per schedule word, 1.5 times the planned two
WORD_LATEST = 24          # end of a weight payload at the port to its word in the slice
READ_TO_TABLE = 2         # a request at the port to its weight-table access
NEVER = 1 << 60

TOP_COUNTERS = {
    0x10: "MESSAGES", 0x14: "SECTIONS", 0x18: "REJ_LATE", 0x1C: "REJ_WINDOW",
    0x20: "REJ_WEIGHTS_LATE", 0x24: "REJ_BEAM_RELOADED", 0x28: "REJ_NO_WEIGHTS",
    0x2C: "REJ_UNSUPPORTED", 0x30: "REJ_NO_ENTRY", 0x34: "ERR_HEADER",
    0x38: "ERR_TRUNCATED", 0x3C: "ERR_MALFORMED", 0x40: "EXT_SKIPPED",
    0x44: "TIMING_ERRORS", 0x48: "WEIGHT_LOADS"}
SLICE_COUNTERS = {
    0x08: "DESCRIPTORS", 0x0C: "CONFLICTS", 0x10: "WRITES_DROPPED",
    0x14: "WEIGHT_WORDS", 0x18: "WEIGHT_DROPS"}
COUNTER_ADDRESS = {name: address for address, name in TOP_COUNTERS.items()}
SLICE_ADDRESS = {name: address for address, name in SLICE_COUNTERS.items()}
ENTRIES_PEAK = 0x1C
REGISTER_ID = 0x43504400
CONTROL_RESET = 3

CAUSE_COUNTER = {
    "unsupported": "REJ_UNSUPPORTED", "late": "REJ_LATE", "window": "REJ_WINDOW",
    "weights_late": "REJ_WEIGHTS_LATE", "beam_reloaded": "REJ_BEAM_RELOADED",
    "no_weights": "REJ_NO_WEIGHTS", "no_entry": "REJ_NO_ENTRY"}


class AmbiguousCase(Exception):
    """The outcome depends on a latency that the interface leaves open."""


@dataclass
class Range:
    lo: int = 0
    hi: int = 0

    def add(self, lo, hi=None):
        self.lo += lo
        self.hi += lo if hi is None else hi


@dataclass
class Claim:
    section_id: int
    beam: int
    copy: int
    re_mask: int
    prbs: List[int]
    admitted: int


@dataclass
class SymbolWork:
    claims: List[Claim] = field(default_factory=list)
    earliest_open: Optional[int] = None   # first cycle its slot can be open for it
    status: Optional[str] = None          # complete, partial, unknown, none, once frozen
    image: Dict[int, int] = field(default_factory=dict)


@dataclass
class SectionState:
    fields: object
    message: object
    cycle_start: int
    cycle_end: int
    cycle_header: Optional[int]
    cycle_payload_end: Optional[int]
    slot: int = 0
    first: int = 0
    last: int = 0
    forwarded: bool = False
    header_air_slot: int = -1
    header_ext6: Optional[bool] = False   # extension 6 read before the weight header; None if either
    cycle_first_word: Optional[int] = None    # beat that completes the first 8 bytes of the weights
    dropped: Optional[str] = None
    outcome: Optional[str] = None


def section_symbols(fields, start_symbol, ext6=True):
    """Symbols of the slot that a section applies to; ext6 False judges it as if it had no extension 6."""
    if fields.ext6 is not None and ext6:
        return [symbol for symbol in range(14) if (fields.ext6["symbol_mask"] >> symbol) & 1]
    return list(range(start_symbol, start_symbol + max(fields.num_symbol, 1)))


def entry_word(copy_bit, beam, section_id, re_mask):
    return (1 << 31) | (copy_bit << 30) | (beam << 24) | (section_id << 12) | re_mask


def words_of(prbs):
    return len({prb // 2 for prb in prbs})


def disjoint_words(claims):
    """No schedule word is claimed twice, so a word count does not depend on the unit."""
    seen = set()
    for claim in claims:
        words = {prb // 2 for prb in claim.prbs}
        if words & seen:
            return False
        seen |= words
    return True


def strobe_fields_ok(time, mu):
    return ((time >> 10) & 0xF) < 10 and ((time >> 4) & 0x3F) < (1 << mu) and (time & 0xF) < 14


class CpdModel:
    def __init__(self, desc_depth):
        self.desc_depth = desc_depth
        self.weights = {}                  # (table, beam) -> 8 slice words
        self.events = []
        self.serial = 0
        self.now = 0
        self.log = []
        self._core_state(0)

    def _core_state(self, release_cycle):
        self.control = CONTROL_RESET
        self.control_options = None
        self.control_written = False
        self.mu = 3
        self.mu_next = 3
        self.air_known = False
        self.air = 0
        self.loaded = [[False] * BEAMS, [False] * BEAMS]
        self.load_since_strobe = False     # a weight load judged since the last accepted strobe
        self.stranded_jump = False
        self.in_flight = []                # last symbol of each admitted section
        self.credit_returns = []           # (earliest, latest) per freed entry
        self.peaks = {node: Range() for node in range(1, SLICES + 1)}
        self.admissions = []               # (cycle, ENTRIES_PEAK of every node before it)
        self.frees = []                    # (cycle, entries freed by that strobe)
        ready = release_cycle + 2 + CLEAR_CYCLES
        self.ready_window = (ready, ready + READY_LATEST)
        self.counters = {name: Range() for name in TOP_COUNTERS.values()}
        self.slice_counters = {node: {name: Range() for name in SLICE_COUNTERS.values()}
                               for node in range(1, SLICES + 1)}
        self.symbols = {}                  # running symbol count -> SymbolWork
        self.clears = [(release_cycle + 2, 4 * CLEAR_CYCLES, [])]
        self.strobes = []                  # (cycle, model before the strobe)
        self.decided = []                  # (cycle, kind, section, outcome of rules 1 to 4)
        self.open_sections = []
        self.table_reads = []              # (table, first, end) cycles at the table with a read every cycle
        self.waiting = {}                  # table -> (beam, slice words, end of its reads)

    # ------------------------------------------------------------------
    # time arithmetic
    @property
    def frame_cycle(self):
        return 35840 << self.mu

    @property
    def slot_cycle(self):
        return self.frame_cycle // 14

    def air_slot_count(self):
        return self.air // 14

    def air_symbol(self):
        return self.air % 14

    def ahead(self, target, base):
        cycle = self.frame_cycle
        return (target - base + cycle // 2) % cycle - cycle // 2

    def running_count(self, time, mu=None):
        mu = self.mu if mu is None else mu
        frame = (time >> 14) & 0xFF
        subframe = (time >> 10) & 0xF
        slot = (time >> 4) & 0x3F
        symbol = time & 0xF
        count = ((frame * 10 + subframe) << mu) + slot
        return (count * 14 + symbol) % (35840 << mu)

    # ------------------------------------------------------------------
    # event queue
    def _push(self, cycle, kind, payload):
        self.serial += 1
        self.events.append((cycle, self.serial, kind, payload))

    def add_strobe(self, cycle, time):
        self._push(cycle, "strobe", time)

    def add_message(self, cycle, data):
        """Queue one message whose first beat is at the port in this cycle."""
        parsed = parse_message(data)
        beat = lambda offset: cycle + offset // 8
        end_cycle = beat(len(data) - 1)
        sections = []
        for section in parsed.sections:
            header = beat(section.ext1["header"]) if section.ext1 else None
            payload_end = beat(section.ext1["end"]) if section.ext1 else None
            state = SectionState(section, parsed, beat(section.start),
                                 beat(section.end) if section.complete else end_cycle,
                                 header, payload_end)
            if section.ext1:
                state.cycle_first_word = beat(section.ext1["header"] + 8)
            if section.ext1 and section.ext6:
                if section.ext6["start"] > section.ext1["header"]:
                    state.header_ext6 = False
                elif beat(section.ext6["end"]) < header:
                    state.header_ext6 = True
                else:
                    state.header_ext6 = None
            sections.append(state)
            self._push(state.cycle_start, "section_start", state)
            # A message that ends in the beat of the weight header forwards nothing.
            if section.ext1 and (parsed.error is None or beat(parsed.error_offset) > header):
                self._push(header, "ext1_header", state)
            if section.complete:
                self._push(state.cycle_end, "section_end", state)
        self._push(end_cycle, "message_end", (parsed, sections))
        return parsed

    def core_reset(self, assert_cycle, release_cycle):
        """rst_n low from assert_cycle, high again from release_cycle."""
        self.run_until(assert_cycle - 1)
        self.events = []
        self._core_state(release_cycle)
        self.now = release_cycle

    def run_until(self, cycle):
        self.events.sort(key=lambda event: (event[0], event[1]))
        while self.events and self.events[0][0] <= cycle:
            event_cycle, _, kind, payload = self.events.pop(0)
            self.now = event_cycle
            getattr(self, "_on_" + kind)(event_cycle, payload)
        self.now = max(self.now, cycle)

    def _snapshot(self):
        """Copy of the state that a strobe changes; weights and the event queue are shared."""
        state = copy.copy(self)
        state.events = []
        state.strobes = []
        state.decided = []
        state.log = []
        state.loaded = [list(table) for table in self.loaded]
        state.in_flight = list(self.in_flight)
        state.credit_returns = list(self.credit_returns)
        state.peaks = {node: copy.copy(value) for node, value in self.peaks.items()}
        state.admissions = list(self.admissions)
        state.frees = list(self.frees)
        state.counters = {name: copy.copy(value) for name, value in self.counters.items()}
        state.slice_counters = {node: {name: copy.copy(value) for name, value in counters.items()}
                                for node, counters in self.slice_counters.items()}
        state.symbols = {symbol: copy.copy(work) for symbol, work in self.symbols.items()}
        state.clears = list(self.clears)
        state.open_sections = [copy.copy(section) for section in self.open_sections]
        state.table_reads = list(self.table_reads)
        state.waiting = dict(self.waiting)
        return state

    # ------------------------------------------------------------------
    # strobe
    def _on_strobe(self, cycle, time):
        self.strobes = [item for item in self.strobes if item[0] > cycle - 2 * GUARD_AFTER]
        self.decided = [item for item in self.decided if item[0] > cycle - GUARD_AFTER]
        before = self._snapshot()
        self._apply_strobe(cycle, time)
        self.strobes.append((cycle, before))
        jumped = self.air_known and (not before.air_known or before.mu != self.mu or self.stranded_jump
                                     or (self.air - before.air) % self.frame_cycle >= 4)
        for decided_cycle, kind, state, outcome in self.decided:
            if kind == "end" and jumped:
                raise AmbiguousCase("jump at cycle %d just after a section end" % cycle)
            if self._rules(state, with_entry=False, header=(kind == "header"), upto=4) != outcome:
                raise AmbiguousCase("strobe at cycle %d just after a section %s decided at %d"
                                    % (cycle, kind, decided_cycle))

    def _apply_strobe(self, cycle, time):
        self.stranded_jump = False
        if self.control_options:
            raise AmbiguousCase("strobe while the value of CONTROL is uncertain")
        if not strobe_fields_ok(time, self.mu_next):
            self.counters["TIMING_ERRORS"].add(1)
            return
        if not self.air_known:
            self.mu = self.mu_next
            self.control_written = False
            self.load_since_strobe = False
            self._jump(cycle, self.running_count(time), count=False)
            return
        if self.mu_next != self.mu:
            self.mu = self.mu_next
            self.control_written = False
            self.load_since_strobe = False
            self._jump(cycle, self.running_count(time), count=True)
            return
        new = self.running_count(time)
        step = (new - self.air) % self.frame_cycle
        if self.control_written:
            self.control_written = False
            if step < 4:
                raise AmbiguousCase("strobe after a CONTROL write that kept mu is not a jump")
        if step == 0:
            return
        stranded = self.load_since_strobe
        self.load_since_strobe = False
        if step >= 4:
            self._jump(cycle, new, count=True)
            return
        # A load judged since the last strobe may not have reached its table yet: a step of 2 or 3 into the
        # next O-RAN slot acts as a jump (interface, strobe steps).
        if step >= 2 and stranded and new // 14 != self.air // 14:
            self.stranded_jump = True
            self._jump(cycle, new, count=True)
            return
        old_slot = self.air_slot_count()
        old_air = self.air
        self.air = new
        opened = []
        for index in range(step):
            reopened = (old_air + index + 4) % self.frame_cycle
            work = self.symbols.setdefault(reopened, SymbolWork())
            work.earliest_open = cycle + 2 + CLEAR_CYCLES
            opened.append(reopened)
        self.clears.append((cycle + STROBE_TO_SLICE, step * CLEAR_CYCLES, opened))
        for offset in (0, 1):
            self._freeze((new + offset) % self.frame_cycle, cycle)
        if self.air_slot_count() != old_slot:
            slot = self.air_slot_count()
            self.loaded[(slot + 1) % 2] = [False] * BEAMS
            if slot % 2 in self.waiting:
                self._table_busy(slot % 2, cycle + 1, cycle + STROBE_TO_SLICE, "boundary")
                del self.waiting[slot % 2]
                self._slice_add("WEIGHT_DROPS", 1)
            for state in self.open_sections:
                if state.forwarded and state.slot == slot and not state.dropped:
                    self._guard(state.cycle_payload_end, cycle, "boundary near the end of a weight payload")
                    self._guard(state.cycle_header, cycle, "boundary near a weight header")
                    if state.cycle_payload_end > cycle:
                        state.dropped = "weights_late"
                        state.forwarded = False
                        self._slice_add("WEIGHT_DROPS", 1)
        self._free(cycle, lambda last: self.ahead(last, self.air + 1) <= 0)

    def _jump(self, cycle, new, count):
        if self.waiting:
            raise AmbiguousCase("jump with a weight word waiting behind reads")
        self.air_known = True
        self.air = new
        if count is True:
            self.counters["TIMING_ERRORS"].add(1)
        elif count is None:
            self.counters["TIMING_ERRORS"].add(0, 1)
        self.loaded = [[False] * BEAMS, [False] * BEAMS]
        for work in self.symbols.values():
            if work.status is None and work.claims:
                self._slice_add("CONFLICTS", 0, self._apply(work.claims)[1])
        self.symbols = {}
        for offset in (0, 1):
            self.symbols[(new + offset) % self.frame_cycle] = SymbolWork(status="complete")
        opened = []
        for offset in (2, 3):
            symbol = (new + offset) % self.frame_cycle
            self.symbols[symbol] = SymbolWork(earliest_open=cycle + 2 + CLEAR_CYCLES)
            opened.append(symbol)
        self.clears.append((cycle + STROBE_TO_SLICE, 4 * CLEAR_CYCLES, opened))
        for state in self.open_sections:
            if not state.dropped:
                self._guard(state.cycle_start, cycle, "jump near a section start")
                self._guard(state.cycle_end, cycle, "jump near a section end")
                state.dropped = "late"
                if state.forwarded:
                    self._guard(state.cycle_payload_end, cycle, "jump near the end of a weight payload")
                    if state.cycle_payload_end > cycle:
                        self._slice_add("WEIGHT_DROPS", 0, 1)
                    else:
                        self._slice_add("WEIGHT_WORDS", 0, 1)
                state.forwarded = False
        self._free(cycle, lambda last: True)

    def _free(self, cycle, rule):
        keep = []
        freed = 0
        for last in self.in_flight:
            if rule(last):
                self.credit_returns.append((cycle + 1, cycle + CREDIT_LATEST + freed))
                freed += 1
            else:
                keep.append(last)
        self.in_flight = keep
        if freed:
            self._peak_fall(cycle, freed)

    def _guard(self, event_cycle, strobe_cycle, what):
        if event_cycle is not None and strobe_cycle - GUARD_AFTER < event_cycle < strobe_cycle + GUARD_BEFORE:
            raise AmbiguousCase("%s (cycle %d, strobe at %d)" % (what, event_cycle, strobe_cycle))

    # ------------------------------------------------------------------
    # schedule writer
    def _apply(self, claims):
        image = {}
        conflicts = 0
        for claim in claims:
            for prb in claim.prbs:
                old = image.get(prb)
                if old is None:
                    image[prb] = entry_word(claim.copy, claim.beam, claim.section_id, claim.re_mask)
                elif (old >> 24) & 0x3F == claim.beam:
                    image[prb] = old | claim.re_mask
                else:
                    conflicts += 1
        return image, conflicts

    def _writer_finish(self, symbol, cycle):
        """Latest cycle the writer can finish a symbol, as one server in arrival order."""
        queue = []
        serial = 0
        for available, cost, opened in self.clears:
            serial += 1
            heapq.heappush(queue, (available, 0, serial, cost, tuple(opened)))
        for other, work in self.symbols.items():
            for claim in work.claims:
                serial += 1
                cost = WRITE_SECTION + WRITE_COST * words_of(claim.prbs)
                heapq.heappush(queue, (claim.admitted + WRITE_LATENCY, 1, serial, cost, other))
        time = 0
        open_at = {}
        waiting = {}
        finish = 0
        while queue:
            available, kind, serial, cost, item = heapq.heappop(queue)
            if kind == 0:
                time = max(time, available) + cost
                for opened in item:
                    open_at[opened] = time
                    for job in waiting.pop(opened, []):
                        heapq.heappush(queue, (time, 1) + job)
                continue
            if item not in open_at:
                waiting.setdefault(item, []).append((serial, cost, item))
                continue
            start = max(time, available)
            if item == symbol and start >= cycle:
                return NEVER
            time = start + cost
            if item == symbol:
                finish = time
        if symbol in waiting:
            return NEVER
        return finish

    def _freeze(self, symbol, cycle):
        work = self.symbols.setdefault(symbol, SymbolWork())
        if work.status is not None:
            return
        image, conflicts = self._apply(work.claims)
        words = sum(words_of(claim.prbs) for claim in work.claims)
        if not work.claims:
            work.status = "complete"
            return
        if work.earliest_open is None or cycle <= work.earliest_open:
            work.status = "none"
            exact = disjoint_words(work.claims)
            self._slice_add("WRITES_DROPPED", words if exact else 0, words)
            return
        work.image = image
        if self._writer_finish(symbol, cycle) <= cycle:
            work.status = "complete"
            self._slice_add("CONFLICTS", conflicts)
        else:
            work.status = "partial" if len(work.claims) == 1 else "unknown"
            self._slice_add("CONFLICTS", 0, conflicts)
            self._slice_add("WRITES_DROPPED", 0, words)

    def symbol_image(self, symbol):
        """Status and image of a symbol once its slot is frozen or air."""
        work = self.symbols.get(symbol % self.frame_cycle)
        if work is None:
            return "complete", {}
        if work.status is None:
            raise AmbiguousCase("symbol %d looked at before it froze" % symbol)
        return work.status, dict(work.image)

    def pending_image(self, symbol):
        """Image of a writable symbol, if every claim is surely written by now."""
        work = self.symbols.get(symbol % self.frame_cycle)
        if work is None or not work.claims:
            return "complete", {}
        if self._writer_finish(symbol, self.now) <= self.now:
            return "complete", self._apply(work.claims)[0]
        return "unknown", {}

    # ------------------------------------------------------------------
    # sections
    def _on_section_start(self, cycle, state):
        self.open_sections.append(state)
        message = state.message
        count = ((message.frame * 10 + message.subframe) << self.mu) + message.slot
        state.slot = count % self.slot_cycle
        symbols = section_symbols(state.fields, message.start_symbol) or [message.start_symbol]
        state.first = (state.slot * 14 + symbols[0]) % self.frame_cycle
        state.last = (state.slot * 14 + symbols[-1]) % self.frame_cycle

    def _unsupported(self, state, ext6=True, header=False):
        fields = state.fields
        count = fields.num_prb if fields.num_prb else 273 - fields.start_prb
        start_symbol = state.message.start_symbol
        message = state.message
        if message.subframe >= 10 or message.slot >= (1 << self.mu):
            return True
        if fields.beam >= BEAMS or fields.start_prb >= PRBS or fields.start_prb + count > PRBS \
                or start_symbol >= 14 or fields.rb or fields.sym_inc:
            return True
        if fields.ext6 is not None and ext6:
            return not section_symbols(fields, start_symbol)
        # A weight header skips the numSymbol checks, since extension 6 may still follow.
        if header:
            return False
        return not 1 <= fields.num_symbol <= 14 or start_symbol + fields.num_symbol > 14

    def _rules(self, state, with_entry=True, header=False, upto=7):
        if header and state.header_ext6 is None:
            outcomes = {self._rules_seen(state, with_entry, header, upto, ext6) for ext6 in (False, True)}
            if len(outcomes) > 1:
                raise AmbiguousCase("extension 6 in the beat of the weight header changes its judgement")
            return outcomes.pop()
        return self._rules_seen(state, with_entry, header, upto, state.header_ext6 if header else True)

    def _rules_seen(self, state, with_entry, header, upto, ext6):
        """The rules with extension 6 known (ext6) or not yet read."""
        fields = state.fields
        weights = fields.ext1 is not None
        if self._unsupported(state, ext6, header):
            return "unsupported"
        if not self.air_known:
            return "late"
        first = state.first
        if not ext6:
            first = (state.slot * 14 + state.message.start_symbol) % self.frame_cycle
        distance = (first - self.air) % self.frame_cycle
        if not 3 <= distance < self.frame_cycle // 2:
            return "late"
        air_slot = self.air_slot_count()
        if state.slot not in (air_slot, (air_slot + 1) % self.slot_cycle):
            return "window"
        if weights:
            crossed = not header and air_slot != state.header_air_slot
            if state.slot != (air_slot + 1) % self.slot_cycle or self.air_symbol() == 13 or crossed:
                return "weights_late"
        if upto <= 4:
            return None
        if weights:
            if self.loaded[state.slot % 2][fields.beam]:
                return "beam_reloaded"
        elif not self.loaded[state.slot % 2][fields.beam]:
            return "no_weights"
        if not with_entry:
            return None
        return self._entry_rule(state.cycle_end)

    def _entry_rule(self, cycle):
        ready_lo = cycle >= self.ready_window[1]
        ready_hi = cycle + GUARD_AFTER >= self.ready_window[0]
        back_lo = sum(1 for early, late in self.credit_returns if late <= cycle)
        back_hi = sum(1 for early, late in self.credit_returns if early <= cycle + GUARD_AFTER)
        used = len(self.in_flight) + len(self.credit_returns)
        admit_lo = ready_lo and self.desc_depth - used + back_lo > 0
        admit_hi = ready_hi and self.desc_depth - used + back_hi > 0
        if admit_lo != admit_hi:
            raise AmbiguousCase("admission at cycle %d depends on credit or ready timing" % cycle)
        return None if admit_lo else "no_entry"

    def _settle_credits(self):
        done = [item for item in self.credit_returns if item[1] <= self.now]
        for item in done:
            self.credit_returns.remove(item)

    def _nearby(self, cycle):
        """The model on the other side of every strobe within the guard."""
        others = []
        for strobe_cycle, before in self.strobes:
            if cycle - GUARD_BEFORE < strobe_cycle <= cycle:
                others.append(before)
        for event_cycle, _, kind, payload in self.events:
            if kind == "strobe" and cycle < event_cycle < cycle + GUARD_AFTER:
                after = self._snapshot()
                after._apply_strobe(event_cycle, payload)
                others.append(after)
        return others

    def _on_ext1_header(self, cycle, state):
        if state.dropped:
            return
        state.header_air_slot = self.air_slot_count()
        decision = self._rules(state, with_entry=False, header=True)
        early = self._rules(state, with_entry=False, header=True, upto=4)
        self.decided.append((cycle, "header", state, early))
        for other in self._nearby(cycle):
            if other._rules(state, with_entry=False, header=True) != decision:
                raise AmbiguousCase("weight forwarding at cycle %d depends on a strobe" % cycle)
        state.forwarded = decision is None

    def _on_section_end(self, cycle, state):
        self._settle_credits()
        if state in self.open_sections:
            self.open_sections.remove(state)
        if state.dropped:
            cause = state.dropped
        else:
            self.decided.append((cycle, "end", state, self._rules(state, with_entry=False, upto=4)))
            cause = self._rules(state)
            mine = self._rules(state, with_entry=False)
            for other in self._nearby(cycle):
                if other._rules(state, with_entry=False) != mine:
                    raise AmbiguousCase("admission at cycle %d depends on a strobe" % cycle)
        state.outcome = cause or "admitted"
        fields = state.fields
        if fields.ext1 is not None and cause in (None, "no_entry"):
            if not state.forwarded:
                raise AmbiguousCase("section at cycle %d loads weights that were not forwarded" % cycle)
            table = state.slot % 2
            self.loaded[table][fields.beam] = True
            self.load_since_strobe = True
            self.counters["WEIGHT_LOADS"].add(1)
            ext = fields.ext1
            words = [slice_word(ext["field"], ext["width"], ext["exponent"], index) for index in range(SLICES)]
            ready = state.cycle_payload_end
            busy = self._table_busy(table, ready + 1, ready + WORD_LATEST, "weight word")
            if not busy:
                self.weights[(table, fields.beam)] = words
                self._slice_add("WEIGHT_WORDS", 1)
                self.log.append((cycle, "load", table, fields.beam))
            else:
                if table in self.waiting:
                    self._slice_add("WEIGHT_DROPS", 1)
                self.waiting[table] = (fields.beam, words, ready + WORD_LATEST)
        elif state.forwarded:
            self._slice_add("WEIGHT_WORDS", 0, 1)
            self._slice_add("WEIGHT_DROPS", 0, 1)
        state.forwarded = False
        if cause:
            self.counters[CAUSE_COUNTER[cause]].add(1)
            self.log.append((cycle, "section", fields.section_id, cause))
            return
        self.counters["SECTIONS"].add(1)
        self._slice_add("DESCRIPTORS", 1)
        self._peak_rise(cycle)
        self.in_flight.append(state.last)
        self.log.append((cycle, "section", fields.section_id, "admitted"))
        self._claims(state, cycle)

    def _claims(self, state, cycle):
        fields = state.fields
        count = fields.num_prb if fields.num_prb else PRBS - fields.start_prb
        ext6 = fields.ext6
        prbs = []
        for prb in range(fields.start_prb, fields.start_prb + count):
            if ext6:
                # rbgMask bit 0 is the group of the grid from PRB 0 that holds startPrbc
                group = prb // ext6["rbg_size"] - fields.start_prb // ext6["rbg_size"]
                if group > 27 or not (ext6["rbg_mask"] >> group) & 1:
                    continue
            prbs.append(prb)
        for symbol in section_symbols(fields, state.message.start_symbol):
            running = (state.slot * 14 + symbol) % self.frame_cycle
            work = self.symbols.setdefault(running, SymbolWork())
            if work.status is not None:
                raise AmbiguousCase("claim for symbol %d after it froze" % running)
            if prbs:
                work.claims.append(Claim(fields.section_id, fields.beam, state.slot % 2,
                                         fields.re_mask, prbs, cycle))

    def _on_message_end(self, cycle, payload):
        parsed, sections = payload
        for state in sections:
            if state not in self.open_sections:
                continue
            self.open_sections.remove(state)
            if state.dropped == "late":
                self.counters["REJ_LATE"].add(0, 1)
            elif state.dropped == "weights_late":
                self.counters["REJ_WEIGHTS_LATE"].add(0, 1)
            elif state.forwarded:
                # An abort with the first weight beat may reach the slices before that beat starts a beam.
                if cycle <= state.cycle_first_word:
                    self._slice_add("WEIGHT_DROPS", 0, 1)
                elif parsed.error_offset <= state.fields.ext1["end"]:
                    self._slice_add("WEIGHT_DROPS", 1)
                else:
                    self._slice_add("WEIGHT_WORDS", 0, 1)
                    self._slice_add("WEIGHT_DROPS", 0, 1)
            state.forwarded = False
        for state in sections:
            for start, end in state.fields.skipped:
                if parsed.error is None or end < parsed.error_offset:
                    self.counters["EXT_SKIPPED"].add(1)
                else:
                    self.counters["EXT_SKIPPED"].add(0, 1)
        if parsed.error is None:
            self.counters["MESSAGES"].add(1)
        else:
            self.counters["ERR_" + parsed.error.upper()].add(1)
        self.log.append((cycle, "message", parsed.error or "ok"))

    # ------------------------------------------------------------------
    # weight words behind reads of their table
    def reads_table(self, table, first):
        """From port cycle first on, every request reads weight table table, until reads_table_end."""
        self.run_until(first)
        self.table_reads.append((table, first + READ_TO_TABLE, NEVER))

    def reads_table_end(self, table, end):
        """The last such request is at port cycle end - 1."""
        self.run_until(end)
        stop = end + READ_TO_TABLE
        for beam, words, ready_hi in self.waiting.values():
            if ready_hi >= stop - 2:
                raise AmbiguousCase("weight word near the end of the reads of its table")
        self.table_reads = [(read_table, first, stop if read_table == table and last == NEVER else last)
                            for read_table, first, last in self.table_reads]
        self._push(stop, "reads_end", table)

    def _table_busy(self, table, lo, hi, what):
        """Whether reads of the table cover cycles lo to hi; None if none touch them."""
        for read_table, first, end in self.table_reads:
            if read_table != table or hi < first or lo >= end:
                continue
            if lo < first + 2 or hi >= end - 2:
                raise AmbiguousCase("%s at cycles %d to %d near the edge of reads of table %d"
                                    % (what, lo, hi, table))
            return True
        if what == "boundary":
            raise AmbiguousCase("boundary with a weight word waiting but no reads of its table")
        return None

    def _on_reads_end(self, cycle, table):
        if table in self.waiting:
            beam, words, _ = self.waiting.pop(table)
            self.weights[(table, beam)] = words
            self._slice_add("WEIGHT_WORDS", 1)
            self.log.append((cycle, "load", table, beam))
        self.table_reads = [item for item in self.table_reads if item[0] != table or item[2] > cycle]

    # ------------------------------------------------------------------
    # ENTRIES_PEAK
    # The count changes at the port cycles of the model. A strobe and a section end closer than the
    # guard windows reach the slices in either order, so an admission there may or may not count
    # before the entries that the strobe frees, and the peak widens to cover both.
    def _peak_rise(self, cycle):
        self.admissions = [item for item in self.admissions if item[0] > cycle - GUARD_AFTER]
        self.admissions.append((cycle, {node: copy.copy(value) for node, value in self.peaks.items()}))
        count = len(self.in_flight) + 1
        early = sum(freed for strobe_cycle, freed in self.frees if cycle - GUARD_BEFORE < strobe_cycle <= cycle)
        for value in self.peaks.values():
            value.lo = max(value.lo, count)
            value.hi = max(value.hi, count + early)

    def _peak_fall(self, cycle, freed):
        self.frees = [item for item in self.frees if item[0] > cycle - GUARD_BEFORE]
        self.frees.append((cycle, freed))
        late = [before for admitted, before in self.admissions if cycle - GUARD_AFTER < admitted <= cycle]
        if late:
            for node, value in self.peaks.items():
                value.lo = min(value.lo, max(late[0][node].lo, len(self.in_flight)))

    def _peak_read(self, node):
        count = len(self.in_flight)
        value = self.peaks[node]
        return max(value.lo, count), max(value.hi, count)

    def write_during(self, node, address, value, counts):
        """A write whose core cycle is known only to fall where the entry count takes one of counts."""
        if node and address == ENTRIES_PEAK:
            self.peaks[node] = Range(min(counts), max(counts))
            self._peak_forget(node)
        else:
            raise ValueError("write_during of node %d address %#x" % (node, address))

    def _peak_forget(self, node):
        """Events before a write no longer move the peak of its node."""
        count = len(self.in_flight)
        for _, before in self.admissions:
            before[node] = Range(count, count)

    def _slice_add(self, name, lo, hi=None):
        for counters in self.slice_counters.values():
            counters[name].add(lo, hi)

    # ------------------------------------------------------------------
    # registers
    def _ready(self):
        if self.ready_window[0] <= self.now < self.ready_window[1]:
            raise AmbiguousCase("ready bit read during the reset clear window")
        return 1 if self.now >= self.ready_window[1] else 0

    def _pending(self, node, name):
        value = copy.copy(self.slice_counters[node][name])
        for work in self.symbols.values():
            if work.status is None and work.claims:
                if name == "CONFLICTS":
                    value.hi += self._apply(work.claims)[1]
                if name == "WRITES_DROPPED":
                    value.hi += sum(words_of(claim.prbs) for claim in work.claims)
        return value

    def read(self, node, address):
        """Expected (lo, hi) of a register read that completes now."""
        self._settle_credits()
        if node == 0:
            if address == 0x00:
                return REGISTER_ID, REGISTER_ID
            if address == 0x04:
                if self.control_options:
                    return min(self.control_options), max(self.control_options)
                return self.control, self.control
            if address == 0x08:
                value = self._ready() | (int(self.air_known) << 1)
                return value, value
            if address == 0x0C:
                if not self.air_known:
                    return 0, 0xFFFFFFFF
                value = ((self.air_slot_count() & 0xFFFF) << 4) | self.air_symbol()
                return value, value
            if address in TOP_COUNTERS:
                value = self.counters[TOP_COUNTERS[address]]
                return value.lo, value.hi
            return 0, 0
        if address == 0x00:
            return REGISTER_ID + node, REGISTER_ID + node
        if address == 0x04:
            value = self._ready() | (len(self.in_flight) << 8)
            return value, value
        if address in SLICE_COUNTERS:
            value = self._pending(node, SLICE_COUNTERS[address])
            return value.lo, value.hi
        if address == ENTRIES_PEAK:
            return self._peak_read(node)
        return 0, 0

    def write(self, node, address, value):
        if node == 0:
            if address == 0x04:
                self.control = value & 7
                self.control_options = None
                self.control_written = True
                self.mu_next = min(self.control, 4)
            elif address in TOP_COUNTERS:
                self.counters[TOP_COUNTERS[address]] = Range()
        elif address in SLICE_COUNTERS:
            self.slice_counters[node][SLICE_COUNTERS[address]] = Range()
        elif address == ENTRIES_PEAK:
            count = len(self.in_flight)
            self.peaks[node] = Range(count, count)
            self._peak_forget(node)

    def write_maybe(self, node, address, value):
        """A write that may or may not have been performed (ring reset with it outstanding)."""
        if node == 0 and address == 0x04:
            self.control_options = {self.control, value & 7}
        elif node == 0 and address in TOP_COUNTERS:
            self.counters[TOP_COUNTERS[address]].lo = 0
        elif node and address in SLICE_COUNTERS:
            self.slice_counters[node][SLICE_COUNTERS[address]].lo = 0
        elif node and address == ENTRIES_PEAK:
            self.peaks[node].lo = len(self.in_flight)
            self._peak_forget(node)
