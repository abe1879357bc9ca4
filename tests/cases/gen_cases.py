#!/usr/bin/env python3
"""Writes the case files of tb/cpd_tb.sv, one per run, from the reference model in model/cpd_ref.

    python3 tests/cases/gen_cases.py            # all runs
    python3 tests/cases/gen_cases.py workload   # one run
"""

import os
import random
import sys

from scenario import (AmbiguousCase, Scenario, HERE, JUMP_SETTLE, OP_CORE_RESET_OFF, OP_CORE_RESET_ON,
                      OP_IMAGE_ZERO, OP_REPORT, OP_RING_RESET_OFF, OP_RING_RESET_ON, RING_ANY, RING_FORWARD,
                      RING_NOT_READY, RING_RETURN, RING_SILENT, slot_fields, sym_time)
from cpd_ref import Ext1, Ext6, ExtOther, Message, Section, parse_message
from cpd_ref.model import CREDIT_LATEST, ENTRIES_PEAK, GUARD_AFTER, GUARD_BEFORE, REGISTER_ID

MU = 3
FAST_RING_NS = 2.9         # ring clock of the runs that are not about ring resets
# A ring clock of exactly six core cycles puts every register access of a run on the same core
# cycle parity. The parser and conflict runs read every counter with opposite parities, so a
# counter bit that toggles in every cycle shows in one of them.
LOCKED_RING_NS = 6 * 0.941
# Sweeps of one access of slice 0 across an event, in cycles from its frame to the event, at
# LOCKED_RING_NS. They are placed around the latencies of the RTL. A STATUS read sees the entry of a
# one-section message whose first beat comes up to 47 cycles after its frame, and the entry freed by a
# strobe up to 51 cycles after it, so offsets 48 and 52 put the access in the cycle of the change. A
# read whose frame is followed 50 cycles later by rst_n is performed after the reset for a hold of up to
# 6 cycles, as the first access after it, and answered not ready for 7. The bench checks that each sweep
# changes exactly once, so a design with other latencies fails there instead of missing the cycle.
ALLOC_OFFSETS = range(45, 50)
RELEASE_OFFSETS = range(50, 55)
RESET_START = 50
RESET_HOLDS = range(4, 9)


def weights(rng, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(64)]


def ext1(rng, width=9, exponent=None):
    code = 0 if width == 16 else width
    if exponent is None:
        exponent = rng.randint(0, 8)
    return Ext1(weights(rng, width), width_code=code, exponent=exponent)


def message(symbol, sections, mu=MU, **fields):
    """Message whose common header names the O-RAN slot and start symbol of a running count."""
    slot_count = symbol // 14
    header = slot_fields(slot_count, mu)
    return Message(start_symbol=symbol % 14, sections=sections, **header, **fields).to_bytes()


def prologue(sc, first, settle=True, sparse=False, before=None):
    """Both resets released, reads on the air slot of every slice, first strobe."""
    sc.ring_reset_release()
    sc.core_reset(8)
    model = sc.model
    sc.advance(model.ready_window[1] - sc.cycle + 8)
    sc.reads(0xFF, sparse=sparse)
    if before:
        before()
    sc.strobe_to(first)
    if settle:
        sc.advance(JUMP_SETTLE + 8)


def during_payload(data, time):
    """Strobe placement inside a weight payload, clear of the guard windows on both sides."""
    section = parse_message(data).sections[-1]
    header = section.ext1["header"] // 8
    end = section.ext1["end"] // 8
    beat = header + GUARD_AFTER + 1
    if end - beat < GUARD_BEFORE + 1:
        raise AmbiguousCase("payload too short for a strobe inside it")
    return {beat: time}


def credits_back(sc, entries=24):
    sc.advance(CREDIT_LATEST + entries + 8)


