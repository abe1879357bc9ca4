"""Timeline of one testbench run: port cycles, the reference model and the case file."""

import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

from cpd_ref import CpdModel, AmbiguousCase, beats_of          # noqa: E402
from cpd_ref.model import (COUNTER_ADDRESS, SLICE_ADDRESS, SLICE_COUNTERS, TOP_COUNTERS, PRBS, NEVER,  # noqa: E402
                           GUARD_AFTER, ENTRIES_PEAK)

# opcodes, as decoded by tb/cpd_tb.sv
OP_BEAT = 0x01
OP_IDLE = 0x02
OP_STROBE = 0x03
OP_READS = 0x04
OP_READ = 0x05
OP_IMAGE_OFF = 0x10
OP_IMAGE_ZERO = 0x11
OP_IMAGE_FILL = 0x12
OP_IMAGE_MODE = 0x13
OP_WEIGHT = 0x20
OP_RING = 0x30
OP_RING_SYNC = 0x31
OP_RING_RESET_ON = 0x38
OP_RING_RESET_OFF = 0x39
OP_CORE_RESET_ON = 0x40
OP_CORE_RESET_OFF = 0x41
OP_MARK = 0x50
OP_REPORT = 0x51
OP_SWEEP = 0x52
OP_STEP = 0x60
OP_LIMIT = 0x70
OP_END = 0x7F

IMAGE_OFF, IMAGE_EXACT, IMAGE_EITHER = 0, 1, 2
RING_RESPONSE, RING_FORWARD, RING_SILENT, RING_ANY, RING_NOT_READY, RING_RETURN = 1, 2, 3, 4, 5, 6

CORE_NS = 0.941
RING_NS = 10.0
RING_ACCESS_CYCLES = 80    # core cycles a ring access takes at the least (7 bytes at 10 ns)
SETTLE = 40                # cycles from the last beat to a register read
JUMP_SETTLE = 16           # cycles after a jump before the air slot reads zero


def desc_depth():
    """DESC_DEPTH as the RTL defines it."""
    path = os.path.join(ROOT, "rtl", "cpd_params.vh")
    with open(path) as handle:
        match = re.search(r"DESC_DEPTH\s*=\s*(\d+)", handle.read())
    if not match:
        raise SystemExit("DESC_DEPTH not found in rtl/cpd_params.vh")
    return int(match.group(1))


def encode(opcode, a=0, b=0):
    return "%02x%014x%032x" % (opcode, a & ((1 << 56) - 1), b & ((1 << 128) - 1))


