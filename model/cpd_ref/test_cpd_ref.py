"""Tests of the reference model on its own: python3 -m unittest discover -s model -p 'test_*.py'."""

import unittest

from cpd_ref import (AmbiguousCase, CpdModel, Ext1, Ext6, ExtOther, Message, Section, beats_of,
                     dequantize, parse_message, slice_word)
from cpd_ref.bfp import pack_field, unpack_field


def weights(seed, width):
    low = -(1 << (width - 1))
    span = 1 << width
    return [((seed * 37 + 11 * k) % span + low, (seed * 53 + 7 * k) % span + low) for k in range(64)]


def message_at(slot_count, symbol, sections, **fields):
    per = 8
    return Message(frame=(slot_count // per // 10) % 256, subframe=(slot_count // per) % 10,
                   slot=slot_count % per, start_symbol=symbol, sections=sections, **fields)


def time_of(slot_count, symbol):
    frame = (slot_count // 80) % 256
    subframe = (slot_count // 8) % 10
    return (frame << 14) | (subframe << 10) | ((slot_count % 8) << 4) | symbol


class LayoutTest(unittest.TestCase):
    def test_type1_bytes(self):
        # one section, typed byte by byte from the message layout tables
        msg = Message(frame=0x12, subframe=3, slot=5, start_symbol=2,
                      sections=[Section(section_id=0xABC, beam=0x2A, start_prb=0x105, num_prb=7,
                                        re_mask=0xF3F, num_symbol=4)])
        data = msg.to_bytes()
        self.assertEqual(data[:2], bytes([0x10, 0x02]))
        self.assertEqual(int.from_bytes(data[2:4], "big"), len(data) - 4)
        self.assertEqual(data[8:16], bytes([0x90, 0x12, 0x31, 0x42, 0x01, 0x01, 0x00, 0x00]))
        self.assertEqual(data[16:24], bytes([0xAB, 0xC1, 0x05, 0x07, 0xF3, 0xF4, 0x00, 0x2A]))

    def test_beats(self):
        beats = beats_of(bytes(range(21)))
        self.assertEqual(len(beats), 3)
        self.assertEqual(beats[0], (0x0706050403020100, 0xFF, 0))
        self.assertEqual(beats[2], (0x1413121110, 0x1F, 1))

    def test_round_trip(self):
        ext1 = Ext1(weights(3, 9), width_code=9, exponent=2)
        ext6 = Ext6(rbg_size_code=5, rbg_mask=0x0A5A5A5, symbol_mask=0x1234)
        section = Section(section_id=77, beam=12, start_prb=10, num_prb=0, re_mask=0x0C0, num_symbol=3,
                          exts=[ExtOther(11, 3), ext1, ext6])
        msg = Message(frame=255, subframe=9, slot=7, start_symbol=11, sections=[section], section_type=3)
        parsed = parse_message(msg.to_bytes())
        self.assertTrue(parsed.ok)
        got = parsed.sections[0]
        self.assertEqual((got.section_id, got.beam, got.start_prb, got.num_prb, got.re_mask, got.num_symbol),
                         (77, 12, 10, 0, 0x0C0, 3))
        self.assertEqual((got.ext6["rbg_size"], got.ext6["rbg_mask"], got.ext6["symbol_mask"]),
                         (6, 0x0A5A5A5, 0x1234))
        self.assertEqual(got.ext1["width"], 9)
        self.assertEqual(len(got.ext1["field"]), 144)
        self.assertEqual(len(got.skipped), 1)
        self.assertEqual((parsed.frame, parsed.subframe, parsed.slot, parsed.start_symbol), (255, 9, 7, 11))


class ParserErrorTest(unittest.TestCase):
    def base(self, **fields):
        return Message(frame=1, subframe=0, slot=0, start_symbol=0,
                       sections=[Section(section_id=1, beam=1), Section(section_id=2, beam=2)], **fields)

    def test_headers(self):
        for fields in ({"revision": 2}, {"concatenation": 1}, {"message_type": 0},
                       {"payload_version": 2}, {"section_type": 5}, {"cut": 15}):
            parsed = parse_message(self.base(**fields).to_bytes())
            self.assertEqual(parsed.error, "header", fields)
        self.assertTrue(parse_message(self.base().to_bytes()).ok)

    def test_truncated_keeps_earlier_sections(self):
        parsed = parse_message(self.base(cut=30).to_bytes())
        self.assertEqual(parsed.error, "truncated")
        self.assertTrue(parsed.sections[0].complete)
        self.assertFalse(parsed.sections[1].complete)

    def test_malformed(self):
        cases = [Ext1(weights(1, 9), comp_meth=2), Ext1(weights(1, 9), ext_len=36),
                 Ext6(1, 1, ext_len=3), Ext6(0, 1), Ext6(1, 1, repetition=1), ExtOther(20, 0), ExtOther(9, 0)]
        for ext in cases:
            msg = Message(frame=1, subframe=0, slot=0, start_symbol=0,
                          sections=[Section(section_id=1, beam=1, exts=[ext])])
            self.assertEqual(parse_message(msg.to_bytes()).error, "malformed", ext)
        twice = Section(section_id=1, beam=1, exts=[Ext6(1, 1), Ext6(1, 1)])
        msg = Message(frame=1, subframe=0, slot=0, start_symbol=0, sections=[twice])
        self.assertEqual(parse_message(msg.to_bytes()).error, "malformed")


class ExtensionTest(unittest.TestCase):
    def parse(self, exts, **fields):
        msg = Message(frame=1, subframe=0, slot=0, start_symbol=0,
                      sections=[Section(section_id=1, beam=1, exts=exts), Section(section_id=2, beam=2)], **fields)
        return msg, parse_message(msg.to_bytes())

    def test_two_byte_length(self):
        for ext_type in (11, 19, 20):
            msg, parsed = self.parse([ExtOther(ext_type, 3)])
            data = msg.to_bytes()
            self.assertEqual(data[24:27], bytes([ext_type, 0x00, 0x03]))
            self.assertTrue(parsed.ok)
            self.assertEqual(parsed.sections[0].skipped, [(24, 35)])
            self.assertEqual(parsed.sections[1].start, 36)
        msg, parsed = self.parse([ExtOther(19, 0x100), ExtOther(12, 2)])
        self.assertTrue(parsed.ok)
        self.assertEqual(parsed.sections[0].skipped, [(24, 24 + 1024 - 1), (1048, 1055)])

    def test_two_byte_length_past_the_end(self):
        msg, parsed = self.parse([ExtOther(20, 0x100)], cut=300)
        self.assertEqual(parsed.error, "truncated")
        self.assertEqual(parsed.error_offset, 299)

    def test_rbg_sizes(self):
        for code, size in zip(range(1, 8), (1, 2, 3, 4, 6, 8, 16)):
            msg, parsed = self.parse([Ext6(code, 1)])
            self.assertTrue(parsed.ok)
            self.assertEqual(parsed.sections[0].ext6["rbg_size"], size)


class WeightTest(unittest.TestCase):
    def test_dequantize(self):
        self.assertEqual(dequantize(255, 7), 32640)
        self.assertEqual(dequantize(255, 8), 32767)
        self.assertEqual(dequantize(-256, 7), -32768)
        self.assertEqual(dequantize(-256, 8), -32768)
        self.assertEqual(dequantize(-1, 0), -1)

    def test_packing(self):
        field = pack_field([(-1, 0)] * 64, 1)
        self.assertEqual(field[:2], bytes([0xAA, 0xAA]))
        pairs = weights(5, 12)
        flat = unpack_field(pack_field(pairs, 12), 12, 128)
        self.assertEqual(flat[:4], [pairs[0][0], pairs[0][1], pairs[1][0], pairs[1][1]])

    def test_slice_word(self):
        pairs = [(k, -k) for k in range(64)]
        word = slice_word(pack_field(pairs, 9), 9, 1, 2)
        # slice 2 holds TRX 16 to 23; TRX 17 is a = 1
        self.assertEqual((word >> 32) & 0xFFFF, 34)
        self.assertEqual((word >> 48) & 0xFFFF, (-34) & 0xFFFF)


class AirInSlot:
    """The air in symbol 5 of a slot, every slice ready."""

    def setUp(self):
        self.model = CpdModel(24)
        self.model.core_reset(0, 10)
        self.slot = 8000
        self.model.add_strobe(400, time_of(self.slot, 5))
        self.model.run_until(400)
        self.cycle = 500

    def send(self, msg):
        self.model.add_message(self.cycle, msg.to_bytes())
        self.cycle += 200
        self.model.run_until(self.cycle)
        return self.model.log[-1]

    def outcome(self, slot_count, symbol, section):
        self.send(message_at(slot_count, symbol, [section]))
        return [item for item in self.model.log if item[1] == "section"][-1][3]


class AdmissionTest(AirInSlot, unittest.TestCase):
    def test_rules(self):
        self.assertEqual(self.outcome(self.slot, 7, Section(1, beam=1)), "late")
        self.assertEqual(self.outcome(self.slot, 8, Section(1, beam=64)), "unsupported")
        self.assertEqual(self.outcome(self.slot + 2, 0, Section(1, beam=1)), "window")
        self.assertEqual(self.outcome(self.slot, 9, Section(1, beam=1)), "no_weights")
        self.assertEqual(self.outcome(self.slot, 9, Section(1, beam=1, exts=[Ext1(weights(1, 9))])),
                         "weights_late")
        self.assertEqual(self.outcome(self.slot + 1, 0, Section(1, beam=1, exts=[Ext1(weights(1, 9))])),
                         "admitted")
        self.assertEqual(self.outcome(self.slot + 1, 3, Section(2, beam=1, exts=[Ext1(weights(2, 9))])),
                         "beam_reloaded")
        self.assertEqual(self.outcome(self.slot + 1, 5, Section(3, beam=1)), "admitted")

    def test_entries_run_out(self):
        sections = [Section(k, beam=0, num_symbol=14) for k in range(25)]
        load = Section(99, beam=0, exts=[Ext1(weights(1, 9))], num_symbol=14)
        self.send(message_at(self.slot + 1, 0, [load] + sections))
        outcomes = [item[3] for item in self.model.log if item[1] == "section"]
        self.assertEqual(outcomes.count("admitted"), 24)
        self.assertEqual(outcomes.count("no_entry"), 2)
        self.assertEqual(self.model.counters["WEIGHT_LOADS"].lo, 1)

    def test_strobe_steps(self):
        model = self.model
        model.add_strobe(self.cycle, time_of(self.slot, 5))
        model.add_strobe(self.cycle + 300, time_of(self.slot, 7))
        model.add_strobe(self.cycle + 600, time_of(self.slot, 12))
        model.add_strobe(self.cycle + 900, time_of(self.slot, 1))
        model.run_until(self.cycle + 1000)
        self.assertEqual(model.air % 14, 1)
        self.assertEqual(model.counters["TIMING_ERRORS"].lo, 2)

    def test_strobe_fields_out_of_range(self):
        model = self.model
        air = model.air
        for time in (time_of(self.slot, 6) | (10 << 10), time_of(self.slot, 14), time_of(self.slot, 6) | (8 << 4)):
            model.add_strobe(self.cycle, time)
            self.cycle += 100
        model.run_until(self.cycle)
        self.assertEqual(model.air, air)
        self.assertEqual(model.counters["TIMING_ERRORS"].lo, 3)

    def test_section_time_out_of_range(self):
        odd = Message(frame=100, subframe=10, slot=0, start_symbol=9, sections=[Section(1, beam=1)])
        self.send(odd)
        odd = Message(frame=100, subframe=0, slot=8, start_symbol=9, sections=[Section(2, beam=1)])
        self.send(odd)
        self.assertEqual(self.model.counters["REJ_UNSUPPORTED"].lo, 2)

    def test_air_register_sixteen_bits(self):
        model = self.model
        model.write(0, 0x04, 4)
        count = (230 * 10 + 5) * 16 + 13
        time = (230 << 14) | (5 << 10) | (13 << 4) | 5
        model.add_strobe(self.cycle, time)
        model.run_until(self.cycle + 10)
        self.assertEqual(model.read(0, 0x0C), ((count << 4) | 5, (count << 4) | 5))
        self.assertEqual(model.counters["TIMING_ERRORS"].lo, 1)

    def test_words_behind_reads(self):
        model = self.model
        loads = [Section(10 + k, beam=10 + k, exts=[Ext1(weights(k, 9))]) for k in range(3)]
        table = (self.slot + 1) % 2
        model.reads_table(table, self.cycle - 10)
        self.send(message_at(self.slot + 1, 0, loads))
        model.reads_table_end(table, self.cycle)
        model.run_until(self.cycle + 10)
        self.assertEqual(model.slice_counters[1]["WEIGHT_DROPS"].lo, 2)
        self.assertEqual(model.slice_counters[1]["WEIGHT_WORDS"].lo, 1)
        self.assertNotIn((table, 10), model.weights)
        self.assertIn((table, 12), model.weights)
        self.assertEqual(model.counters["WEIGHT_LOADS"].lo, 3)

    def test_word_at_the_boundary(self):
        model = self.model
        table = (self.slot + 1) % 2
        model.reads_table(table, self.cycle - 10)
        self.send(message_at(self.slot + 1, 0, [Section(1, beam=5, exts=[Ext1(weights(1, 9))])]))
        for symbol in (8, 11, 13):
            model.add_strobe(self.cycle, time_of(self.slot, symbol))
            self.cycle += 100
        model.add_strobe(self.cycle, time_of(self.slot + 1, 0))
        model.run_until(self.cycle + 20)
        model.reads_table_end(table, self.cycle + 20)
        model.run_until(self.cycle + 40)
        self.assertEqual(model.slice_counters[1]["WEIGHT_DROPS"].lo, 1)
        self.assertEqual(model.slice_counters[1]["WEIGHT_WORDS"].hi, 0)

    def test_strobe_near_section_is_ambiguous(self):
        msg = message_at(self.slot, 8, [Section(1, beam=1)])
        self.model.add_message(self.cycle, msg.to_bytes())
        self.model.add_strobe(self.cycle + 4, time_of(self.slot, 6))
        with self.assertRaises(AmbiguousCase):
            self.model.run_until(self.cycle + 100)


class Extension6Test(AirInSlot, unittest.TestCase):
    def setUp(self):
        super().setUp()
        self.send(message_at(self.slot + 1, 0, [Section(1, beam=7, num_prb=1, exts=[Ext1(weights(7, 9))])]))

    def claimed(self, start_symbol, section):
        self.send(message_at(self.slot + 1, start_symbol, [section]))
        claims = {}
        for symbol, work in self.model.symbols.items():
            for claim in work.claims:
                if claim.section_id == section.section_id:
                    claims[symbol - 14 * (self.slot + 1)] = claim.prbs
        return [item for item in self.model.log if item[1] == "section"][-1][3], claims

    def test_symbol_mask(self):
        outcome, claims = self.claimed(2, Section(2, beam=7, start_prb=40, num_prb=20, num_symbol=1,
                                                  exts=[Ext6(1, 0xFFFFFFF, symbol_mask=0x0224)]))
        self.assertEqual(outcome, "admitted")
        self.assertEqual(sorted(claims), [2, 5, 9])
        self.assertEqual(claims[5], list(range(40, 60)))
        self.assertEqual(self.model.in_flight[-1], 14 * (self.slot + 1) + 9)

    def test_symbol_mask_below_start_and_num_symbol(self):
        for index, num_symbol in enumerate((0, 15, 1)):
            outcome, claims = self.claimed(4, Section(3 + index, beam=7, start_prb=index, num_symbol=num_symbol,
                                                      exts=[Ext6(1, 1, symbol_mask=0x1053)]))
            self.assertEqual((outcome, sorted(claims)), ("admitted", [0, 1, 4, 6, 12]))
        outcome, claims = self.claimed(12, Section(2, beam=7, start_prb=200, num_prb=8, num_symbol=2,
                                                   exts=[Ext6(2, 0xFFFFFFF, symbol_mask=0x2001)]))
        self.assertEqual((outcome, claims), ("admitted", {0: list(range(200, 208)), 13: list(range(200, 208))}))
        outcome, claims = self.claimed(10, Section(9, beam=7, exts=[Ext6(1, 1, symbol_mask=0x03FF)]))
        self.assertEqual((outcome, sorted(claims)), ("admitted", list(range(10))))
        self.assertEqual(self.model.in_flight[-1], 14 * (self.slot + 1) + 9)
        outcome, claims = self.claimed(10, Section(10, beam=7, exts=[Ext6(1, 1, symbol_mask=0)]))
        self.assertEqual((outcome, claims), ("unsupported", {}))
        outcome, _ = self.claimed(14, Section(11, beam=7, exts=[Ext6(1, 1, symbol_mask=0x3FFF)]))
        self.assertEqual(outcome, "unsupported")

    def test_first_symbol_of_the_mask_is_judged(self):
        # air in symbol 5 of the section's slot: startSymbolId 6 is late, its first masked symbol 8 is not
        for symbol in range(6, 14):
            self.model.add_strobe(self.cycle, time_of(self.slot, symbol))
            self.cycle += 100
        for symbol in range(0, 6):
            self.model.add_strobe(self.cycle, time_of(self.slot + 1, symbol))
            self.cycle += 100
        self.model.run_until(self.cycle)
        outcome, claims = self.claimed(6, Section(11, beam=7, exts=[Ext6(1, 1, symbol_mask=0x0500)]))
        self.assertEqual((outcome, sorted(claims)), ("admitted", [8, 10]))
        outcome, _ = self.claimed(6, Section(12, beam=7, exts=[Ext6(1, 1, symbol_mask=0x0040)]))
        self.assertEqual(outcome, "late")
        # startSymbolId 9 would pass, but bit 7 below it is the first symbol
        outcome, _ = self.claimed(9, Section(13, beam=7, exts=[Ext6(1, 1, symbol_mask=0x0180)]))
        self.assertEqual(outcome, "late")

    def test_weights_ahead_of_extension_6(self):
        # the weight header skips the numSymbol checks; the section's end applies them without extension 6
        outcome, claims = self.claimed(3, Section(16, beam=20, num_symbol=0,
                                                  exts=[Ext1(weights(20, 9)), Ext6(1, 1, symbol_mask=0x0018)]))
        self.assertEqual((outcome, sorted(claims)), ("admitted", [3, 4]))
        self.assertEqual(self.model.counters["WEIGHT_LOADS"].lo, 2)
        outcome, _ = self.claimed(3, Section(17, beam=21, num_symbol=0, exts=[Ext1(weights(21, 9))]))
        self.assertEqual(outcome, "unsupported")
        words = self.model.slice_counters[1]["WEIGHT_WORDS"]
        self.assertEqual((words.lo, words.hi), (2, 3))

    def test_grid_from_prb_zero(self):
        _, claims = self.claimed(3, Section(13, beam=7, start_prb=9, num_prb=8,
                                            exts=[Ext6(2, 0x5053565, symbol_mask=0x0008)]))
        self.assertEqual(claims, {3: [9, 12, 13]})
        # bit 27 is group 29 of the grid, PRBs 58 and 59; nothing above
        _, claims = self.claimed(4, Section(14, beam=7, start_prb=5, num_prb=100,
                                            exts=[Ext6(2, 0x8000001, symbol_mask=0x0010)]))
        self.assertEqual(claims, {4: [5, 58, 59]})
        _, claims = self.claimed(5, Section(15, beam=7, start_prb=250, num_prb=0,
                                            exts=[Ext6(7, 0x5, symbol_mask=0x0020)]))
        self.assertEqual(claims, {5: list(range(250, 256)) + [272]})


class CutHeaderTest(AirInSlot, unittest.TestCase):
    def load(self, section_id, beam, cut=None, skip=False):
        exts = ([ExtOther(2, 1)] if skip else []) + [Ext1(weights(beam, 9))]
        msg = message_at(self.slot + 1, 0, [Section(section_id, beam=beam, exts=exts)], cut=cut)
        return self.send(msg)

    def counts(self):
        counters = self.model.slice_counters[8]
        return counters["WEIGHT_WORDS"].lo, counters["WEIGHT_WORDS"].hi, counters["WEIGHT_DROPS"].hi

    def test_cut_in_the_header_beat(self):
        # header at byte 0 of beat 3 (fh_tkeep 0x0F and 0xFF), and at byte 4 behind a skipped extension
        for beam, cut, skip in ((40, 28, False), (41, 32, False), (42, 32, True)):
            self.assertEqual(self.load(1, beam, cut, skip)[2], "truncated")
            self.assertEqual(self.counts(), (0, 0, 0))
        for beam in (40, 41, 42):
            self.assertEqual(self.load(2, beam)[2], "ok")
        self.assertEqual(self.model.counters["WEIGHT_LOADS"].lo, 3)

    def test_cut_one_beat_later(self):
        # the first eight weight bytes end in beat 4, so its abort may or may not find a beam begun
        self.load(1, 40, 40)
        self.assertEqual(self.counts(), (0, 0, 1))
        self.assertEqual(self.model.slice_counters[8]["WEIGHT_DROPS"].lo, 0)
        self.load(2, 41, 48)
        self.assertEqual(self.counts(), (0, 0, 2))
        self.assertEqual(self.model.slice_counters[8]["WEIGHT_DROPS"].lo, 1)
        self.assertEqual(self.load(3, 41)[2], "ok")
        self.assertEqual(self.model.counters["WEIGHT_LOADS"].lo, 1)


class PeakTest(AirInSlot, unittest.TestCase):
    def setUp(self):
        super().setUp()
        # four entries whose last symbols are 0 to 3 of the next slot
        loads = [Section(k, beam=k, num_prb=1, start_prb=k, num_symbol=k + 1, exts=[Ext1(weights(k, 9))])
                 for k in range(4)]
        self.send(message_at(self.slot + 1, 0, loads))

    def strobe(self, slot, symbol):
        """Steps of one symbol up to the given one."""
        target = 14 * slot + symbol
        while self.model.air < target:
            step = self.model.air + 1
            self.model.add_strobe(self.cycle, time_of(step // 14, step % 14))
            self.cycle += 200
            self.model.run_until(self.cycle)

    def entries(self):
        return self.model.read(1, 0x04)[0] >> 8

    def claim(self, section_id, beam=0):
        return message_at(self.slot + 1, 10, [Section(section_id, beam=beam, start_prb=50 + section_id, num_prb=1)])

    def test_peak_stays_after_release(self):
        self.assertEqual(self.model.read(1, 0x1C), (4, 4))
        self.strobe(self.slot, 13)
        self.strobe(self.slot + 1, 0)
        self.assertEqual(self.entries(), 2)
        for node in range(1, 9):
            self.assertEqual(self.model.read(node, 0x1C), (4, 4))

    def test_write_sets_count_of_its_node(self):
        self.strobe(self.slot, 13)
        self.model.write(3, 0x1C, 0xFFFFFFFF)
        self.strobe(self.slot + 1, 0)
        self.assertEqual(self.model.read(3, 0x1C), (3, 3))
        self.assertEqual(self.model.read(4, 0x1C), (4, 4))
        self.send(self.claim(10))
        self.send(self.claim(11))
        self.assertEqual(self.model.read(3, 0x1C), (4, 4))
        self.send(self.claim(12))
        self.assertEqual(self.model.read(3, 0x1C), (5, 5))
        self.assertEqual(self.model.read(4, 0x1C), (5, 5))

    def test_write_beside_a_change(self):
        # beside an admission the write ends at the count after it; beside a release it may keep either
        self.model.write_during(2, 0x1C, 0, (4, 5))
        self.send(self.claim(10))
        self.assertEqual(self.model.read(2, 0x1C), (5, 5))
        self.strobe(self.slot, 13)
        self.model.write_during(2, 0x1C, 0, (4, 3))
        self.strobe(self.slot + 1, 0)
        self.assertEqual(self.entries(), 3)
        self.assertEqual(self.model.read(2, 0x1C), (3, 4))

    def test_resets(self):
        self.model.write_maybe(5, 0x1C, 0)
        self.assertEqual(self.model.read(5, 0x1C), (4, 4))
        self.strobe(self.slot, 13)
        self.model.write_maybe(5, 0x1C, 0)
        self.assertEqual(self.model.read(5, 0x1C), (3, 4))
        self.model.core_reset(self.cycle, self.cycle + 8)
        for node in range(1, 9):
            self.assertEqual(self.model.read(node, 0x1C), (0, 0))

    def test_admission_near_a_release(self):
        # a section end 4 cycles before the strobe that frees the entry of symbol 0, and one 3 cycles after
        # the strobe that frees symbol 1: either may count before or after the release
        self.strobe(self.slot, 12)
        self.model.write(1, 0x1C, 0)
        beats = len(beats_of(self.claim(10).to_bytes()))
        self.model.add_message(self.cycle - beats - 3, self.claim(10).to_bytes())
        self.model.add_strobe(self.cycle, time_of(self.slot, 13))
        self.cycle += 200
        self.model.run_until(self.cycle)
        self.assertEqual(self.entries(), 4)
        self.assertEqual(self.model.read(1, 0x1C), (4, 5))
        self.model.write(1, 0x1C, 0)
        self.model.add_strobe(self.cycle, time_of(self.slot + 1, 0))
        self.model.add_message(self.cycle + 4 - beats, self.claim(11).to_bytes())
        self.model.run_until(self.cycle + 200)
        self.assertEqual(self.entries(), 4)
        self.assertEqual(self.model.read(1, 0x1C), (4, 5))
        self.assertEqual(self.model.read(3, 0x1C), (4, 5))


if __name__ == "__main__":
    unittest.main()
