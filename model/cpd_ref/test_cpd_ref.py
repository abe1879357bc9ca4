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
        self.assertEqual(got.ext6, {"rbg_size": 8, "rbg_mask": 0x0A5A5A5, "symbol_mask": 0x1234})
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
                 Ext6(1, 1, ext_len=3), Ext6(0, 1), Ext6(7, 1), Ext6(1, 1, repetition=1), ExtOther(20, 0)]
        for ext in cases:
            msg = Message(frame=1, subframe=0, slot=0, start_symbol=0,
                          sections=[Section(section_id=1, beam=1, exts=[ext])])
            self.assertEqual(parse_message(msg.to_bytes()).error, "malformed", ext)
        twice = Section(section_id=1, beam=1, exts=[Ext6(1, 1), Ext6(1, 1)])
        msg = Message(frame=1, subframe=0, slot=0, start_symbol=0, sections=[twice])
        self.assertEqual(parse_message(msg.to_bytes()).error, "malformed")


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


class AdmissionTest(unittest.TestCase):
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


if __name__ == "__main__":
    unittest.main()