def sym_time(slot_count, symbol, mu=3):
    """bf_sym_time of an O-RAN slot count and symbol."""
    per_subframe = 1 << mu
    slot = slot_count % per_subframe
    subframe = (slot_count // per_subframe) % 10
    frame = (slot_count // per_subframe // 10) % 256
    return (frame << 14) | (subframe << 10) | (slot << 4) | symbol


def slot_fields(slot_count, mu=3):
    per_subframe = 1 << mu
    return {"frame": (slot_count // per_subframe // 10) % 256,
            "subframe": (slot_count // per_subframe) % 10,
            "slot": slot_count % per_subframe}


class Scenario:
    def __init__(self, name, limit, ring_ns=None, ring_delay_ns=0.0):
        self.name = name
        self.depth = desc_depth()
        self.model = CpdModel(self.depth)
        self.ring_access_cycles = RING_ACCESS_CYCLES
        ring_ps = 0
        if ring_ns is not None:
            ring_ps = int(round(ring_ns * 1000))
            self.ring_access_cycles = int(7 * ring_ns / CORE_NS)
        delay_ps = int(round(ring_delay_ns * 1000))
        self.lines = [encode(OP_LIMIT, limit, ring_ps | (delay_ps << 32))]
        self.cycle = 0
        self.deferred = []
        self.weights_sent = 0
        self.last_traffic = -1000
        self.steps = 0
        self.air_symbol = None

    # ------------------------------------------------------------------
    # raw commands
    def emit(self, opcode, a=0, b=0):
        self.lines.append(encode(opcode, a, b))

    def _flush_deferred(self):
        due = sorted([item for item in self.deferred if item[0] <= self.cycle], key=lambda item: item[0])
        self.deferred = [item for item in self.deferred if item[0] > self.cycle]
        for _, action in due:
            action()

    def advance(self, cycles=1):
        """Let cycles pass with no fronthaul beat."""
        while cycles > 0:
            self._flush_deferred()
            pending = [item[0] for item in self.deferred]
            chunk = cycles
            if pending:
                chunk = max(1, min(chunk, min(pending) - self.cycle))
            self.emit(OP_IDLE, chunk)
            self.cycle += chunk
            cycles -= chunk
        self._flush_deferred()

    def later(self, delay, action):
        self.deferred.append((self.cycle + delay, action))

    def step(self, label=None):
        self.steps += 1
        self.emit(OP_STEP, self.steps)
        if label:
            self.lines.append("// step %d: %s" % (self.steps, label))

    # ------------------------------------------------------------------
    # fronthaul
    def send(self, data, strobes=None, marks=None, modelled=True, unfinished=False):
        """One message at full rate; strobes maps a beat index to a bf_sym_time."""
        start = self.cycle
        if modelled:
            self.model.add_message(start, data)
        for index, (word, keep, last) in enumerate(beats_of(data)):
            if unfinished:
                last = 0
            self._flush_deferred()
            if strobes and index in strobes:
                self.strobe(strobes[index], gap=False)
            if marks and index in marks:
                self.mark(marks[index])
            self.emit(OP_BEAT, 0, (last << 72) | (keep << 64) | word)
            self.cycle += 1
        self.last_traffic = self.cycle
        self._flush_deferred()
        return start

    def send_all(self, messages):
        for data in messages:
            self.send(data)

    # ------------------------------------------------------------------
    # air time
    def strobe(self, time, gap=True):
        """Strobe, clear of the last beat unless gap is False; also sets the slot the reads use."""
        if gap and self.cycle - self.last_traffic < GUARD_AFTER + 1:
            self.advance(GUARD_AFTER + 1 - (self.cycle - self.last_traffic))
        model = self.model
        cycle = self.cycle
        model.add_strobe(cycle, time)
        model.run_until(cycle)
        self._emit_weights()
        air = model.air
        self.emit(OP_STROBE, air % 4, time)
        self.air_symbol = air
        jumped = model.strobes and model.strobes[-1][0] == cycle and self._jumped(model.strobes[-1][1], air)
        for slot in range(4):
            if slot != air % 4:
                self.emit(OP_IMAGE_OFF, slot)
        if jumped:
            self.emit(OP_IMAGE_OFF, air % 4)
            self.later(JUMP_SETTLE, lambda slot=air % 4, symbol=air: self._zero_if_air(slot, symbol))
        else:
            self.load_image(air % 4, air)

    def _jumped(self, before, air):
        if not before.air_known or before.mu != self.model.mu:
            return True
        step = (air - before.air) % self.model.frame_cycle
        return step >= 4

    def _zero_if_air(self, slot, symbol):
        if self.model.air == symbol:
            self.emit(OP_IMAGE_ZERO, slot)

    def load_image(self, slot, symbol, status=None, image=None):
        if status is None:
            status, image = self.model.symbol_image(symbol)
        if status in ("unknown",):
            self.emit(OP_IMAGE_OFF, slot)
            return
        self.emit(OP_IMAGE_ZERO, slot)
        prbs = sorted(image)
        index = 0
        while index < len(prbs):
            first = prbs[index]
            value = image[first]
            count = 1
            while index + count < len(prbs) and prbs[index + count] == first + count \
                    and image[prbs[index + count]] == value:
                count += 1
            self.emit(OP_IMAGE_FILL, slot | (first << 16) | (count << 32), value)
            index += count
        if status == "partial":
            self.emit(OP_IMAGE_MODE, slot | (IMAGE_EITHER << 8))

    def _emit_weights(self):
        log = self.model.log
        while self.weights_sent < len(log):
            item = log[self.weights_sent]
            self.weights_sent += 1
            if item[1] != "load":
                continue
            table, beam = item[2], item[3]
            words = self.model.weights[(table, beam)]
            for index, word in enumerate(words):
                for half in (0, 1):
                    self.emit(OP_WEIGHT, beam | (table << 8) | (index << 16) | (half << 24),
                              (word >> (128 * half)) & ((1 << 128) - 1))

    def settle(self):
        """Process the model up to now and publish new weights."""
        self.model.run_until(self.cycle)
        self._emit_weights()

    def strobe_to(self, symbol):
        mu = self.model.mu_next
        symbol %= 35840 << mu
        self.strobe(sym_time(symbol // 14, symbol % 14, mu))

    def raw_strobe(self, time):
        """A strobe that the design must ignore (reset not yet released)."""
        self.emit(OP_STROBE, self.model.air % 4, time)

    def wait_written(self, symbol, minimum=0):
        """Advance until every claim on a writable symbol is surely written."""
        self.model.run_until(self.cycle)
        finish = self.model._writer_finish(symbol % self.model.frame_cycle, NEVER - 1)
        if finish >= NEVER:
            raise AmbiguousCase("symbol %d cannot be written in time" % symbol)
        self.advance(max(minimum, finish - self.cycle + 8))

    def walk(self, target, period=300):
        """Step the air by one symbol at a time, leaving each symbol written before it freezes."""
        steps = (target - self.model.air) % self.model.frame_cycle
        if steps > 60:
            raise AmbiguousCase("walk of %d symbols to %d" % (steps, target))
        while self.model.air != target % self.model.frame_cycle:
            new = self.model.air + 1
            start = self.cycle
            self.wait_written(new + 1)
            if self.cycle - start < period:
                self.advance(period - (self.cycle - start))
            self.strobe_to(new)

    # ------------------------------------------------------------------
    # beamformer reads
    def reads(self, mask=0xFF, fixed_slot=None, length=PRBS, base=0, sparse=False):
        """Background reads; sparse leaves out about one request in four."""
        if not 0 < length < 512:
            raise ValueError("read sweep length %d" % length)
        a = mask | (length << 16) | (int(sparse) << 11)
        if fixed_slot is not None:
            a |= (1 << 8) | (fixed_slot << 9)
        self.emit(OP_READS, a, base)

    def read(self, mask, slot, prb):
        self.emit(OP_READ, mask | (slot << 8) | (prb << 16))

    def read_table_start(self, slot, table):
        """Every slice reads a slot whose entries all name weight table table, in every cycle."""
        self.model.reads_table(table, self.cycle)
        self._emit_weights()
        self.reads(0xFF, fixed_slot=slot)

    def read_table_stop(self, table):
        self.model.reads_table_end(table, self.cycle)
        self._emit_weights()
        self.reads(0xFF)

    def image_off(self, slot):
        self.emit(OP_IMAGE_OFF, slot)

    def image_zero(self, slot):
        self.emit(OP_IMAGE_ZERO, slot)

    # ------------------------------------------------------------------
    # register ring
    def _quiet(self):
        gap = self.last_traffic + SETTLE - self.cycle
        if gap > 0:
            self.advance(gap)
        self.settle()

    def ring(self, frame_bytes, mode, low=0, high=0, count=7, **notes):
        self.lines.append(self._ring_line(frame_bytes, mode, low, high, count, **notes))

    @staticmethod
    def _ring_line(frame_bytes, mode, low, high, count=7, note=None, same=None, shift=0, base=0):
        """One frame. note keeps its answer, shifted right and less base, in that note of the bench;
        same requires the answer, taken the same way, to equal that note."""
        frame = int.from_bytes(bytes(frame_bytes), "little")
        a = mode | (count << 8) | (shift << 32) | ((base & 0xFF) << 40)
        if note is not None:
            a |= (note + 1) << 16
        if same is not None:
            a |= (same + 1) << 24
        return encode(OP_RING, a, frame | (low << 56) | (high << 88))

    def sweep_check(self, first, last):
        """Notes first to last, of one access swept cycle by cycle against an event, change exactly once."""
        self.emit(OP_SWEEP, first | (last << 8))

    def ring_sync(self):
        self.emit(OP_RING_SYNC)
        self.cycle += self.ring_access_cycles
        self.model.run_until(self.cycle)

    def read_reg(self, node, address, low=None, high=None, wait=True, **notes):
        self._quiet()
        if low is None:
            low, high = self.model.read(node, address)
        elif high is None:
            high = low
        data = [0, 0, 0, 0]
        self.ring([node, 0x00, address] + data, RING_RESPONSE, low, high, **notes)
        if wait:
            self.ring_sync()

    def entries(self, node=1):
        """Entries in use, as STATUS of a slice shows them now."""
        self.model.run_until(self.cycle)
        return self.model.read(node, 0x04)[0] >> 8

    # The two calls below issue their frame at once, so that a read just before them, which ends at a
    # fixed phase of a ring clock locked to clk, fixes the core cycle of the access.
    def read_across(self, node, address, offset, event, **notes):
        """A read issued offset cycles before event, which may reach the register on either side of it."""
        self.settle()
        before = self.model.read(node, address)
        index = len(self.lines)
        self.lines.append(None)
        self.advance(offset)
        event()
        self.settle()
        after = self.model.read(node, address)
        low, high = min(before[0], after[0]), max(before[1], after[1])
        self.lines[index] = self._ring_line([node, 0x00, address, 0, 0, 0, 0], RING_RESPONSE, low, high, **notes)
        self.ring_sync()

    def write_across(self, node, address, value, offset, event, counts):
        """A write issued offset cycles before event, while the entry count takes the values counts."""
        self.settle()
        data = list(value.to_bytes(4, "little"))
        self.ring([node, 0x01, address] + data, RING_RESPONSE, value, value)
        self.advance(offset)
        self.model.run_until(self.cycle)
        self.model.write_during(node, address, value, counts)
        event()
        self.settle()
        self.ring_sync()

    def write_reg(self, node, address, value, wait=True):
        self._quiet()
        data = list(value.to_bytes(4, "little"))
        self.ring([node, 0x01, address] + data, RING_RESPONSE, value, value)
        self.model.write(node, address, value)
        if wait:
            self.ring_sync()

    def counter(self, name, low=None, high=None):
        if name in COUNTER_ADDRESS:
            self.read_reg(0, COUNTER_ADDRESS[name], low, high)
        else:
            raise KeyError(name)

    def slice_counter(self, name, node=1):
        self.read_reg(node, SLICE_ADDRESS[name])

    def counters(self, names):
        for name in names:
            self.counter(name)

    def sweep(self, nodes=range(9)):
        """Every counter of the nodes and ENTRIES_PEAK of the slices, with the background reads paused."""
        self.reads(0x00)
        for node in nodes:
            addresses = sorted(TOP_COUNTERS) if node == 0 else sorted(SLICE_COUNTERS) + [ENTRIES_PEAK]
            for address in addresses:
                self.read_reg(node, address)
        self.reads(0xFF)

    # ------------------------------------------------------------------
    # resets
    def ring_reset_release(self):
        self.emit(OP_RING_RESET_OFF)

    def ring_reset_noise(self, node, address, hold):
        """ring_rst_n with valid bytes on ring_in through the reset and the two ignored edges after it,
        then a read that starts at the first edge that accepts it."""
        self.ring_sync()
        self.emit(OP_RING_RESET_ON, 2)
        self.advance(hold)
        low, high = self.model.read(node, address)
        self.ring([node, 0x00, address, 0, 0, 0, 0], RING_RESPONSE, low, high)
        self.advance(8)
        self.emit(OP_RING_RESET_OFF)
        self.ring_sync()

    def ring_reset_after(self, frame_bytes, delay=1, outcome=None, hold=24):
        """ring_rst_n asserted delay ring cycles after the last byte of a frame, which is then lost."""
        self.ring_sync()
        self.emit(OP_RING_RESET_ON, 1 | (delay << 8))
        self.ring(frame_bytes, RING_SILENT)
        self.ring_sync()
        self.advance(hold)
        self.emit(OP_RING_RESET_OFF)
        if outcome:
            outcome()

    def core_reset(self, hold=8):
        """rst_n low for hold cycles; returns the cycle of the first accepted transfer."""
        assert_cycle = self.cycle
        self.emit(OP_CORE_RESET_ON)
        self.advance(hold)
        self.emit(OP_CORE_RESET_OFF)
        self.model.core_reset(assert_cycle, self.cycle)
        for slot in range(4):
            self.emit(OP_IMAGE_ZERO, slot)
        self.deferred = []
        return self.cycle + 2

    # ------------------------------------------------------------------
    def mark(self, index):
        self.emit(OP_MARK, index)

    def write(self, path):
        self._flush_deferred()
        self.advance(16)
        self.emit(OP_END)
        with open(path, "w") as handle:
            handle.write("// Generated by tests/cases/gen_cases.py from the reference model in "
                         "model/cpd_ref; do not edit.\n")
            handle.write("// run %s, %d lines, about %d cycles\n" % (self.name, len(self.lines), self.cycle))
            for line in self.lines:
                handle.write(line + "\n")