# ----------------------------------------------------------------------
def run_workload():
    """Sustained case: a 64-beam burst of 9-bit weights while every read port reads every cycle."""
    rng = random.Random(1)
    sc = Scenario("workload", 60000)
    base = ((37 * 10 + 4) << MU) + 3
    sc.step("first strobe, air in symbol 11 of the slot before")
    prologue(sc, 14 * (base - 1) + 11)

    sc.step("eight beams for the next slot, full band in all 14 symbols")
    phase = [Section(section_id=0x100 + beam, beam=beam, start_prb=34 * beam, num_prb=34,
                     re_mask=0xFFF, num_symbol=14, exts=[ext1(rng)]) for beam in range(8)]
    sc.send(message(14 * base, phase))
    sc.walk(14 * base + 12, period=320)

    sc.step("burst of 64 beams for the next slot")
    credits_back(sc)
    burst = [Section(section_id=0x200 + beam, beam=beam, start_prb=4 * beam, num_prb=4,
                     re_mask=0xFFF, num_symbol=1, exts=[ext1(rng, exponent=rng.randint(0, 7))])
             for beam in range(64)]
    data = message(14 * (base + 1) + 1, burst)
    sc.mark(2)
    sc.send(data, marks={2: 0, (len(data) - 1) // 8: 1})
    sc.advance(64)
    sc.mark(3)
    sc.emit(OP_REPORT, 64)

    # The burst's sections past DESC_DEPTH found no entry, so their beams are claimed here, one
    # message of at most DESC_DEPTH sections every other symbol, and every beam is read back.
    sc.step("weights of the beams without an entry claimed without extension 1")
    symbol = 14 * (base + 1)
    sc.walk(symbol)
    firsts = range(sc.depth, 64, sc.depth)
    for index, first in enumerate(firsts):
        credits_back(sc)
        claims = [Section(section_id=0x300 + 0x100 * index + beam, beam=beam, start_prb=4 * (beam - first),
                          num_prb=4, re_mask=(0xF0F, 0x0F0)[index % 2], num_symbol=1)
                  for beam in range(first, min(first + sc.depth, 64))]
        sc.send(message(symbol + 3 + 2 * index, claims))
        sc.walk(symbol + 2 + 2 * index)
    sc.walk(symbol + 2 + 2 * len(firsts))
    sc.advance(300)

    sc.step("counters")
    sc.counters(["SECTIONS", "REJ_NO_ENTRY", "WEIGHT_LOADS", "MESSAGES", "REJ_WEIGHTS_LATE"])
    for node in (1, 8):
        for name in ("WEIGHT_WORDS", "DESCRIPTORS", "CONFLICTS", "WRITES_DROPPED", "WEIGHT_DROPS"):
            sc.slice_counter(name, node)
    return sc


# ----------------------------------------------------------------------
def run_core_reset():
    """rst_n alone in mid-traffic, then transfers at the first edges after it ends."""
    rng = random.Random(2)
    sc = Scenario("core_reset", 60000)
    base = ((12 * 10 + 7) << MU) + 5
    prologue(sc, 14 * base + 11)

    sc.step("entries in the air slot and in flight")
    loads = [Section(section_id=0x10 + beam, beam=beam, start_prb=60 * beam, num_prb=60,
                     re_mask=0xABC, num_symbol=6, exts=[ext1(rng)]) for beam in range(4)]
    sc.send(message(14 * (base + 1), loads))
    sc.walk(14 * (base + 1) + 1)
    sc.read_reg(0, 0x04)
    sc.read_reg(3, 0x00)
    sc.write_reg(7, ENTRIES_PEAK, 0)
    for node in (1, 7):
        sc.read_reg(node, ENTRIES_PEAK)

    sc.step("rst_n in the middle of a weight message, one ring access outstanding")
    sc.ring([5, 0x00, 0x00, 0, 0, 0, 0], RING_ANY, REGISTER_ID + 5, REGISTER_ID + 5)
    long_loads = [Section(section_id=0x40 + beam, beam=beam, start_prb=beam, num_prb=1,
                          num_symbol=1, exts=[ext1(rng)]) for beam in range(10, 16)]
    data = message(14 * (base + 2), long_loads)
    cut = data[:8 * 60]
    sc.send(cut[:8 * 40], modelled=False, unfinished=True)
    core_reset_with_edges(sc, rng, base + 9)
    sc.ring_sync()
    for node in (1, 7, 8):
        sc.read_reg(node, ENTRIES_PEAK)

    sc.step("after the clear: sections admitted and read")
    sc.advance(max(0, sc.model.ready_window[1] - sc.cycle + 8))
    fresh = [Section(section_id=0x80 + beam, beam=beam, start_prb=40 * beam, num_prb=40,
                     num_symbol=3, exts=[ext1(rng)]) for beam in range(3)]
    sc.send(message(14 * (base + 12) + 1, fresh))
    sc.walk(14 * (base + 12) + 3)
    sc.counters(["MESSAGES", "ERR_HEADER", "ERR_TRUNCATED", "TIMING_ERRORS", "REJ_NO_ENTRY", "REJ_LATE",
                 "WEIGHT_LOADS", "EXT_SKIPPED", "SECTIONS"])
    sc.read_reg(0, 0x04)
    sc.read_reg(0, 0x08)
    sc.read_reg(0, 0x0C)
    for node in (1, 8):
        sc.slice_counter("WEIGHT_WORDS", node)
        sc.slice_counter("DESCRIPTORS", node)
        sc.read_reg(node, ENTRIES_PEAK)

    sc.step("second rst_n with a CONTROL write outstanding, ring frames during the reset")
    sc.read_reg(2, 0x00)
    sc.ring([0, 0x01, 0x04, 4, 0, 0, 0], RING_ANY, 4, 4)
    sc.advance(90)
    sc.emit(OP_CORE_RESET_ON)
    sc.advance(10)
    sc.ring_sync()
    sc.ring([12, 0x00, 0x04, 1, 2, 3, 4], RING_FORWARD)
    sc.ring_sync()
    sc.ring([2, 0x00, 0x08, 9, 9, 9, 9], RING_NOT_READY)
    sc.ring_sync()
    sc.ring([0, 0x01, 0x04, 5, 0, 0, 0], RING_NOT_READY)
    sc.ring_sync()
    sc.advance(20)
    assert_cycle = sc.cycle - 120
    sc.emit(OP_CORE_RESET_OFF)
    sc.model.core_reset(assert_cycle, sc.cycle)
    for slot in range(4):
        sc.emit(OP_IMAGE_ZERO, slot)
    sc.deferred = []
    sc.advance(sc.model.ready_window[1] - sc.cycle + 8)
    sc.read_reg(0, 0x04)
    sc.read_reg(8, ENTRIES_PEAK)
    sc.counters(["MESSAGES", "TIMING_ERRORS"])
    sc.strobe_to(14 * (base + 30) + 4)
    sc.advance(JUMP_SETTLE + 8)
    sc.read_reg(0, 0x08)
    return sc


def core_reset_with_edges(sc, rng, next_slot):
    """Assert rst_n, then present transfers at the two ignored edges and the first accepted one."""
    assert_cycle = sc.cycle
    sc.emit(OP_CORE_RESET_ON)
    sc.advance(6)
    sc.emit(OP_CORE_RESET_OFF)
    release = sc.cycle
    sc.model.core_reset(assert_cycle, release)
    for slot in range(4):
        sc.emit(OP_IMAGE_ZERO, slot)
    sc.deferred = []
    early = 14 * next_slot + 2
    bad = bytes([0x00] * 8)
    # edge 1
    sc.raw_strobe(sym_time(early // 14, early % 14, MU))
    sc.send(bad, modelled=False)
    # edge 2
    sc.raw_strobe(sym_time((early + 20) // 14, (early + 20) % 14, MU))
    sc.send(bad, modelled=False)
    # edge 3: first accepted
    sc.strobe_to(early + 30)
    weight_section = Section(section_id=0x7F0, beam=33, start_prb=100, num_prb=10, num_symbol=2,
                             exts=[ExtOther(11, 8), ext1(rng)])
    slot_next = (early + 30) // 14 + 1
    sc.send(message(14 * slot_next + 1, [weight_section]))
    return release


# ----------------------------------------------------------------------
def run_ring_reset():
    """ring_rst_n alone in mid-traffic, after odd and even access counts and with one outstanding."""
    rng = random.Random(3)
    sc = Scenario("ring_reset", 60000)
    base = ((200 * 10 + 1) << MU) + 6
    prologue(sc, 14 * base + 10)
    loads = [Section(section_id=0x20 + beam, beam=beam, start_prb=30 * beam, num_prb=30,
                     num_symbol=14, exts=[ext1(rng)]) for beam in range(8)]
    sc.send(message(14 * (base + 1), loads))
    sc.walk(14 * (base + 1) + 2)

    def traffic(count):
        for index in range(count):
            sections = [Section(section_id=0x300 + index, beam=index % 8, start_prb=200 + index,
                                num_prb=1, num_symbol=2)]
            sc.send(message(14 * (base + 1) + 8, sections))
            sc.advance(3)

    def ring_reset(outstanding=None, outcome=None):
        if outstanding is not None:
            sc.ring(outstanding, RING_SILENT)
            sc.advance(86)
            traffic(2)
        else:
            traffic(2)
        sc.emit(OP_RING_RESET_ON)
        traffic(3)
        sc.advance(40)
        sc.emit(OP_RING_RESET_OFF)
        if outcome:
            outcome()

    sc.step("odd count: one write, then a CONTROL write outstanding at the ring reset")
    sc.write_reg(0, 0x04, 7)
    ring_reset([0, 0x01, 0x04, 3, 0, 0, 0], lambda: sc.model.write_maybe(0, 0x04, 3))
    sc.read_reg(0, 0x04)
    sc.write_reg(0, 0x04, 3)
    sc.read_reg(0, 0x04)
    traffic(4)
    sc.read_reg(0, 0x04)

    sc.step("even count: two accesses, then a counter clear outstanding")
    sc.counter("MESSAGES")
    sc.slice_counter("DESCRIPTORS", 4)
    ring_reset([0, 0x01, 0x10, 0, 0, 0, 0], lambda: sc.model.write_maybe(0, 0x10, 0))
    sc.counter("MESSAGES")
    sc.counter("SECTIONS")
    for node in range(1, 9):
        sc.slice_counter("DESCRIPTORS", node)

    sc.step("slice counter clear outstanding, then a read at the first edge after release")
    sc.slice_counter("CONFLICTS", 6)
    sc.emit(OP_RING_RESET_ON)
    sc.advance(30)
    sc.ring([6, 0x01, 0x08, 0, 0, 0, 0], RING_SILENT)
    sc.advance(20)
    sc.emit(OP_RING_RESET_OFF)
    sc.read_reg(7, 0x00)
    ring_reset([6, 0x01, 0x08, 0, 0, 0, 0], lambda: sc.model.write_maybe(6, 0x08, 0))
    sc.slice_counter("DESCRIPTORS", 6)
    sc.slice_counter("DESCRIPTORS", 5)

    sc.step("ring reset with nothing outstanding, then every node")
    ring_reset()
    for node in range(9):
        sc.read_reg(node, 0x00)

    sc.step("ring_rst_n just after the last byte of a frame reached node 0, slice 7 and slice 3")
    sc.ring_reset_after([0, 0x00, 0x04, 0, 0, 0, 0])
    sc.read_reg(0, 0x00)
    sc.ring_reset_after([0, 0x01, 0x10, 0, 0, 0, 0], outcome=lambda: sc.model.write_maybe(0, 0x10, 0))
    sc.counter("MESSAGES")
    sc.ring_reset_after([8, 0x00, 0x04, 0, 0, 0, 0], delay=9)
    sc.read_reg(8, 0x00)
    sc.ring_reset_after([8, 0x01, 0x08, 0, 0, 0, 0], delay=9, outcome=lambda: sc.model.write_maybe(8, 0x08, 0))
    sc.slice_counter("DESCRIPTORS", 8)
    sc.ring_reset_after([4, 0x00, 0x08, 0, 0, 0, 0], delay=5)
    sc.read_reg(4, 0x00)

    sc.step("valid bytes on ring_in during ring_rst_n and at the two edges after it, then a frame")
    for node, address, hold in ((0, 0x00, 60), (0, 0x04, 75), (5, 0x00, 91)):
        sc.ring_reset_noise(node, address, hold)
    sc.counters(["MESSAGES", "SECTIONS", "REJ_LATE", "TIMING_ERRORS"])
    sc.read_reg(0, 0x04)
    sc.step("a jump after the CONTROL writes, then the air moves on")
    sc.strobe_to(14 * (base + 1) + 9)
    sc.advance(JUMP_SETTLE + 600)
    sc.write_reg(0, 0x44, 0)
    sc.walk(14 * (base + 1) + 12)

    sc.step("ring_rst_n with ENTRIES_PEAK above the entries in use, then with a write to it outstanding")
    sc.read_reg(4, ENTRIES_PEAK)
    ring_reset()
    for node in range(1, 9):
        sc.read_reg(node, ENTRIES_PEAK)
    ring_reset([5, 0x01, ENTRIES_PEAK, 0, 0, 0, 0], lambda: sc.model.write_maybe(5, ENTRIES_PEAK, 0))
    sc.read_reg(5, ENTRIES_PEAK)
    sc.read_reg(5, 0x04)
    return sc


# ----------------------------------------------------------------------
def run_ring():
    """Ring protocol: forwarding, unknown nodes and addresses, read-only and counter writes, gaps."""
    sc = Scenario("ring", 60000, ring_ns=FAST_RING_NS)
    base = ((3 * 10 + 2) << MU) + 1
    prologue(sc, 14 * base + 3)
    sc.step("ID of every node and frames that only pass")
    for node in range(9):
        sc.read_reg(node, 0x00)
    for node in (9, 15, 200):
        sc.ring([node, 0x00, 0x04, 0x11, 0x22, 0x33, 0x44], RING_FORWARD)
        sc.ring_sync()
    # a response frame that carries a node's own number comes back unchanged, passing that node
    # by store and forward
    sc.ring([3, 0x80, 0x04, 0x55, 0x66, 0x77, 0x88], RING_RETURN)
    sc.ring_sync()
    sc.ring([0, 0xC1, 0x04, 0x01, 0x00, 0x00, 0x00], RING_RETURN)
    sc.ring_sync()
    sc.ring([8, 0x80, 0x00, 0x01, 0x02, 0x03, 0x04], RING_RETURN)
    sc.ring_sync()

    sc.step("unknown addresses, read-only writes, CONTROL values")
    for node, address in ((0, 0x4C), (0, 0x80), (0, 0xFC), (4, 0x20), (4, 0x80)):
        sc.read_reg(node, address, 0)
        sc.write_reg(node, address, 0xDEADBEEF)
        sc.read_reg(node, address, 0)
    sc.write_reg(0, 0x00, 0x12345678)
    sc.read_reg(0, 0x00)
    sc.write_reg(5, 0x00, 0x12345678)
    sc.read_reg(5, 0x00)
    sc.write_reg(0, 0x08, 0xFFFFFFFF)
    sc.read_reg(0, 0x08)
    for value in (0, 4, 7, 3):
        sc.write_reg(0, 0x04, value)
        sc.read_reg(0, 0x04)

    sc.step("ring_rst_n one ring cycle after the last byte of a frame for node 0, released at once")
    sc.ring_reset_after([0, 0x00, 0x04, 0, 0, 0, 0], hold=2)
    sc.read_reg(0, 0x00)
    sc.ring_reset_after([0, 0x01, 0x04, 5, 0, 0, 0], hold=2, outcome=lambda: sc.model.write_maybe(0, 0x04, 5))
    sc.read_reg(0, 0x04)
    sc.write_reg(0, 0x04, 3)

    sc.step("frames with a gap are abandoned")
    sc.ring([0, 0x01, 0x04, 6, 0, 0, 0], RING_SILENT, count=3)
    sc.ring_sync()
    sc.ring([2, 0x01, 0x08, 0, 0, 0, 0], RING_SILENT, count=5)
    sc.ring_sync()
    sc.read_reg(0, 0x04)
    sc.strobe_to(14 * base + 20)
    sc.advance(JUMP_SETTLE + 8)

    sc.step("counter clear by any write")
    rng = random.Random(9)
    sections = [Section(section_id=k, beam=k, num_symbol=1, exts=[ext1(rng)]) for k in range(3)]
    sc.send(message(14 * (base + 2), sections))
    sc.send(message(14 * (base + 2), [Section(section_id=7, beam=70)]))
    sc.counters(["MESSAGES", "SECTIONS", "REJ_UNSUPPORTED", "WEIGHT_LOADS", "TIMING_ERRORS"])
    sc.write_reg(0, 0x10, 0x5A5A5A5A)
    sc.write_reg(0, 0x14, 0xFFFFFFFF)
    sc.slice_counter("DESCRIPTORS", 3)
    sc.write_reg(3, 0x08, 1)
    sc.counters(["MESSAGES", "SECTIONS", "WEIGHT_LOADS"])
    sc.slice_counter("DESCRIPTORS", 3)
    sc.slice_counter("DESCRIPTORS", 2)
    sc.read_reg(0, 0x0C)
    sc.read_reg(0, 0x08)
    for node in range(1, 9):
        sc.read_reg(node, 0x04)
    return sc


# ----------------------------------------------------------------------
def run_parser():
    """Header, truncation, malformed and skipped-extension cases, and field decoding."""
    rng = random.Random(4)
    sc = Scenario("parser", 80000, ring_ns=LOCKED_RING_NS, ring_delay_ns=0.941)
    base = ((77 * 10 + 8) << MU) + 4

    def early():
        sc.step("a section before the first strobe is late")
        sc.send(message(14 * (base + 1) + 3, [Section(section_id=0x7FF, beam=0, num_symbol=1,
                                                      exts=[ext1(rng)])]))
        sc.counters(["REJ_LATE", "WEIGHT_LOADS"])
        sc.read_reg(0, 0x08)

    prologue(sc, 14 * base + 6, sparse=True, before=early)
    first = 14 * (base + 1)

    def load(beam, width=9, **section):
        return Section(section_id=0x500 + beam, beam=beam, exts=[ext1(rng, width)], **section)

    sc.step("weights of several widths, extension 6 patterns, type 3, partial last beats")
    sc.send(message(first, [load(1, 1, start_prb=0, num_prb=10, num_symbol=3),
                            load(2, 5, start_prb=10, num_prb=10, num_symbol=3),
                            load(3, 12, start_prb=20, num_prb=10, num_symbol=3),
                            load(4, 16, start_prb=30, num_prb=10, num_symbol=3),
                            load(5, 9, start_prb=40, num_prb=0, num_symbol=1,
                                 re_mask=0x0F0)]))
    sc.send(message(first + 1, [
        Section(section_id=0x601, beam=1, start_prb=100, num_prb=48, re_mask=0x3C3, num_symbol=2,
                exts=[Ext6(rbg_size_code=1, rbg_mask=0x0F0F0F0, symbol_mask=0x0002)]),
        Section(section_id=0x602, beam=2, start_prb=150, num_prb=60, re_mask=0x111, num_symbol=2,
                exts=[ExtOther(11, 3), Ext6(rbg_size_code=4, rbg_mask=0x5555, symbol_mask=0x3FFF)]),
        Section(section_id=0x603, beam=3, start_prb=210, num_prb=60, re_mask=0x222, num_symbol=1,
                exts=[ExtOther(20, 1), ExtOther(31, 2)])], section_type=3))
    sc.send(message(first + 2, [Section(section_id=0x604, beam=4, start_prb=240, num_prb=33, num_symbol=1)],
                    trailer=bytes([0xEE] * 5)))
    sc.send(message(first + 2, [], number_of_sections=0))
    sc.send(message(first + 2, [], number_of_sections=0, section_type=3))
    sc.send(message(first + 2, [
        Section(section_id=0x605, beam=5, start_prb=180, num_prb=4, num_symbol=1),
        Section(section_id=0x606, beam=4, start_prb=190, num_prb=4, num_symbol=1, exts=[ExtOther(25, 1)])],
        section_type=3))
    sc.send(message(first + 2, [
        Section(section_id=0x607, beam=3, start_prb=200, num_prb=30, num_symbol=2,
                exts=[ExtOther(9, 1), Ext6(rbg_size_code=2, rbg_mask=0x2AAB, symbol_mask=0x0004)]),
        Section(section_id=0x608, beam=2, start_prb=232, num_prb=8, num_symbol=1, exts=[ExtOther(26, 1)])]))

    sc.step("header errors")
    good = [Section(section_id=0x700, beam=1, start_prb=250, num_prb=2, num_symbol=1)]
    for fields in ({"revision": 2}, {"concatenation": 1}, {"message_type": 0}, {"payload_version": 2},
                   {"section_type": 5}, {"cut": 12}, {"cut": 16}, {"section_type": 3, "cut": 19}):
        sc.send(message(first + 3, good, **fields))

    sc.step("truncated: section fields, extension 6, skipped extension, weights")
    two = [Section(section_id=0x710, beam=2, start_prb=260, num_prb=3, num_symbol=1),
           Section(section_id=0x711, beam=3, start_prb=263, num_prb=3, num_symbol=1)]
    sc.send(message(first + 3, two, cut=28))
    sc.send(message(first + 3, [Section(section_id=0x712, beam=1, start_prb=266, num_prb=1, num_symbol=1,
                                        exts=[Ext6(2, 0xFF)])], cut=29))
    sc.send(message(first + 3, [Section(section_id=0x713, beam=1, start_prb=267, num_prb=1, num_symbol=1,
                                        exts=[ExtOther(12, 4)])], cut=30))
    sc.send(message(first + 4, [load(20, start_prb=0, num_prb=1, num_symbol=1)], cut=90))

    sc.step("malformed extensions")
    # trailing bytes keep the bad field out of the last beat, where fh_tlast would also end the message
    tail = bytes(16)
    bad = [Ext1(weights(rng, 9), comp_meth=2), Ext1(weights(rng, 9), ext_len=36), Ext6(1, 1, ext_len=3),
           Ext6(0, 1), Ext6(1, 1, repetition=1), ExtOther(20, 0)]
    for index, ext in enumerate(bad):
        sc.send(message(first + 4, [Section(section_id=0x720 + index, beam=21, start_prb=5, num_prb=1,
                                            num_symbol=1, exts=[ext])], trailer=tail))
    sc.send(message(first + 4, [Section(section_id=0x730, beam=22, start_prb=5, num_prb=1, num_symbol=1,
                                        exts=[ext1(rng), ext1(rng)])], trailer=tail))
    sc.send(message(first + 4, [Section(section_id=0x731, beam=1, start_prb=5, num_prb=1, num_symbol=1,
                                        exts=[Ext6(1, 1), ExtOther(9, 1), Ext6(2, 3)])], trailer=tail))
    sc.send(message(first + 5, [Section(section_id=0x732, beam=1, start_prb=6, num_prb=2, num_symbol=1),
                                Section(section_id=0x733, beam=23, num_symbol=1,
                                        exts=[ext1(rng), Ext6(0, 1)])], trailer=tail))

    sc.step("back to back after errors, then reads of every symbol")
    sc.send(message(first + 5, [Section(section_id=0x740, beam=3, start_prb=8, num_prb=2, num_symbol=1)]))
    sc.counters(["MESSAGES", "ERR_HEADER", "ERR_TRUNCATED", "ERR_MALFORMED", "EXT_SKIPPED", "SECTIONS",
                 "WEIGHT_LOADS", "REJ_NO_WEIGHTS", "REJ_LATE"])
    sc.slice_counter("WEIGHT_DROPS", 1)
    sc.slice_counter("WEIGHT_WORDS", 2)
    sc.walk(first + 6, period=300)
    sc.slice_counter("CONFLICTS", 5)
    sc.step("every counter of every node")
    sc.sweep()
    return sc


# ----------------------------------------------------------------------
def modulo_cases(sc, single):
    """First symbols behind the air and ahead of it by about half the frame cycle."""
    air = sc.model.air
    cycle = sc.model.frame_cycle
    half = cycle // 2
    for distance in (-28, -14 * 40, 14 * 3, half - 1, half, half + 1, half + 14, cycle - 3):
        single((air + distance) % cycle, beam=2)


def run_window():
    """Admission rules and their order, strobe steps, frame wrap and a change of mu."""
    rng = random.Random(5)
    sc = Scenario("window", 90000, ring_ns=FAST_RING_NS)
    last_slot = (2560 << MU) - 1
    base = last_slot - 1
    prologue(sc, 14 * base + 4)
    now = 14 * base + 4

    def single(symbol, **section):
        fields = {"section_id": 0x100, "beam": 1, "start_prb": 0, "num_prb": 4, "num_symbol": 1}
        fields.update(section)
        sc.send(message(symbol, [Section(**fields)]))
        sc.advance(4)

    sc.step("unsupported fields")
    for fields in ({"beam": 64}, {"start_prb": 273}, {"start_prb": 270, "num_prb": 4}, {"num_symbol": 0},
                   {"num_symbol": 15}, {"rb": 1}, {"sym_inc": 1}, {"beam": 0x7FFF}):
        single(now + 10, **fields)
    single(14 * (base + 1) + 10, num_symbol=5)
    wrong_start = Message(start_symbol=14, sections=[Section(0x101, beam=1)], **slot_fields(base + 1, MU))
    sc.send(wrong_start.to_bytes())
    frame = slot_fields(base + 1, MU)["frame"]
    for subframe, slot in ((10, 0), (15, 7), (9, 8), (0, 63)):
        odd = Message(frame=frame, subframe=subframe, slot=slot, start_symbol=5,
                      sections=[Section(0x102, beam=1, num_prb=4)])
        sc.send(odd.to_bytes())
        sc.advance(4)

    sc.step("late, out of window, and the rule order")
    single(now + 2)
    single(now)
    single(now - 5)
    single(14 * (base + 2) + 1)
    single(now + 1, beam=64)
    modulo_cases(sc, single)
    sc.step("weights late, beam reloaded, no weights")
    single(now + 6, exts=[ext1(rng)])
    single(14 * (base + 1), beam=5, exts=[ext1(rng)], start_prb=0, num_prb=20, num_symbol=2)
    single(14 * (base + 1) + 2, beam=5, exts=[ext1(rng)])
    single(14 * (base + 1) + 3, beam=6)
    single(14 * (base + 1) + 4, beam=5, start_prb=20, num_prb=20, num_symbol=2)
    sc.counters(["REJ_UNSUPPORTED", "REJ_LATE", "REJ_WINDOW", "REJ_WEIGHTS_LATE", "REJ_BEAM_RELOADED",
                 "REJ_NO_WEIGHTS", "SECTIONS", "WEIGHT_LOADS"])

    sc.step("repeated strobe, strobes with fields out of range, dropped strobe, walk across the frame wrap")
    sc.advance(300)
    sc.strobe_to(now)
    sc.advance(200)
    sc.write_reg(0, 0x44, 0)
    odd = sym_time(base, 5, MU)
    for time in ((odd & ~0x3C00) | (10 << 10), (odd & ~0x3C00) | (15 << 10), (odd & ~0x3F0) | (8 << 4),
                 (odd & ~0xF) | 14, (odd & ~0xF) | 15):
        sc.strobe(time)
        sc.advance(40)
    sc.counter("TIMING_ERRORS")
    sc.read_reg(0, 0x0C)
    sc.walk(now + 3)
    sc.wait_written(now + 6, 300)
    sc.strobe_to(now + 5)
    sc.advance(100)
    sc.walk(14 * last_slot + 2)
    sc.step("load for slot 0 of frame 0 in the last slot of frame 255")
    loads = [Section(section_id=0x200 + beam, beam=beam, start_prb=20 * beam, num_prb=20,
                     num_symbol=3, exts=[ext1(rng)]) for beam in range(6)]
    sc.send(message(14 * (last_slot + 1), loads))
    sc.send(message(14 * last_slot + 12, [Section(section_id=0x210, beam=5, start_prb=150, num_prb=10,
                                                  num_symbol=2)]))
    sc.walk(14 * (last_slot + 1) + 2)
    sc.read_reg(0, 0x0C)
    sc.counters(["TIMING_ERRORS", "SECTIONS", "REJ_LATE"])

    sc.step("jump of five")
    wrap = 14 * (last_slot + 1) % sc.model.frame_cycle
    sc.strobe_to(wrap + 7)
    sc.advance(JUMP_SETTLE + 600)
    single(wrap + 12, beam=2)
    sc.step("backward jump")
    sc.strobe_to(wrap + 3)
    sc.advance(JUMP_SETTLE + 600)
    sc.counters(["TIMING_ERRORS", "REJ_NO_WEIGHTS"])
    sc.step("late by the modulo rule with the air in the first half of the frame cycle")
    modulo_cases(sc, single)
    sc.counters(["REJ_LATE", "REJ_WINDOW", "SECTIONS"])
    for node in (1, 8):
        sc.read_reg(node, 0x04)

    sc.step("both O-RAN slot boundaries, symbols 12, 13, 0 and 1")
    start = wrap + 3
    loads = [Section(section_id=0x300 + beam, beam=beam, start_prb=30 * beam, num_prb=30, num_symbol=14,
                     exts=[ext1(rng)]) for beam in range(3)]
    sc.send(message(14 * ((start // 14) + 1), loads))
    sc.walk(14 * ((start // 14) + 1) + 9)
    credits_back(sc)
    nxt = (start // 14) + 2
    loads = [Section(section_id=0x310 + beam, beam=beam, start_prb=30 * beam + 90, num_prb=30, num_symbol=14,
                     exts=[ext1(rng)]) for beam in range(3)]
    sc.send(message(14 * nxt, loads))
    sc.walk(14 * nxt + 2)

    sc.step("mu 4, written as 6, with an O-RAN slot count above 32,767")
    sc.write_reg(0, 0x04, 6)
    sc.read_reg(0, 0x04)
    base4 = ((230 * 10 + 5) << 4) + 13
    sc.strobe_to(14 * base4 + 5)
    sc.advance(JUMP_SETTLE + 600)
    sc.counter("TIMING_ERRORS")
    sc.read_reg(0, 0x0C)
    sc.write_reg(0, 0x44, 0)
    sc.strobe(sym_time(base4, 6, 4) | (16 << 4))
    sc.advance(40)
    odd = Message(frame=230, subframe=5, slot=16, start_symbol=9, sections=[Section(0x3FF, beam=1)])
    sc.send(odd.to_bytes())
    loads = [Section(section_id=0x400 + beam, beam=beam, start_prb=50 * beam, num_prb=50, num_symbol=2,
                     exts=[ext1(rng)]) for beam in range(2)]
    sc.send(message(14 * (base4 + 1), loads, mu=4))
    sc.walk(14 * (base4 + 1) + 2)
    sc.read_reg(0, 0x0C)
    sc.counters(["TIMING_ERRORS", "SECTIONS", "WEIGHT_LOADS", "REJ_UNSUPPORTED"])

    sc.step("mu 0")
    sc.write_reg(0, 0x04, 0)
    base0 = 255 * 10 + 8
    sc.strobe_to(14 * base0 + 9)
    sc.advance(JUMP_SETTLE + 600)
    sc.write_reg(0, 0x44, 0)
    loads = [Section(section_id=0x500 + beam, beam=beam, start_prb=70 * beam, num_prb=70, num_symbol=3,
                     exts=[ext1(rng)]) for beam in range(3)]
    sc.send(message(14 * (base0 + 1), loads, mu=0))
    sc.walk(14 * (base0 + 1) + 3)
    sc.read_reg(0, 0x0C)
    sc.counters(["TIMING_ERRORS", "SECTIONS", "WEIGHT_LOADS", "REJ_LATE", "REJ_WINDOW"])

    # at mu 1 the walk crosses the middle of the frame cycle, at mu 2 a frame boundary
    for mu, frame, subframe in ((1, 127, 9), (2, 201, 9)):
        sc.step("mu %d, across the last slot of a subframe" % mu)
        sc.write_reg(0, 0x04, mu)
        slots = ((frame * 10 + subframe) << mu) + (1 << mu) - 1
        sc.strobe_to(14 * slots + 10)
        sc.advance(JUMP_SETTLE + 600)
        odd = Message(frame=frame, subframe=subframe, slot=1 << mu, start_symbol=12,
                      sections=[Section(0x3FE, beam=1)])
        sc.send(odd.to_bytes())
        loads = [Section(section_id=0x600 + beam, beam=beam, start_prb=90 * beam, num_prb=90, num_symbol=2,
                         exts=[ext1(rng)]) for beam in range(3)]
        sc.send(message(14 * (slots + 1), loads, mu=mu))
        sc.send(message(14 * slots + 13, [Section(section_id=0x610, beam=1, start_prb=5, num_prb=9)], mu=mu))
        sc.walk(14 * (slots + 1) + 1)
        sc.read_reg(0, 0x0C)
    sc.counters(["TIMING_ERRORS", "SECTIONS", "REJ_UNSUPPORTED", "REJ_NO_WEIGHTS"])
    return sc


# ----------------------------------------------------------------------
def run_conflict():
    """Two beams on one PRB, same-beam masks, extension 6 groups, PRBs above 272."""
    rng = random.Random(6)
    sc = Scenario("conflict", 60000, ring_ns=LOCKED_RING_NS)
    base = ((55 * 10 + 0) << MU) + 0
    prologue(sc, 14 * base + 9, sparse=True)
    target = 14 * (base + 1)

    sc.step("weights for beams 3, 9 and 12")
    loads = [Section(section_id=0x10 + beam, beam=beam, start_prb=200 + beam, num_prb=1, num_symbol=1,
                     exts=[ext1(rng)]) for beam in (3, 9, 12)]
    sc.send(message(target + 5, loads))

    sc.step("PDSCH on beam 3 and CSI-RS on beam 9 in one PRB range")
    sc.send(message(target, [Section(section_id=0x21, beam=3, start_prb=10, num_prb=20, re_mask=0xF3F,
                                     num_symbol=3)]))
    sc.send(message(target + 1, [Section(section_id=0x22, beam=9, start_prb=20, num_prb=20, re_mask=0x0C0,
                                         num_symbol=2)]))
    sc.step("same beam, disjoint and overlapping masks")
    sc.send(message(target, [Section(section_id=0x31, beam=12, start_prb=100, num_prb=10, re_mask=0xF00,
                                     num_symbol=1),
                             Section(section_id=0x32, beam=12, start_prb=105, num_prb=10, re_mask=0x00F,
                                     num_symbol=1),
                             Section(section_id=0x33, beam=12, start_prb=108, num_prb=10, re_mask=0x0FF,
                                     num_symbol=1),
                             Section(section_id=0x34, beam=3, start_prb=112, num_prb=4, re_mask=0xF00,
                                     num_symbol=1)]))
    sc.step("extension 6 with every group size and a symbol mask")
    sections = []
    # bits 0 and 1 lie below startSymbolId and claim symbols 0 and 1
    for index, code in enumerate(range(1, 8)):
        groups = Ext6(code, 0x9A5A5A5 >> index, symbol_mask=0x01C3 ^ (1 << (6 + index % 3)))
        sections.append(Section(section_id=0x40 + index, beam=(3, 9, 12)[index % 3],
                                start_prb=130 + 20 * index, num_prb=0 if index == 6 else 20,
                                re_mask=0x555, num_symbol=3, exts=[groups]))
    sc.send(message(target + 6, sections))
    sc.send(message(target + 8, [Section(section_id=0x50, beam=9, start_prb=272, num_prb=1, num_symbol=1),
                                 Section(section_id=0x51, beam=12, start_prb=0, num_prb=0, re_mask=0x001,
                                         num_symbol=1)]))

    sc.step("read every symbol, explicit reads above PRB 272")
    sc.walk(target + 1, period=400)
    for prb in (272, 273, 300, 511):
        sc.read(0xFF, sc.model.air % 4, prb)
        sc.advance(1)
    sc.reads(0x00)
    for slot in range(4):
        for prb in range(273, 512):
            sc.read(0xFF, slot, prb)
            sc.advance(1)
    sc.reads(0xFF)
    sc.walk(target + 10, period=320)
    sc.counters(["SECTIONS", "WEIGHT_LOADS"])
    sc.step("every counter of every node")
    sc.sweep()
    return sc


# ----------------------------------------------------------------------
def run_entries():
    """DESC_DEPTH + 1 sections and a message on the next beat, credits, weights without an entry."""
    rng = random.Random(7)
    sc = Scenario("entries", 90000, ring_ns=LOCKED_RING_NS)
    base = ((9 * 10 + 9) << MU) + 2
    prologue(sc, 14 * base + 2)
    depth = sc.depth
    target = 14 * (base + 1)

    sc.step("weights for beam 0, its entry freed before the burst")
    sc.send(message(target, [Section(section_id=1, beam=0, start_prb=272, num_prb=1, num_symbol=1,
                                     exts=[ext1(rng)])]))
    sc.walk(target - 1, period=150)
    credits_back(sc)
    for node in range(1, 9):
        sc.read_reg(node, ENTRIES_PEAK)
    for node, value in ((2, 0), (4, 0xFFFFFFFF), (6, 0x13), (8, 0x3F)):
        sc.write_reg(node, ENTRIES_PEAK, value)
    sc.read_reg(2, ENTRIES_PEAK)

    sc.step("DESC_DEPTH + 1 one-beat sections, the next message on the very next beat")
    burst = [Section(section_id=0x100 + index, beam=0, start_prb=index, num_prb=1, num_symbol=12)
             for index in range(depth + 1)]
    sc.send(message(target + 2, burst))
    follow = [Section(section_id=0x200, beam=0, start_prb=100, num_prb=1, num_symbol=1),
              Section(section_id=0x201, beam=0, start_prb=101, num_prb=1, num_symbol=1)]
    sc.send(message(target + 3, follow))
    sc.counters(["SECTIONS", "REJ_NO_ENTRY", "MESSAGES", "ERR_TRUNCATED", "ERR_HEADER"])
    for node in (1, 8):
        sc.read_reg(node, 0x04)
        sc.slice_counter("DESCRIPTORS", node)
    for node in range(1, 9):
        sc.read_reg(node, ENTRIES_PEAK)

    sc.step("weights of a section with no free entry are loaded")
    sc.walk(target + 1, period=300)
    sc.send(message(target + 15, [Section(section_id=0x300, beam=1, start_prb=50, num_prb=2, num_symbol=1,
                                          exts=[ext1(rng)])]))
    sc.counters(["REJ_NO_ENTRY", "WEIGHT_LOADS"])

    sc.step("entries stay until the strobe that freezes their last symbol")
    sc.walk(target + 11, period=300)
    credits_back(sc)
    sc.read_reg(3, 0x04)
    sc.send(message(target + 15, [Section(section_id=0x301, beam=1, start_prb=52, num_prb=2, num_symbol=1)]))
    sc.counters(["REJ_NO_ENTRY"])
    sc.walk(target + 12)
    credits_back(sc, depth)
    sc.read_reg(3, 0x04)
    for node in range(1, 9):
        sc.read_reg(node, ENTRIES_PEAK)
    sc.send(message(target + 15, [Section(section_id=0x302, beam=1, start_prb=54, num_prb=2, num_symbol=1)]))
    sc.send(message(target + 16, [Section(section_id=0x303, beam=0, start_prb=56, num_prb=2, num_symbol=1)]))

    sc.step("ENTRIES_PEAK of slices 2 and 5 written while messages of late sections stream")
    late = [Section(section_id=0x310 + k, beam=0, start_prb=k, num_prb=1, num_symbol=1) for k in range(12)]
    for node in (3, 6):
        sc.write_reg(node, ENTRIES_PEAK, 0x5A5A5A5A, wait=False)
        for _ in range(6):
            sc.send(message(target + 2, late))
        sc.ring_sync()
        sc.read_reg(node, ENTRIES_PEAK)
    sc.walk(target + 16)
    sc.counters(["SECTIONS", "REJ_NO_ENTRY", "REJ_NO_WEIGHTS", "WEIGHT_LOADS"])
    sc.read_reg(3, 0x04)

    sc.step("a jump frees every descriptor")
    later = target + 14 * 2
    sc.send(message(later, [Section(section_id=0x400, beam=2, start_prb=0, num_prb=1, num_symbol=1,
                                    exts=[ext1(rng)])]))
    fill = [Section(section_id=0x500 + index, beam=2, start_prb=index, num_prb=1, num_symbol=14)
            for index in range(depth + 2)]
    sc.send(message(later, fill))
    sc.read_reg(5, 0x04)
    sc.read_reg(6, ENTRIES_PEAK)
    sc.strobe_to(later + 20)
    credits_back(sc, depth)
    sc.read_reg(5, 0x04)
    sc.read_reg(6, ENTRIES_PEAK)
    fresh = later + 29
    sc.send(message(fresh, [Section(section_id=0x600 + index, beam=3 + index, start_prb=index, num_prb=1,
                                    num_symbol=1, exts=[ext1(rng)]) for index in range(2)]))
    refill = [Section(section_id=0x700 + index, beam=3, start_prb=index, num_prb=1, num_symbol=3)
              for index in range(depth)]
    sc.send(message(fresh, refill))
    sc.counters(["SECTIONS", "REJ_NO_ENTRY", "TIMING_ERRORS"])
    sc.read_reg(5, 0x04)
    notes = peak_same_cycle(sc, rng)
    peak_core_reset(sc, rng, notes)
    return sc


def peak_same_cycle(sc, rng):
    """ENTRIES_PEAK of slice 0 read and written in every cycle around a change of the entry count, each
    beside a STATUS read at the same distance from the change."""
    slot = sc.model.air // 14 + 3
    nxt = 14 * (slot + 1)
    notes = iter(range(40))

    def lock():
        sc.read_reg(1, ENTRIES_PEAK)

    def entry(index, symbol):
        def event():
            sc.send(message(nxt + symbol, [Section(section_id=0x900 + index, beam=20 + index % 2, start_prb=index,
                                                   num_prb=1, num_symbol=1)]))
        return event

    def release():
        sc.strobe_to(sc.model.air + 1)

    sc.step("a jump, then two loads for the next slot that hold their entries to its last symbols")
    sc.strobe_to(14 * slot + 1)
    sc.advance(JUMP_SETTLE + 600)
    loads = [Section(section_id=0x800 + index, beam=20 + index, start_prb=100 + index, num_prb=1,
                     num_symbol=13 + index, exts=[ext1(rng)]) for index in range(2)]
    sc.send(message(nxt, loads))

    # The sections of the admission sweep hold entries to symbols 0 to 11 of the next slot, so that
    # every strobe of the release sweep below frees exactly one entry.
    sc.step("STATUS, then ENTRIES_PEAK after a write, read in every cycle around an admission; a write "
            "in every cycle around one")
    status = [next(notes) for _ in ALLOC_OFFSETS]
    after_write = [next(notes) for _ in ALLOC_OFFSETS]
    index = 0
    for trial, offset in enumerate(ALLOC_OFFSETS):
        symbol = min(3 * trial, 11)
        lock()
        count = sc.entries()
        sc.read_across(1, 0x04, offset, entry(index, symbol), note=status[trial], shift=8, base=count)
        index += 1
        sc.write_reg(1, ENTRIES_PEAK, 0)
        count = sc.entries()
        sc.read_across(1, ENTRIES_PEAK, offset, entry(index, min(symbol + 1, 11)), note=after_write[trial],
                       same=status[trial], base=count)
        index += 1
        lock()
        count = sc.entries()
        sc.write_across(1, ENTRIES_PEAK, 0x3F, offset, entry(index, min(symbol + 2, 11)), (count, count + 1))
        index += 1
        sc.read_reg(1, ENTRIES_PEAK)
    sc.sweep_check(status[0], status[-1])
    sc.sweep_check(after_write[0], after_write[-1])

    sc.step("STATUS read, and ENTRIES_PEAK written, in every cycle around a strobe that frees one entry")
    sc.walk(14 * slot + 12, period=300)
    status = [next(notes) for _ in RELEASE_OFFSETS]
    written = [next(notes) for _ in RELEASE_OFFSETS]
    for trial, offset in enumerate(RELEASE_OFFSETS):
        sc.wait_written(sc.model.air + 2)
        lock()
        count = sc.entries()
        sc.read_across(1, 0x04, offset, release, note=status[trial], shift=8, base=count)
        sc.wait_written(sc.model.air + 2)
        lock()
        count = sc.entries()
        sc.write_across(1, ENTRIES_PEAK, trial, offset, release, (count, count - 1))
        sc.read_reg(1, ENTRIES_PEAK, note=written[trial], same=status[trial], base=count)
        if trial == 1:
            for node in range(2, 9):
                sc.write_reg(node, ENTRIES_PEAK, node)
    sc.sweep_check(status[0], status[-1])
    sc.sweep_check(written[0], written[-1])
    for node in range(1, 9):
        sc.read_reg(node, ENTRIES_PEAK)
    return notes


def peak_core_reset(sc, rng, notes):
    """rst_n alone in mid-traffic while a read of ENTRIES_PEAK crosses into the core of slice 0, released
    in every cycle around its arrival, so that one read is the first access after the reset."""
    notes = [next(notes) for _ in RESET_HOLDS]
    sc.step("rst_n pulses of %d to %d cycles with a read of ENTRIES_PEAK on its way"
            % (RESET_HOLDS[0], RESET_HOLDS[-1]))
    for trial, hold in enumerate(RESET_HOLDS):
        sc.read_reg(1, ENTRIES_PEAK)
        sc.ring([1, 0x00, ENTRIES_PEAK, 0, 0, 0, 0], RING_ANY, 0, 0, note=notes[trial])
        sc.advance(RESET_START)
        sc.core_reset(hold)
        sc.ring_sync()
        sc.advance(sc.model.ready_window[1] - sc.cycle + 8)
        if trial == 0:
            for node in range(1, 9):
                sc.read_reg(node, ENTRIES_PEAK)
        slot = 14 * (200 + trial)
        sc.strobe_to(slot + 2)
        sc.advance(JUMP_SETTLE + 8)
        sc.send(message(slot + 14, [Section(section_id=0xA00 + trial, beam=trial, start_prb=trial, num_prb=1,
                                            num_symbol=1, exts=[ext1(rng)])]))
    sc.sweep_check(notes[0], notes[-1])
    for node in range(1, 9):
        sc.read_reg(node, ENTRIES_PEAK)


# ----------------------------------------------------------------------
def run_slots():
    """Sections just before a strobe, reads of every slot state, writes dropped at a freeze."""
    rng = random.Random(8)
    sc = Scenario("slots", 150000, ring_ns=FAST_RING_NS)
    base = ((40 * 10 + 3) << MU) + 6
    prologue(sc, 14 * base + 1)
    nxt = 14 * (base + 1)
    sc.step("weights for the next slot, then the air in it")
    loads = [Section(section_id=0x10 + beam, beam=beam, start_prb=beam, num_prb=1, num_symbol=1,
                     exts=[ext1(rng)]) for beam in range(4)]
    sc.send(message(nxt + 13, loads))
    sc.walk(nxt - 1, period=150)
    sc.walk(nxt + 1, period=300)
    air = sc.model.air

    sc.step("a section for air + 4 ending in the last cycles before a strobe")
    section = [Section(section_id=0x40, beam=2, start_prb=0, num_prb=0, re_mask=0x123, num_symbol=1)]
    data = message(air + 4, section)
    beats = (len(data) + 7) // 8
    sc.send(data, strobes={beats - 1: sym_time((air + 1) // 14, (air + 1) % 14, MU)})
    sc.step("every slice reads the clearing slot in every cycle")
    clearing = air % 4
    sc.reads(0xFF, fixed_slot=clearing)
    sc.image_off(clearing)
    sc.advance(12)
    sc.image_zero(clearing)
    sc.advance(120)
    sc.image_off(clearing)
    sc.reads(0xFF)
    sc.wait_written(air + 4)
    sc.step("reads of the frozen and the writable slot")
    frozen = (air + 2) % 4
    status, image = sc.model.symbol_image(air + 2)
    sc.load_image(frozen, air + 2, status, image)
    sc.reads(0xFF, fixed_slot=frozen)
    sc.advance(300)
    writable = (air + 3) % 4
    sc.model.run_until(sc.cycle)
    status, image = sc.model.pending_image(air + 3)
    sc.load_image(writable, air + 3, status, image)
    sc.reads(0xFF, fixed_slot=writable)
    sc.advance(300)
    status, image = sc.model.pending_image(air + 4)
    sc.load_image(clearing, air + 4, status, image)
    sc.reads(0xFF, fixed_slot=clearing)
    sc.advance(300)
    sc.reads(0xFF)
    sc.walk(air + 4, period=300)

    sc.step("writes dropped when a slot freezes early")
    air = sc.model.air
    sc.send(message(air + 3, [Section(section_id=0x50, beam=3, start_prb=0, num_prb=0, re_mask=0x777,
                                      num_symbol=1)]))
    sc.advance(30)
    sc.strobe_to(air + 2)
    sc.advance(300)
    sc.slice_counter("WRITES_DROPPED", 1)
    sc.walk(air + 3, period=300)
    sc.advance(300)
    sc.step("step of three: the symbol it opens is frozen at once")
    air = sc.model.air
    sc.send(message(air + 4, [Section(section_id=0x60, beam=1, start_prb=10, num_prb=30, num_symbol=1)]))
    sc.advance(200)
    sc.write_reg(1, 0x10, 0)
    sc.write_reg(8, 0x10, 0)
    sc.strobe_to(air + 3)
    sc.advance(300)
    sc.slice_counter("WRITES_DROPPED", 1)
    sc.slice_counter("WRITES_DROPPED", 8)
    sc.walk(air + 5, period=300)
    sc.counters(["SECTIONS", "TIMING_ERRORS"])
    stale_entries(sc, rng)
    writer_load(sc, rng)
    return sc


def stale_entries(sc, rng):
    """Entries freed because their symbol froze unwritten, at steps of 2 and 3, with many entries in use."""
    depth = sc.depth
    slot = sc.model.air // 14 + 3
    later = 14 * (slot + 1)

    sc.step("a jump, then eight loads for the next slot that hold their entries")
    sc.strobe_to(14 * slot + 8)
    sc.advance(JUMP_SETTLE + 600)
    holders = [Section(section_id=0x100 + beam, beam=beam, start_prb=beam, num_prb=1, num_symbol=1,
                       exts=[ext1(rng)]) for beam in range(10, 18)]
    sc.send(message(later + 13, holders))
    sc.walk(14 * slot + 10, period=300)
    for node in range(1, 9):
        sc.write_reg(node, 0x10, 0)

    def victims(ident, symbols):
        return [Section(section_id=ident + index, beam=10 + index, start_prb=32 * index, num_prb=30,
                        num_symbol=symbols) for index in range(8)]

    sc.step("eight sections on the slot that the last strobe reopened, frozen unwritten by a step of 2")
    sc.strobe_to(14 * slot + 11)
    sc.advance(8)
    sc.send(message(later, victims(0x200, 1)))
    sc.advance(30)
    sc.strobe_to(14 * slot + 13)
    sc.advance(300)
    sc.read_reg(6, 0x04)

    sc.step("the same over two symbols with a step of 3, which makes the reopened slot the air slot")
    sc.strobe_to(later)
    sc.advance(8)
    sc.send(message(later + 3, victims(0x300, 2)))
    sc.advance(30)
    sc.strobe_to(later + 3)
    sc.advance(300)
    for node in range(1, 9):
        sc.slice_counter("WRITES_DROPPED", node)

    sc.step("the freed entries come back as credits: DESC_DEPTH - 8 sections are admitted, one more is not")
    credits_back(sc, depth)
    fill = [Section(section_id=0x400 + index, beam=10 + index % 8, start_prb=100 + index, num_prb=1,
                    num_symbol=1) for index in range(depth - 8 + 1)]
    sc.send(message(later + 7, fill))
    sc.counters(["SECTIONS", "REJ_NO_ENTRY", "TIMING_ERRORS"])
    for node in (3, 6):
        sc.read_reg(node, 0x04)
    sc.walk(later + 6, period=300)

    sc.step("a step of 2 that freezes a slot in the middle of a full-band write")
    credits_back(sc, depth)
    air = sc.model.air
    sc.send(message(air + 3, [Section(section_id=0x500, beam=11, start_prb=0, num_prb=0, re_mask=0x0F0,
                                      num_symbol=1)]))
    sc.advance(150)
    sc.strobe_to(air + 2)
    sc.advance(300)
    sc.slice_counter("WRITES_DROPPED", 3)
    sc.walk(air + 3, period=300)

    sc.step("a jump in the middle of a full-band write counts nothing")
    credits_back(sc, depth)
    sc.write_reg(3, 0x10, 0)
    air = sc.model.air
    sc.send(message(air + 3, [Section(section_id=0x510, beam=12, start_prb=0, num_prb=0, re_mask=0x00F,
                                      num_symbol=1)]))
    # a cycle later than above, so that the two strobes meet a word write in both of its cycles
    sc.advance(151)
    sc.strobe_to(air + 7)
    sc.advance(JUMP_SETTLE + 600)
    sc.slice_counter("WRITES_DROPPED", 3)
    sc.counters(["SECTIONS", "TIMING_ERRORS"])


def writer_load(sc, rng, spacing=4200):
    """DESC_DEPTH full-band sections on one symbol, with strobes closer than the 240 kHz symbol."""
    depth = sc.depth
    slot = sc.model.air // 14 + 2
    target = 14 * (slot + 1)

    sc.step("a jump, then DESC_DEPTH full-band sections on the first symbol of the next slot")
    sc.strobe_to(14 * slot + 9)
    sc.advance(JUMP_SETTLE + 600)
    sc.write_reg(4, 0x0C, 0)
    sc.write_reg(7, 0x10, 0)
    beams = (20, 21, 22, 23)
    sections = [Section(section_id=0x800 + beam, beam=beam, start_prb=0, num_prb=0, re_mask=1 << (beam - 20),
                        num_symbol=1, exts=[ext1(rng)]) for beam in beams]
    # every third section has the first beam and ORs its mask, the others mostly conflict
    sections += [Section(section_id=0x810 + index, beam=beams[0] if index % 3 == 0 else beams[index % 4],
                         start_prb=0, num_prb=0, re_mask=(0x10 << (index % 8)) & 0xFFF, num_symbol=1)
                 for index in range(depth - len(beams))]
    sc.send(message(target, sections))
    sc.advance(100)
    for symbol in (11, 12, 13):
        sc.strobe_to(14 * slot + symbol)
        sc.advance(spacing if symbol < 13 else 300)
    sc.strobe_to(target)
    sc.advance(400)
    sc.slice_counter("CONFLICTS", 4)
    sc.slice_counter("WRITES_DROPPED", 7)
    sc.counters(["SECTIONS", "WEIGHT_LOADS", "REJ_NO_ENTRY"])


# ----------------------------------------------------------------------
def run_boundary():
    """Weights near the O-RAN slot boundary, truncated weight messages, jumps during loads."""
    rng = random.Random(10)
    sc = Scenario("boundary", 80000, ring_ns=FAST_RING_NS)
    base = ((60 * 10 + 2) << MU) + 1
    prologue(sc, 14 * (base - 8) + 3)
    weights_behind_reads(sc, rng, base - 8)

    sc.step("a jump to the slot of the boundary cases")
    sc.reads(0xFF, sparse=True)
    sc.strobe_to(14 * base + 8)
    sc.advance(JUMP_SETTLE + 600)
    nxt = 14 * (base + 1)

    sc.step("weights in symbol 11 with a strobe to 12 during the payload")
    sc.send(message(nxt + 3, [Section(section_id=0x10, beam=10, start_prb=0, num_prb=10, num_symbol=2,
                                      exts=[ext1(rng, 16)])]))
    sc.walk(14 * base + 11, period=200)
    data = message(nxt + 3, [Section(section_id=0x11, beam=11, start_prb=10, num_prb=10, num_symbol=2,
                                     exts=[ext1(rng, 16)])])
    sc.send(data, strobes=during_payload(data, sym_time(base, 12, MU)))
    sc.step("a load judged in symbol 12, then a step of 2 into the next slot, which acts as a jump")
    sc.advance(300)
    sc.wait_written(14 * base + 14)
    data = message(nxt + 4, [Section(section_id=0x12, beam=12, start_prb=20, num_prb=10, num_symbol=2,
                                     exts=[ext1(rng, 16)])])
    sc.send(data, strobes=during_payload(data, sym_time(base + 1, 0, MU)))
    sc.advance(300)
    sc.send(message(nxt + 5, [Section(section_id=0x13, beam=12, start_prb=30, num_prb=5, num_symbol=1)]))
    sc.send(message(nxt + 5, [Section(section_id=0x14, beam=11, start_prb=35, num_prb=5, num_symbol=1)]))
    sc.counters(["REJ_WEIGHTS_LATE", "REJ_NO_WEIGHTS", "WEIGHT_LOADS", "SECTIONS"])
    sc.slice_counter("WEIGHT_DROPS", 2)
    sc.walk(nxt + 6, period=300)

    sc.step("weights with the air in symbol 13")
    sc.walk(nxt + 12, period=300)
    sc.send(message(nxt + 14 + 2, [Section(section_id=0x20, beam=20, start_prb=0, num_prb=5, num_symbol=1,
                                           exts=[ext1(rng)])]))
    sc.wait_written(nxt + 14)
    sc.strobe_to(nxt + 13)
    sc.advance(100)
    sc.send(message(nxt + 14 + 3, [Section(section_id=0x21, beam=21, start_prb=5, num_prb=5, num_symbol=1,
                                           exts=[ext1(rng)])]))
    sc.counters(["REJ_WEIGHTS_LATE", "WEIGHT_LOADS"])

    sc.step("truncated weight message, then the beam loads again")
    after = nxt + 14
    sc.walk(after + 1, period=300)
    sc.send(message(14 * (base + 3) + 1, [Section(section_id=0x30, beam=30, start_prb=40, num_prb=8,
                                                  num_symbol=2, exts=[ext1(rng)])], cut=100))
    sc.send(message(14 * (base + 3) + 1, [Section(section_id=0x31, beam=30, start_prb=48, num_prb=8,
                                                  num_symbol=2, exts=[ext1(rng)])]))
    sc.send(message(14 * (base + 3) + 1, [Section(section_id=0x32, beam=31, start_prb=56, num_prb=8,
                                                  num_symbol=2, exts=[ext1(rng), Ext6(0, 1)])]))
    sc.send(message(14 * (base + 3) + 2, [Section(section_id=0x33, beam=31, start_prb=64, num_prb=8,
                                                  num_symbol=2, exts=[Ext6(2, 0xFFF), ext1(rng)])]))
    sc.counters(["ERR_TRUNCATED", "ERR_MALFORMED", "WEIGHT_LOADS", "REJ_BEAM_RELOADED"])
    sc.slice_counter("WEIGHT_DROPS", 3)

    sc.step("a jump clears the loaded bits of both tables")
    sc.send(message(14 * (base + 3) + 5, [Section(section_id=0x40, beam=40, start_prb=100, num_prb=4,
                                                  num_symbol=1, exts=[ext1(rng)])]))
    sc.advance(100)
    jump = 14 * (base + 2) + 9
    sc.wait_written(sc.model.air + 1)
    sc.strobe_to(jump)
    sc.advance(JUMP_SETTLE + 600)
    sc.send(message(14 * (base + 3) + 6, [Section(section_id=0x41, beam=40, start_prb=104, num_prb=4,
                                                  num_symbol=1)]))
    sc.send(message(14 * (base + 3) + 1, [Section(section_id=0x42, beam=30, start_prb=108, num_prb=4,
                                                  num_symbol=1)]))
    sc.step("a jump during a weight payload discards it")
    data = message(14 * (base + 3) + 3, [Section(section_id=0x43, beam=41, start_prb=112, num_prb=4,
                                                 num_symbol=1, exts=[ext1(rng, 16)])])
    sc.send(data, strobes=during_payload(data, sym_time(base + 2, 4, MU)))
    sc.advance(JUMP_SETTLE + 600)
    sc.send(message(14 * (base + 3) + 2, [Section(section_id=0x44, beam=41, start_prb=116, num_prb=4,
                                                  num_symbol=1, exts=[ext1(rng)])]))
    sc.counters(["REJ_NO_WEIGHTS", "REJ_LATE", "TIMING_ERRORS", "WEIGHT_LOADS", "SECTIONS"])
    sc.slice_counter("WEIGHT_DROPS", 4)

    sc.step("a jump during a weight payload whose message is then cut short")
    # 280 of 284 bytes, so the message ends six beats after the strobe
    data = message(14 * (base + 3) + 4, [Section(section_id=0x45, beam=42, start_prb=120, num_prb=4,
                                                 num_symbol=1, exts=[ext1(rng, 16)])], cut=280)
    sc.send(data, strobes=during_payload(data, sym_time(base + 2, 8, MU)))
    sc.advance(JUMP_SETTLE + 600)
    sc.send(message(14 * (base + 3) + 3, [Section(section_id=0x46, beam=42, start_prb=124, num_prb=4,
                                                  num_symbol=1, exts=[ext1(rng)])]))
    sc.send(message(14 * (base + 3) + 3, [Section(section_id=0x47, beam=0, start_prb=128, num_prb=4,
                                                  num_symbol=1)]))
    sc.counters(["ERR_TRUNCATED", "MESSAGES", "REJ_LATE", "REJ_BEAM_RELOADED", "REJ_NO_WEIGHTS",
                 "TIMING_ERRORS", "WEIGHT_LOADS"])
    sc.slice_counter("WEIGHT_DROPS", 6)
    sc.walk(14 * (base + 3) + 3, period=300)

    sc.step("every weight width, back to back, for the next slot")
    last = 14 * (base + 4)
    sc.strobe_to(last - 4)
    sc.advance(JUMP_SETTLE + 600)
    # exponent 0 keeps every mantissa bit visible, since nothing saturates
    sc.send(message(last, [
        Section(section_id=0x620 + width, beam=39 + width, start_prb=150 + 7 * width, num_prb=7, num_symbol=1,
                exts=[ext1(rng, width, exponent=0)]) for width in range(1, 17)]))
    sc.walk(last - 2, period=300)
    sc.wait_written(last)

    sc.step("weights in symbol 12, no load judged since, and a strobe into the next slot during the payload")
    data = message(last + 3, [Section(section_id=0x15, beam=12, start_prb=20, num_prb=10, num_symbol=1,
                                      exts=[ext1(rng, 16)])])
    sc.send(data, strobes=during_payload(data, sym_time(base + 4, 0, MU)))
    sc.advance(300)
    sc.send(message(last + 3, [Section(section_id=0x16, beam=12, start_prb=30, num_prb=5, num_symbol=1)]))
    sc.counters(["REJ_WEIGHTS_LATE", "REJ_NO_WEIGHTS", "TIMING_ERRORS", "WEIGHT_LOADS"])
    sc.slice_counter("WEIGHT_DROPS", 2)
    sc.walk(last + 1, period=300)
    return sc


def weights_behind_reads(sc, rng, slot):
    """Weight words that wait while the read port reads their table, are replaced, or meet the boundary."""
    table = (slot + 1) % 2
    beams = (50, 51, 52, 53)

    sc.step("weights of beams 50 to 53 in table %d, then a jump to the slot before the next load" % table)
    sc.send(message(14 * (slot + 1) + 4, [Section(section_id=0x50 + beam, beam=beam, start_prb=4 * beam - 180,
                                                  num_prb=4, num_symbol=1, exts=[ext1(rng)])
                                          for beam in beams]))
    sc.advance(200)
    sc.strobe_to(14 * (slot + 2) + 9)
    sc.advance(JUMP_SETTLE + 600)

    sc.step("a full-band section on the first symbol of the slot after, in table %d" % table)
    first = 14 * (slot + 3)
    sc.send(message(first, [Section(section_id=0x60, beam=54, start_prb=0, num_prb=0, re_mask=0xFFF,
                                    num_symbol=1, exts=[ext1(rng)])]))
    sc.walk(first - 3, period=300)
    sc.wait_written(first)
    sc.settle()
    status, image = sc.model.pending_image(first)
    sc.load_image(first % 4, first, status, image)

    sc.step("beams 50 to 52 loaded while every slice reads that symbol's slot: two are replaced")
    sc.write_reg(5, 0x14, 0)
    sc.read_table_start(first % 4, table)
    sc.advance(12)
    sc.send(message(first + 5, [Section(section_id=0x70 + beam, beam=beam, start_prb=3 * beam - 100, num_prb=3,
                                        num_symbol=1, exts=[ext1(rng)]) for beam in beams[:3]]))
    sc.advance(300)
    sc.read_table_stop(table)
    sc.advance(100)
    sc.slice_counter("WEIGHT_WORDS", 1)
    sc.slice_counter("WEIGHT_DROPS", 2)

    sc.step("beam 53 waits through the boundary, where its table becomes the air table")
    sc.write_reg(3, 0x18, 0)
    sc.read_table_start(first % 4, table)
    sc.advance(12)
    sc.send(message(first + 5, [Section(section_id=0x73, beam=53, start_prb=59, num_prb=3, num_symbol=1,
                                        exts=[ext1(rng)])]))
    # step by hand, so that the slot read by every slice keeps a known image
    for symbol in (first - 2, first - 1):
        sc.advance(300)
        sc.strobe_to(symbol)
        if symbol == first - 1:
            status, image = sc.model.symbol_image(first)
        else:
            status, image = sc.model.pending_image(first)
        sc.load_image(first % 4, first, status, image)
    sc.advance(300)
    sc.strobe_to(first)
    sc.advance(100)
    sc.read_table_stop(table)
    sc.advance(100)
    for node in range(1, 9):
        sc.slice_counter("WEIGHT_DROPS", node)
    sc.slice_counter("WEIGHT_WORDS", 5)
    sc.counters(["WEIGHT_LOADS", "SECTIONS", "REJ_WEIGHTS_LATE"])

    sc.step("the dropped beams still hold their old weights")
    sc.walk(first + 6, period=300)


# ----------------------------------------------------------------------
def run_jobs():
    """Writer jobs of every descriptor entry: near jobs, stale jobs behind a busy writer, beams that differ in
    one address bit, and DESCRIPTORS past 2,047."""
    rng = random.Random(11)
    sc = Scenario("jobs", 60000, ring_ns=FAST_RING_NS)
    depth = sc.depth
    base = ((123 * 10 + 4) << MU) + 2
    odd = 14 * (base + 1)
    prologue(sc, 14 * base + 9)

    sc.step("beams 0 to 15 of table 1 in pairs that differ in bit 3, mixed widths back to back")
    widths = (9, 4, 12, 16, 7, 2, 9, 13, 1, 5, 11, 16, 3, 8, 14, 6)
    loads = [Section(section_id=0x100 + beam, beam=beam, start_prb=17 * beam, num_prb=17, num_symbol=1,
                     exts=[ext1(rng, widths[beam])]) for beam in range(16)]
    sc.send(message(odd, loads))
    sc.walk(odd, period=300)
    sc.advance(300)
    for node in (1, 8):
        sc.read_reg(node, 0x04)
        sc.slice_counter("WEIGHT_WORDS", node)

    near_jobs(sc, odd, depth)
    stale_behind_stale(sc, odd + 4, depth)
    descriptor_count(sc, base + 4, depth)
    return sc


def near_jobs(sc, air, depth):
    """DESC_DEPTH sections on air + 4 and a step of 2, so that every entry holds a near job at once."""
    sc.step("DESC_DEPTH sections on air + 4, admitted into entries 0 to DESC_DEPTH - 1 in order")
    width = 273 // depth
    sections = [Section(section_id=0x200 + index, beam=(5 * index) % 16, start_prb=width * index, num_prb=width,
                        re_mask=0xFFF ^ (1 << (index % 12)), num_symbol=1) for index in range(depth)]
    sc.send(message(air + 4, sections))
    sc.step("a step of 2 makes air + 4 the near symbol, written oldest first")
    sc.strobe_to(air + 2)
    sc.walk(air + 4, period=300)
    sc.advance(300)
    for node in (1, 8):
        sc.slice_counter("WRITES_DROPPED", node)
        sc.slice_counter("CONFLICTS", node)


def stale_behind_stale(sc, air, depth):
    """Stale jobs taken back to back, one of them three symbols long, so that the writer is busy when the
    next entry's stale job is chosen."""
    old = air + 3
    sc.step("a step of 2 to old - 1, then sections on old + 3 and old + 4, the eighth also on old + 2")
    for node in range(1, 9):
        sc.write_reg(node, 0x10, 0)
    sc.strobe_to(old - 1)
    sc.advance(8)

    def victims(first, count, symbols):
        return [Section(section_id=0x300 + index, beam=index % 16, start_prb=4 * index, num_prb=4,
                        num_symbol=symbols) for index in range(first, first + count)]

    sc.send(message(old + 3, victims(0, 7, 2)))
    sc.send(message(old + 2, victims(7, 1, 3)))
    sc.send(message(old + 3, victims(8, depth - 8, 2)))
    # Both strobes come before the slots of old + 2 and old + 3 have been cleared, so no claim is written.
    sc.step("a step of 1, then a step of 3 that freezes old + 3 and old + 4 unwritten")
    sc.strobe_to(old)
    sc.advance(30)
    sc.strobe_to(old + 3)
    sc.advance(300)
    for node in range(1, 9):
        sc.slice_counter("WRITES_DROPPED", node)


def descriptor_count(sc, slot, depth):
    """More than 2,047 descriptors, DESC_DEPTH at a time, each batch freed by a jump."""
    rounds = 2048 // depth + 1
    sc.step("%d batches of DESC_DEPTH sections, each freed by a jump" % rounds)
    for node in range(1, 9):
        sc.write_reg(node, 0x08, 0)
    sc.write_reg(0, 0x14, 0)
    sc.strobe_to(14 * slot + 5)
    sc.advance(JUMP_SETTLE + 8)
    rng = random.Random(12)
    for batch in range(rounds):
        air = sc.model.air
        target = 14 * (air // 14 + 1) + 2
        sections = [Section(section_id=0x400 + batch, beam=0, start_prb=batch % 200, num_prb=1, num_symbol=1,
                            exts=[ext1(rng, 1)])]
        sections += [Section(section_id=0x480 + index, beam=0, start_prb=200 + index, num_prb=1, num_symbol=1)
                     for index in range(depth - 1)]
        sc.send(message(target, sections))
        sc.strobe_to(air + 28)
        # section k ends k beats after the first, when credit k is surely back
        sc.advance(CREDIT_LATEST - 4)
    for node in range(1, 9):
        sc.slice_counter("DESCRIPTORS", node)
    sc.counters(["SECTIONS", "REJ_NO_ENTRY", "TIMING_ERRORS"])


# ----------------------------------------------------------------------
def run_extensions():
    """Weight loads cut in their header beat, extension 6 as O-RAN defines it, two-byte extLen."""
    rng = random.Random(13)
    sc = Scenario("extensions", 30000, ring_ns=FAST_RING_NS)
    base = ((91 * 10 + 6) << MU) + 2
    prologue(sc, 14 * base + 10)
    slot = 14 * (base + 1)

    sc.step("beams 10 to 15 loaded for the next slot, each with a claim in its symbol 0")
    loads = [Section(section_id=0x100 + beam, beam=beam, start_prb=20 * (beam - 10), num_prb=20, num_symbol=1,
                     exts=[ext1(rng)]) for beam in range(10, 16)]
    sc.send(message(slot, loads))
    sc.counters(["SECTIONS", "WEIGHT_LOADS"])
    cut_header(sc, rng, slot)
    wide_length(sc, slot)
    sc.walk(slot - 1)
    credits_back(sc)
    rbg_sizes(sc, slot)
    symbol_masks(sc, slot)
    rbg_grid(sc, slot)
    sc.walk(slot + 1)
    first_of_mask(sc, slot)
    symbols_walk(sc, slot)
    symbols_below_start(sc, rng, slot + 14)
    sc.counters(["MESSAGES", "SECTIONS", "EXT_SKIPPED", "ERR_MALFORMED", "REJ_UNSUPPORTED", "REJ_LATE"])
    return sc


def load_counters(sc, nodes):
    sc.counters(["WEIGHT_LOADS", "REJ_BEAM_RELOADED"])
    for node in nodes:
        sc.slice_counter("WEIGHT_WORDS", node)
        sc.slice_counter("WEIGHT_DROPS", node)


# Beam and length of the loads cut in their header beat: the header at byte 0 of beat 3 with fh_tkeep 0x0F
# and 0xFF, at byte 4 behind a skipped extension, and a message that ends one beat after the header beat
HEADER_CUTS = ((40, 28, False), (41, 32, False), (42, 32, True), (43, 40, False))


def cut_header(sc, rng, slot):
    """Loads that fh_tlast cuts in the beat of their extension-1 header forward nothing, so the rejected
    reload of a loaded beam 40 cycles later leaves its weights alone."""
    for index, (beam, cut, skip) in enumerate(HEADER_CUTS):
        sc.step("load of beam %d cut at byte %d%s, then beam %d reloaded"
                % (beam, cut, " behind a skipped extension" if skip else "", 10 + index))
        exts = ([ExtOther(2, 1)] if skip else []) + [ext1(rng)]
        sc.send(message(slot, [Section(section_id=0x200 + beam, beam=beam, start_prb=130, num_prb=4,
                                       num_symbol=1, exts=exts)], cut=cut))
        sc.advance(40)
        sc.send(message(slot, [Section(section_id=0x210 + index, beam=10 + index, start_prb=140, num_prb=4,
                                       num_symbol=1, exts=[ext1(rng)])]))
        load_counters(sc, (1, 8))

    sc.step("beams 40 to 43 load in full: the cut loads set no loaded bit")
    sc.send(message(slot, [Section(section_id=0x220 + beam, beam=beam, start_prb=120 + 2 * (beam - 40), num_prb=2,
                                   num_symbol=1, exts=[ext1(rng)]) for beam in range(40, 44)]))
    load_counters(sc, range(1, 9))
    sc.counters(["SECTIONS", "ERR_TRUNCATED"])


def wide_length(sc, slot):
    """Extensions 11, 19 and 20 are skipped by their two-byte extLen."""
    sc.step("extensions 11, 19 and 20 of 3 words, each followed by an ordinary section")
    for index, ext_type in enumerate((11, 19, 20)):
        sc.send(message(slot, [Section(section_id=0x300 + index, beam=14, start_prb=150 + 10 * index, num_prb=5,
                                       num_symbol=1, exts=[ExtOther(ext_type, 3)]),
                               Section(section_id=0x310 + index, beam=15, start_prb=155 + 10 * index, num_prb=5,
                                       num_symbol=1)]))
    sc.counters(["MESSAGES", "EXT_SKIPPED", "SECTIONS", "ERR_MALFORMED"])

    sc.step("extLen above 255 words, and one past the end of the message")
    sc.send(message(slot, [Section(section_id=0x320, beam=14, start_prb=180, num_prb=5, num_symbol=1,
                                   exts=[ExtOther(19, 0x100), ExtOther(12, 1)])]))
    sc.send(message(slot, [Section(section_id=0x321, beam=15, start_prb=185, num_prb=5, num_symbol=1,
                                   exts=[ExtOther(20, 0x102)])]))
    sc.send(message(slot, [Section(section_id=0x322, beam=14, start_prb=190, num_prb=5, num_symbol=1,
                                   exts=[ExtOther(11, 0x100)])], cut=200))
    sc.counters(["MESSAGES", "EXT_SKIPPED", "SECTIONS", "ERR_MALFORMED", "ERR_TRUNCATED"])


# With the air in symbol 13, extension 6 sections for symbols 2 to 13 of the next slot
def rbg_sizes(sc, slot):
    sc.step("rbgSize codes 1 to 7 over PRBs 48 to 272, each in a symbol of its own")
    for code, symbol in zip(range(1, 8), (3, 4, 6, 7, 8, 10, 11)):
        groups = Ext6(code, 0x5A5A5A5 ^ (code * 0x111), symbol_mask=1 << symbol)
        sc.send(message(slot + symbol, [Section(section_id=0x400 + code, beam=14 + code % 2, start_prb=48,
                                                num_prb=225, num_symbol=1, exts=[groups])]))
    sc.counters(["MESSAGES", "SECTIONS", "ERR_MALFORMED"])


def symbol_masks(sc, slot):
    sc.step("symbolMask bits 2, 5 and 9 with numSymbol 1; numSymbol 0 and 15 with bits below startSymbolId 12")
    sc.send(message(slot + 2, [Section(section_id=0x410, beam=14, start_prb=40, num_prb=20, num_symbol=1,
                                       exts=[Ext6(1, 0xFFFFFFF, symbol_mask=0x0224)])]))
    sc.send(message(slot + 12, [Section(section_id=0x411, beam=15, start_prb=100, num_prb=10, num_symbol=0,
                                        exts=[Ext6(1, 0xFFFFFFF, symbol_mask=0x3008)]),
                                Section(section_id=0x412, beam=15, start_prb=110, num_prb=10, num_symbol=15,
                                        exts=[Ext6(1, 0xFFFFFFF, symbol_mask=0x2FFC)])]))
    sc.step("an empty symbolMask, and startSymbolId 14 with every bit set")
    sc.send(message(slot + 10, [Section(section_id=0x413, beam=14, start_prb=0, num_prb=4, num_symbol=1,
                                        exts=[Ext6(1, 1, symbol_mask=0x0000)])]))
    sc.send(Message(start_symbol=14, **slot_fields(slot // 14),
                    sections=[Section(section_id=0x414, beam=14, start_prb=4, num_prb=4, num_symbol=1,
                                      exts=[Ext6(1, 1, symbol_mask=0x3FFF)])]).to_bytes())
    sc.counters(["SECTIONS", "REJ_UNSUPPORTED"])


def rbg_grid(sc, slot):
    sc.step("RBG grid from PRB 0: code 2 at PRB 9, bit 27, code 7 at PRB 250, code 3 at PRB 160")
    sc.send(message(slot + 12, [Section(section_id=0x420, beam=14, start_prb=9, num_prb=8, num_symbol=1,
                                        exts=[Ext6(2, 0x5053565, symbol_mask=1 << 12)])]))
    sc.send(message(slot + 13, [
        Section(section_id=0x421, beam=15, start_prb=5, num_prb=100, num_symbol=1,
                exts=[Ext6(2, 0x8000001, symbol_mask=1 << 13)]),
        Section(section_id=0x422, beam=14, start_prb=250, num_prb=0, num_symbol=1,
                exts=[Ext6(7, 0x5, symbol_mask=1 << 13)]),
        Section(section_id=0x423, beam=15, start_prb=160, num_prb=30, num_symbol=1,
                exts=[Ext6(3, 0x2B, symbol_mask=1 << 13)])]))
    sc.counters(["SECTIONS", "MESSAGES"])


def first_of_mask(sc, slot):
    """Rule 2 judges the first symbol of the mask, not startSymbolId."""
    sc.step("with the air in symbol 1, startSymbolId 3 and symbolMask bit 10, then startSymbolId 4 and bit 3")
    sc.send(message(slot + 3, [Section(section_id=0x430, beam=15, start_prb=0, num_prb=4, num_symbol=1,
                                       exts=[Ext6(1, 1, symbol_mask=1 << 10)])]))
    sc.send(message(slot + 4, [Section(section_id=0x431, beam=14, start_prb=4, num_prb=4, num_symbol=1,
                                       exts=[Ext6(1, 1, symbol_mask=1 << 3)])]))
    sc.counters(["SECTIONS", "REJ_LATE"])


def symbols_walk(sc, slot):
    """Every PRB of the slot read back, and STATUS up to symbol 9: an entry is freed at the strobe that
    freezes the last symbol of its mask."""
    sc.step("walk through the slot with STATUS in symbols 2 to 9")
    for symbol in range(2, 10):
        sc.walk(slot + symbol)
        sc.read_reg(1, 0x04)
    sc.walk(slot + 14)


def symbols_below_start(sc, rng, slot):
    """Sections of the next slot whose symbolMask bits lie on both sides of startSymbolId, read back in
    every symbol, with STATUS as their entries are freed."""
    sc.walk(slot + 1)
    following = slot + 14
    sc.step("beam 3 loaded for the next slot, with the air in symbol 1")
    sc.send(message(following + 13, [Section(section_id=0x440, beam=3, start_prb=272, num_prb=1, num_symbol=1,
                                             exts=[ext1(rng)])]))
    sc.step("startSymbolId 12 with symbolMask bits 0 and 13, startSymbolId 6 with bits 3 and 8")
    sc.send(message(following + 12, [Section(section_id=2, beam=3, start_prb=200, num_prb=8, re_mask=0x229,
                                             num_symbol=2, exts=[Ext6(2, 0xFFFFFFF, symbol_mask=0x2001)])]))
    sc.send(message(following + 6, [Section(section_id=0x441, beam=3, start_prb=60, num_prb=20, num_symbol=1,
                                            exts=[Ext6(1, 0xFFFFFFF, symbol_mask=0x0108)])]))
    sc.counters(["SECTIONS", "WEIGHT_LOADS"])
    sc.step("walk through the next slot with STATUS in symbols 8, 9, 13 and after")
    for symbol in (8, 9, 13, 14):
        sc.walk(following + symbol)
        sc.read_reg(1, 0x04)


RUNS = {
    "workload": run_workload,
    "core_reset": run_core_reset,
    "ring_reset": run_ring_reset,
    "ring": run_ring,
    "parser": run_parser,
    "window": run_window,
    "conflict": run_conflict,
    "entries": run_entries,
    "slots": run_slots,
    "boundary": run_boundary,
    "jobs": run_jobs,
    "extensions": run_extensions,
}


def main(names):
    failed = False
    for name in names or list(RUNS):
        try:
            sc = RUNS[name]()
        except AmbiguousCase as error:
            print("%s: ambiguous case: %s" % (name, error))
            failed = True
            continue
        path = os.path.join(HERE, name + ".hex")
        sc.write(path)
        print("%s: %d lines, about %d cycles" % (name, len(sc.lines), sc.cycle))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
