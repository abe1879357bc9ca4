#!/usr/bin/env python3
"""Parser and window unit check: cycle-level reference of admission, strobes, credits and weight forwarding.

The reference keeps the air time as the running symbol count of the interface document and applies the
admission rules in their stated order. Section events are judged in the cycle after the parser shows them,
strobes in the cycle after their input, and a section judged in the same cycle as a strobe comes before it.
"""

import os
import random
import subprocess
import sys
from collections import defaultdict

from parser_messages import build_message, random_payload, walk

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
WORK = os.environ.get('WINDOW_WORK', os.path.join(ROOT, 'build', 'top_rtl_proto', 'window'))
SOURCES = ['rtl/top/cpd_parser.v', 'rtl/top/cpd_parser_word.v', 'rtl/top/cpd_parser_decode.v',
           'rtl/top/cpd_window.v', 'tests/unit/window_tb.v']
PARSER_LATENCY = 3
ALL = 0xFF


def desc_depth():
    with open(os.path.join(ROOT, 'rtl', 'cpd_params.vh')) as handle:
        for line in handle:
            if 'DESC_DEPTH' in line and '=' in line:
                return int(line.split('=')[1].strip().rstrip(';'))
    raise ValueError('DESC_DEPTH not found')


def slot_count(frame, subframe, slot, mu):
    return (frame * 10 + subframe) * (1 << mu) + slot


def fields_of(count, symbol, mu):
    """Strobe time fields of a slot count and symbol."""
    slots = 1 << mu
    frame = (count // (10 * slots)) % 256
    subframe = (count // slots) % 10
    slot = count % slots
    return frame, subframe, slot, symbol


def strobe_word(frame, subframe, slot, symbol):
    return (frame << 14) | (subframe << 10) | (slot << 4) | symbol


class Timeline:
    def __init__(self):
        self.lines = []
        self.messages = []
        self.cursor = 0

    def line(self, index):
        while len(self.lines) <= index:
            previous = self.lines[-1] if self.lines else {'mu': 3, 'ready': ALL}
            self.lines.append({'fh': None, 'strobe': None, 'mu': previous['mu'], 'credit': 0,
                               'ready': previous['ready']})
        return self.lines[index]

    def message(self, data, at=None, gaps=None):
        start = self.cursor if at is None else at
        beat_lines = []
        position = start
        for number in range(0, len(data), 8):
            position += (gaps or {}).get(number // 8, 0)
            chunk = data[number:number + 8]
            value = 0
            for index, byte in enumerate(chunk):
                value |= byte << (8 * index)
            entry = self.line(position)
            assert entry['fh'] is None
            entry['fh'] = (value, (1 << len(chunk)) - 1, number + 8 >= len(data))
            beat_lines.append(position)
            position += 1
        self.messages.append((data, beat_lines))
        self.cursor = position
        return beat_lines

    def strobe(self, at, count, symbol, mu=3, raw=None):
        entry = self.line(at)
        entry['strobe'] = raw if raw is not None else strobe_word(*fields_of(count, symbol, mu))

    def set_mu(self, at, mu):
        for index in range(at, len(self.lines)):
            self.lines[index]['mu'] = mu
        self.line(at)['mu'] = mu

    def set_ready(self, at, mask):
        for index in range(at, len(self.lines)):
            self.lines[index]['ready'] = mask
        self.line(at)['ready'] = mask

    def credit(self, at, mask):
        self.line(at)['credit'] |= mask


def reference(timeline, depth):
    total = len(timeline.lines) + 30
    for index in range(total):
        timeline.line(index)
    lines = timeline.lines
    expect = []

    # Parser outputs by the cycle they appear
    shown = defaultdict(list)
    for data, beat_lines in timeline.messages:
        events = walk(data)
        ends = [(b, info['last_pos']) for b, kind, info in events if kind == 'end']
        for beat, kind, info in events:
            cycle = beat_lines[beat] + PARSER_LATENCY
            if kind == 'start':
                after_end = any(b == beat and last < info['pos'] for b, last in ends)
                shown[cycle].append(('start', {'after_end': after_end}))
            elif kind in ('message', 'err_header', 'err_truncated', 'err_malformed'):
                expect.append((cycle, 'EVT', kind))
            else:
                shown[cycle].append((kind, info))

    air = {'known': False, 'mu': 0, 'count': 0, 'symbol': 0, 'settle': 0}
    mu_history = {}
    jumped = False
    load_since_strobe = False
    boundary = False
    header_unready = False
    header_passed = False
    header_ahead = False
    loaded = [set(), set()]
    credit = [depth] * 8
    load_on = False
    load_info = None
    pending = {}
    kills = set()
    known_shown = False

    for cycle in range(total):
        mu_history[cycle] = air['mu'] if air['known'] else min(lines[cycle]['mu'], 4)
        ready = air['known'] and air['settle'] == 0
        if ready != known_shown:
            expect.append((cycle, 'AIR', (int(ready), air['count'] & 0x7FFF if ready else None,
                                          air['symbol'] if ready else None)))
            known_shown = ready

        # Decision stage for the event judged one cycle earlier
        admit_now = False
        forward_now = None
        if cycle - 1 in pending:
            event = pending.pop(cycle - 1)
            rules = event['rules']
            if event['kind'] == 'end':
                free = all(c > 0 for c in credit) and lines[cycle]['ready'] == ALL
                causes = ['unsupported', 'late', 'window', 'weights_late', 'beam_reloaded', 'no_weights']
                failed = [cause for cause, ok in zip(causes, rules) if not ok]
                if failed:
                    expect.append((cycle + 1, 'EVT', failed[0]))
                elif not free:
                    expect.append((cycle + 1, 'EVT', 'no_entry'))
                else:
                    admit_now = True
                    expect.append((cycle + 1, 'EVT', 'section'))
                    expect.append((cycle + 1, 'DESC', event['desc']))
                if all(rules[:5]) and event['weights']:
                    expect.append((cycle + 1, 'EVT', 'weight_load'))
                    load_since_strobe = True
            elif all(rules[:5]):
                forward_now = event
                header_passed = True

        # Weight gating of the beat shown two cycles earlier
        kill = (cycle - 1) in kills
        beat = None
        parser_abort = False
        for kind, info in shown.get(cycle - 2, []):
            if kind == 'weights':
                beat = info
            elif kind == 'abort':
                parser_abort = True
        next_load_on = load_on
        if load_on and (kill or parser_abort):
            expect.append((cycle + 1, 'WT_ABORT', None))
            next_load_on = False
        elif load_on and beat is not None:
            expect.append((cycle + 1, 'WT', (beat['data'], beat['first'], beat['last']) + load_info))
            if beat['last']:
                next_load_on = False
        if forward_now is not None and not kill:
            next_load_on = True
            load_info = forward_now['load']
        load_on = next_load_on

        # Credits at the end of the cycle
        for index in range(8):
            credit[index] += ((lines[cycle]['credit'] >> index) & 1) - int(admit_now)

        # Judge stage: events shown one cycle earlier, against this cycle's air time
        events = shown.get(cycle - 1, [])
        starts = [info for kind, info in events if kind == 'start']
        start_first = any(not info['after_end'] for info in starts)
        for kind, info in events:
            if kind not in ('end', 'header'):
                continue
            mu_then = mu_history.get(cycle - 1, 0)
            mu_now = air['mu']
            slots = 1 << mu_then
            time_ok = info['subframe'] < 10 and info['slot'] < slots
            count = slot_count(info['frame'], info['subframe'], info['slot'], mu_then)
            start = info['symbol']
            rbg = info['has_rbg']
            # extension 6 gives the symbols of symbolMask, and a header before it skips numSymbol
            if rbg:
                symbols = info['symbol_mask'] & 0x3FFF
                span_ok = symbols != 0
                symbol = (symbols & -symbols).bit_length() - 1 if symbols else 0
                num_symbol = symbols.bit_length() - symbol if symbols else 0
            else:
                symbols = 0x3FFF
                span_ok = kind == 'header' or (1 <= info['num_symbol'] <= 14 and start + info['num_symbol'] <= 14)
                symbol = start
                num_symbol = info['num_symbol']
            num_prb = info['num_prb'] if info['num_prb'] else 273 - info['start_prb']
            rule1 = (time_ok and info['beam'] < 64 and info['start_prb'] < 273
                     and info['start_prb'] + num_prb <= 273 and start < 14 and span_ok
                     and not info['rb'] and not info['sym_inc'])
            cycle_slots = 2560 << mu_now
            frame_cycle = 14 * cycle_slots
            ahead = (14 * count + symbol - 14 * air['count'] - air['symbol']) % frame_cycle
            is_jumped = jumped and not start_first
            time_known = ready and mu_then == mu_now
            unready_before = kind == 'end' and header_unready
            with_weights = kind == 'header' or info['has_weights']
            # a load cut by a slot boundary is dropped as weights late, ahead of rules 2 and 3
            cut = kind == 'end' and with_weights and boundary and header_passed and not is_jumped
            # the end of a section with weights passes rule 2 only where its header did
            header_ok = kind == 'header' or not info['has_weights'] or header_ahead
            rule2 = cut or (time_known and not is_jumped and not unready_before and header_ok
                            and 3 <= ahead < frame_cycle // 2)
            same = count % cycle_slots == air['count']
            following = count % cycle_slots == (air['count'] + 1) % cycle_slots
            rule3 = cut or same or following
            table = count & 1
            beam = info['beam'] & 63
            is_loaded = beam in loaded[table]
            rule4 = (not with_weights) or (following and air['symbol'] != 13
                                           and (kind == 'header' or not boundary))
            rule5 = (not with_weights) or not is_loaded
            rule6 = with_weights or is_loaded
            rules = [rule1, rule2, rule3, rule4, rule5, rule6]
            event = {'kind': kind, 'rules': rules, 'weights': with_weights}
            if kind == 'end':
                sizes = {1: 1, 2: 2, 3: 3, 4: 4, 5: 6, 6: 8, 7: 16}
                event['desc'] = (info['section_id'], beam, count & 3, symbol & 15, num_symbol & 15,
                                 symbols, info['start_prb'] & 511,
                                 num_prb & 511, info['re_mask'], rbg, sizes[info['rbg_code']] if rbg else 0,
                                 info['rbg_mask'] if rbg else 0)
                if with_weights and all(rules[:5]):
                    loaded[table].add(beam)
            else:
                width = info['width'] if info['width'] else 16
                event['load'] = (beam, table, width, info['exponent'])
                boundary = False
                header_unready = not time_known
                header_ahead = rule2
            pending[cycle] = event
        if starts:
            jumped = False
            header_unready = False
            header_passed = False

        # Strobe classified in this cycle
        settling = air['settle'] != 0
        if settling:
            air['settle'] -= 1
        line = lines[cycle - 1] if cycle >= 1 else None
        if line is not None and line['strobe'] is not None:
            raw = line['strobe']
            frame, subframe, slot, symbol = raw >> 14, (raw >> 10) & 15, (raw >> 4) & 63, raw & 15
            mu_new = min(lines[cycle]['mu'], 4)
            valid = subframe < 10 and slot < (1 << mu_new) and symbol < 14
            if not valid:
                expect.append((cycle + 1, 'EVT', 'timing_error'))
            else:
                count = slot_count(frame, subframe, slot, mu_new)
                fresh = not air['known'] or mu_new != air['mu']
                step = None
                if not fresh:
                    frame_cycle = 35840 << mu_new
                    step = (14 * count + symbol - 14 * air['count'] - air['symbol']) % frame_cycle
                if step != 0:
                    jump = fresh or step > 3
                    new_slot = not jump and count != air['count']
                    # a load judged since the last strobe would be stranded by a step of 2 or 3 into the next slot
                    if new_slot and step >= 2 and load_since_strobe:
                        jump = True
                        new_slot = False
                    load_since_strobe = False
                    if jump and air['known']:
                        expect.append((cycle + 1, 'EVT', 'timing_error'))
                    expect.append((cycle + 2, 'SYM', (int(jump), 0 if jump else step, count & 3, symbol)))
                    if jump or settling:
                        air['settle'] = 3
                    air.update({'known': True, 'mu': mu_new, 'count': count, 'symbol': symbol})
                    if jump:
                        jumped = True
                        loaded = [set(), set()]
                        if cycle in pending and pending[cycle]['kind'] == 'end':
                            pending[cycle]['rules'][1] = False
                    if jump or new_slot:
                        boundary = True
                        kills.add(cycle)
                    if new_slot:
                        loaded[(count + 1) & 1] = set()
    return expect


def write_stimulus(timeline, path):
    assert all(0 <= byte < 256 for data, _ in timeline.messages for byte in data)
    with open(path, 'w') as handle:
        for line in timeline.lines:
            word = 0
            if line['fh'] is not None:
                value, keep, last = line['fh']
                word |= (1 << 115) | (int(last) << 114) | (keep << 106) | (value << 42)
            if line['strobe'] is not None:
                word |= (1 << 41) | (line['strobe'] << 19)
            word |= (line['mu'] << 16) | (line['credit'] << 8) | line['ready']
            handle.write('%030x\n' % word)
        handle.write('%030x\n' % (1 << 116))


def run_bench(path):
    binary = os.path.join(WORK, 'window_tb.vvp')
    if not os.path.exists(binary) or any(os.path.getmtime(os.path.join(ROOT, s)) > os.path.getmtime(binary)
                                         for s in SOURCES + ['rtl/cpd_params.vh']):
        subprocess.run(['iverilog', '-g2005', '-I', os.path.join(ROOT, 'rtl'), '-o', binary]
                       + [os.path.join(ROOT, s) for s in SOURCES], check=True)
    result = subprocess.run(['vvp', '-n', binary, '+stimulus=' + path], capture_output=True, text=True,
                            check=True, timeout=300)
    return result.stdout.splitlines()


def parse_output(lines):
    seen = []
    done = False
    for line in lines:
        parts = line.split()
        if not parts or (parts[0] == 'WARNING:' and 'Not enough words' in line) or '$finish called' in line:
            continue
        tag = parts[0]
        if tag == 'DONE':
            done = True
            continue
        cycle = int(parts[1])
        if tag == 'SYM':
            seen.append((cycle, tag, tuple(int(x) for x in parts[2:])))
        elif tag == 'DESC':
            seen.append((cycle, tag, tuple(int(x) for x in parts[2:])))
        elif tag == 'WT':
            seen.append((cycle, tag, (int(parts[2], 16),) + tuple(int(x) for x in parts[3:])))
        elif tag == 'WT_ABORT':
            seen.append((cycle, tag, None))
        elif tag == 'EVT':
            seen.append((cycle, tag, parts[2]))
        elif tag == 'UNKNOWN':
            seen.append((cycle, tag, parts[2]))
        elif tag == 'AIR':
            known = int(parts[2])
            seen.append((cycle, tag, (known, int(parts[3]) if known else None, int(parts[4]) if known else None)))
        else:
            raise ValueError('unparsed line: ' + line)
    if not done:
        raise ValueError('bench did not finish')
    return seen


def compare(name, expect, seen):
    key = lambda e: (e[0], e[1], str(e[2]))
    want = sorted(expect, key=key)
    got = sorted(seen, key=key)
    errors = []
    index = 0
    w = g = None
    while index < max(len(want), len(got)):
        w = want[index] if index < len(want) else None
        g = got[index] if index < len(got) else None
        if w != g:
            errors.append('expected %s, got %s' % (w, g))
            break
        index += 1
    clears = {e[0] for e in got if e[1] == 'SYM' and e[2][0] == 1}
    together = [e[0] for e in got if e[1] == 'DESC' and e[0] in clears]
    if together:
        errors.append('descriptor in the cycle of a clear at %s' % together[:4])
    counts = defaultdict(int)
    for cycle, tag, value in want:
        counts[value if tag == 'EVT' else tag] += 1
    print('%-24s %-4s %s' % (name, 'ok' if not errors else 'FAIL',
                             ' '.join('%s=%d' % kv for kv in sorted(counts.items()))))
    for error in errors:
        print('    ' + error)
        if w is None and g is None:
            continue
        context = [e for e in want if abs(e[0] - (w or g)[0]) <= 3]
        print('    expected near: %s' % context[:8])
        context = [e for e in got if abs(e[0] - (w or g)[0]) <= 3]
        print('    seen near:     %s' % context[:8])
    return not errors


# ----------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------

MU = 3
BASE = slot_count(10, 2, 5, MU)


def section(rng, beam=0, weights=None, first_symbol=None, **fields):
    entry = {'id': rng.randrange(4096), 'start_prb': 0, 'num_prb': 0, 're_mask': 0xFFF,
             'num_symbol': 1, 'beam': beam}
    entry.update(fields)
    exts = []
    if fields.get('rbg'):
        exts.append(fields['rbg'])
    if weights is not None:
        width = weights
        exts.append({'type': 1, 'width': width, 'exponent': rng.randrange(16),
                     'payload': random_payload(rng, 16 if width == 0 else width)})
    entry['exts'] = exts
    return entry


def message_at(count, symbol, sections, mu=MU, section_type=1, **extra):
    frame, subframe, slot, _ = fields_of(count, symbol, mu)
    msg = {'type': section_type, 'frame': frame, 'subframe': subframe, 'slot': slot, 'symbol': symbol,
           'sections': sections}
    msg.update(extra)
    return build_message(msg)


def scenario_rules(rng, depth):
    t = Timeline()
    t.line(0)
    t.cursor = 20
    t.message(message_at(BASE, 5, [section(rng)]))          # before any strobe: late
    t.strobe(40, BASE, 2)
    t.cursor = 60
    air = (BASE, 2)
    # next slot weights, then sections using them, every outcome of the rules
    t.message(message_at(BASE + 1, 0, [section(rng, beam=3, weights=9), section(rng, beam=4, weights=2)]))
    t.message(message_at(BASE + 1, 4, [section(rng, beam=3), section(rng, beam=5), section(rng, beam=4)]))
    t.message(message_at(BASE + 1, 4, [section(rng, beam=3, weights=9)]))            # beam reloaded
    t.message(message_at(BASE, 5, [section(rng, beam=6, weights=9)]))                # weights late: air slot
    t.message(message_at(BASE, 4, [section(rng, beam=7)]))                           # late, air + 2
    t.message(message_at(BASE, 5, [section(rng, beam=7)]))                           # no weights
    t.message(message_at(BASE + 2, 0, [section(rng, beam=7)]))                       # window
    t.message(message_at(BASE - 1, 13, [section(rng, beam=7)]))                      # late, behind
    t.message(message_at(BASE + 1, 0, [section(rng, beam=64)]))                      # unsupported
    t.message(message_at(BASE + 1, 0, [section(rng, beam=3, start_prb=200, num_prb=74)]))
    t.message(message_at(BASE + 1, 0, [section(rng, beam=3, start_prb=200, num_prb=73)]))
    t.message(message_at(BASE + 1, 12, [section(rng, beam=3, num_symbol=3)]))
    t.message(message_at(BASE + 1, 12, [section(rng, beam=3, num_symbol=2)]))
    t.message(message_at(BASE + 1, 0, [section(rng, beam=3, num_symbol=0)]))
    t.message(message_at(BASE + 1, 0, [section(rng, beam=3, rb=1)]))
    t.message(message_at(BASE + 1, 0, [section(rng, beam=3, sym_inc=1)]))
    t.message(message_at(BASE + 1, 14, [section(rng, beam=3)]))
    t.message(message_at(BASE + 1, 0, [section(rng, beam=3, start_prb=273, num_prb=0)]))
    t.message(message_at(BASE + 1, 0, [section(rng, beam=3, start_prb=272, num_prb=0)]))
    # half a frame cycle ahead: equal symbol counts as behind, a lower one as ahead
    half = (2560 << MU) // 2
    t.message(message_at(BASE + half, 2, [section(rng, beam=3)]))
    t.message(message_at(BASE + half, 1, [section(rng, beam=3)]))
    t.message(message_at(BASE + half - 1, 13, [section(rng, beam=3)]))
    # extension 6 and type 3
    rbg = {'type': 6, 'code': 5, 'rbg_mask': 0xABCDEF1, 'symbol_mask': 0x1234}
    t.message(message_at(BASE + 1, 3, [section(rng, beam=4, rbg=rbg), section(rng, beam=3)], section_type=3))
    # bad slot id and subframe in the message time
    msg = {'type': 1, 'frame': 10, 'subframe': 10, 'slot': 0, 'symbol': 5, 'sections': [section(rng, beam=3)]}
    t.message(build_message(msg))
    msg = {'type': 1, 'frame': 10, 'subframe': 2, 'slot': 8, 'symbol': 5, 'sections': [section(rng, beam=3)]}
    t.message(build_message(msg))
    # air steps through symbol 13, then into the next slot
    for number, symbol in enumerate((3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13)):
        t.strobe(t.cursor + 5 + number * 3, BASE, symbol)
    t.cursor += 45
    t.message(message_at(BASE + 1, 5, [section(rng, beam=9, weights=3)]))          # air in symbol 13
    t.message(message_at(BASE + 1, 2, [section(rng, beam=3)]))                       # ahead next, 13 -> 2
    t.message(message_at(BASE + 1, 1, [section(rng, beam=3)]))                       # late, 13 -> 1
    t.strobe(t.cursor + 5, BASE + 1, 0)
    t.cursor += 12
    t.message(message_at(BASE + 1, 4, [section(rng, beam=3)]))                       # loaded bit of slot s kept
    t.message(message_at(BASE + 2, 4, [section(rng, beam=3)]))                       # table of s + 1 cleared
    t.message(message_at(BASE + 2, 4, [section(rng, beam=3, weights=4)]))
    t.message(message_at(BASE + 2, 5, [section(rng, beam=3)]))
    return t


def scenario_credits(rng, depth):
    t = Timeline()
    t.set_ready(0, 0x7F)
    t.strobe(10, BASE, 0)
    t.cursor = 30
    t.message(message_at(BASE, 4, [section(rng, beam=1, weights=1)]))               # weights late (air slot)
    t.message(message_at(BASE + 1, 4, [section(rng, beam=2, weights=1)]))           # not ready: no entry, loads
    t.set_ready(t.cursor, ALL)
    t.cursor += 2
    sections = [section(rng, beam=2, num_symbol=14) for _ in range(depth + 1)]
    t.message(message_at(BASE + 1, 0, sections))
    t.message(message_at(BASE + 1, 0, [section(rng, beam=2)]))                       # next beat, still full
    t.cursor += 5
    t.credit(t.cursor, 0xFF)
    t.cursor += 1
    t.message(message_at(BASE + 1, 0, [section(rng, beam=2), section(rng, beam=2)]))
    t.credit(t.cursor + 3, 0x01)
    t.credit(t.cursor + 4, 0xFE)
    t.message(message_at(BASE + 1, 0, [section(rng, beam=2) for _ in range(4)]))
    t.cursor += 8
    for index in range(6):
        t.credit(t.cursor + index, 0xFF)
    t.message(message_at(BASE + 1, 0, [section(rng, beam=2) for _ in range(8)]))
    t.message(message_at(BASE + 1, 0, [section(rng, beam=5, weights=1)]))           # no entry, still loads
    t.message(message_at(BASE + 1, 4, [section(rng, beam=5, weights=1)]))           # beam reloaded
    return t


def scenario_strobes(rng, depth):
    t = Timeline()
    count = slot_count(255, 9, 7, MU)
    t.strobe(5, count, 10)
    t.strobe(20, count, 10)                 # repeated
    t.strobe(30, count, 11)
    t.strobe(31, count, 13)                 # two, back to back
    t.strobe(32, count + 1, 2)              # three over the frame wrap, into frame 0
    t.strobe(40, count + 1, 5)              # dropped strobes: three
    t.strobe(50, count + 1, 10)             # jump of 5
    t.strobe(60, count + 1, 9)              # backward
    t.strobe(70, count + 1, 11)
    t.strobe(71, count + 1, 12)
    t.strobe(72, count + 1, 13)
    t.strobe(80, 0, 0, raw=strobe_word(3, 10, 0, 0))     # bad subframe
    t.strobe(81, 0, 0, raw=strobe_word(3, 1, 8, 0))      # slot beyond 2^mu
    t.strobe(82, 0, 0, raw=strobe_word(3, 1, 1, 14))     # symbol 14
    t.strobe(90, count + 2, 0)
    t.strobe(91, count + 2, 1)              # during the settling of the jump before
    t.strobe(100, count + 2, 2)
    t.set_mu(109, 2)
    t.strobe(110, slot_count(0, 0, 1, 2), 3, mu=2)       # mu change acts as a jump
    t.strobe(120, slot_count(0, 0, 1, 2), 4, mu=2)
    t.strobe(130, slot_count(0, 0, 3, 2), 12, mu=2)
    t.strobe(131, slot_count(0, 1, 0, 2), 0, mu=2)
    t.set_mu(139, 6)
    t.strobe(140, slot_count(4, 5, 15, 4), 13, mu=4)     # mu 6 acts as 4
    t.strobe(141, slot_count(4, 6, 0, 4), 1, mu=4)
    t.strobe(150, slot_count(255, 9, 15, 4), 13, mu=4)
    t.strobe(151, 0, 0, mu=4)
    t.cursor = 160
    t.message(message_at(1, 3, [section(rng, beam=1, weights=16)], mu=4))
    t.message(message_at(0, 4, [section(rng, beam=1)], mu=4))
    return t


def scenario_edges(rng, depth):
    """Steps that wrap the 4-bit symbol difference, and the air crossing the half of the frame cycle."""
    t = Timeline()
    half = (2560 << MU) // 2
    t.strobe(5, BASE, 11)
    t.strobe(10, BASE + 1, 13)              # next slot, symbol 13: a jump
    t.strobe(20, BASE + 1, 13)
    t.strobe(25, BASE + 1, 0)               # same slot, back by 13: a jump
    t.strobe(35, half - 1, 12)
    t.strobe(40, half - 1, 13)
    t.strobe(41, half, 0)                   # into the second half by a step
    t.cursor = 50
    for target, symbol in ((half + 5, 0), (half + 1, 3), (0, 4), (half - 1, 13), (half + half - 1, 2),
                           (half + half - 1, 0), (half, 3)):
        t.message(message_at(target, symbol, [section(rng, beam=2)]))
    t.strobe(t.cursor + 3, 2 * half - 1, 13)
    t.strobe(t.cursor + 10, 2 * half - 1, 13)
    t.strobe(t.cursor + 12, 0, 1)           # over the end of the frame cycle by a step
    t.cursor += 20
    for target, symbol in ((0, 4), (1, 0), (half, 0), (half, 2), (half - 1, 13), (5, 0)):
        t.message(message_at(target, symbol, [section(rng, beam=2)]))
    # mu 0 and 1: slot counts whose low bits come from the frame and subframe
    for mu in (0, 1):
        t.cursor += 10
        t.set_mu(t.cursor, mu)
        count = slot_count(37, 8, 0, mu)
        for step in range(7):
            t.strobe(t.cursor + 2, count + step, 12, mu=mu)
            t.strobe(t.cursor + 4, count + step, 13, mu=mu)
            t.strobe(t.cursor + 6, count + step + 1, 0, mu=mu)
            t.cursor += 12
            t.message(message_at(count + step + 2, 0, [section(rng, beam=step, weights=1)], mu=mu))
            t.message(message_at(count + step + 1, 3, [section(rng, beam=step), section(rng, beam=step + 1)], mu=mu))
    return t


def scenario_weights_drop(rng, depth):
    """Loads cut by a boundary, by a jump, by truncation, and a strobe in every cycle around a section end."""
    t = Timeline()
    t.strobe(5, BASE, 10)
    t.cursor = 20
    lines = t.message(message_at(BASE + 1, 0, [section(rng, beam=8, weights=9)]))
    t.strobe(lines[8], BASE, 13)
    t.strobe(lines[10], BASE + 1, 0)        # boundary during the load
    t.cursor += 4
    t.message(message_at(BASE + 2, 0, [section(rng, beam=8, weights=9)]))          # beam can load again
    t.message(message_at(BASE + 2, 2, [section(rng, beam=8)]))
    lines = t.message(message_at(BASE + 2, 0, [section(rng, beam=9, weights=9)]))
    t.strobe(lines[10], BASE + 1, 8)        # jump during the load
    t.cursor += 6
    t.strobe(t.cursor, BASE + 1, 3)
    t.cursor += 6
    t.message(message_at(BASE + 2, 0, [section(rng, beam=8)]))                      # bits of both tables cleared
    msg = message_at(BASE + 2, 0, [section(rng, beam=10, weights=9)])
    t.message(msg[:80])                                                              # truncated load
    t.message(message_at(BASE + 2, 0, [section(rng, beam=10)]))
    t.message(message_at(BASE + 2, 0, [section(rng, beam=10, weights=9)]))
    t.message(message_at(BASE + 2, 0, [section(rng, beam=10)]))
    # a strobe in each cycle around the end of one-beat sections
    symbol = 3
    for offset in range(-4, 5):
        t.cursor += 10
        lines = t.message(message_at(BASE + 1, symbol + 3, [section(rng, beam=10, num_symbol=1)]))
        symbol += 1
        t.strobe(lines[-1] + offset + 2, BASE + 1, symbol)
    t.cursor += 10
    # a strobe into the load's slot next to its header and inside its payload, first symbol 5 and 0
    for first in (5, 0):
        for offset in (-2, -1, 0, 1, 2, 3, 4, 9, 17, 18, 19):
            t.cursor += 30
            t.strobe(t.cursor - 20, BASE + 1, 11)
            lines = t.message(message_at(BASE + 2, first, [section(rng, beam=20 + offset, weights=9)]))
            t.strobe(lines[3] + offset, BASE + 2, 0)
            t.cursor += 5
            t.strobe(t.cursor, BASE + 1, 11)
            t.cursor += 5
    return t


def scenario_random(rng, depth, seed_messages=220):
    t = Timeline()
    count = BASE
    symbol = 0
    t.strobe(3, count, symbol)
    t.cursor = 10
    next_strobe = 20
    for _ in range(seed_messages):
        while next_strobe < t.cursor:
            choice = rng.random()
            if choice < 0.75:
                symbol += 1
            elif choice < 0.85:
                symbol += rng.randrange(2, 4)
            elif choice < 0.9:
                symbol += rng.randrange(4, 30)
            elif choice < 0.95:
                symbol -= rng.randrange(1, 4)
            if symbol >= 14:
                count += symbol // 14
                symbol %= 14
            if symbol < 0:
                count -= 1
                symbol += 14
            t.strobe(next_strobe, count, symbol)
            next_strobe += rng.choice([1, 2, 3, 5, 8, 20, 40])
        sections = []
        target = count + rng.choice([0, 0, 1, 1, 1, 2, -1])
        first = rng.randrange(14)
        for _ in range(rng.randrange(1, 5)):
            weights = rng.choice([None, None, 9, 1]) if target == count + 1 or rng.random() < 0.1 else None
            sections.append(section(rng, beam=rng.randrange(12), weights=weights,
                                    num_symbol=rng.randrange(1, 15 - first)))
        t.message(message_at(target, first, sections), gaps={1: rng.choice([0, 0, 2])})
        if rng.random() < 0.3:
            t.credit(t.cursor, rng.randrange(256))
        if rng.random() < 0.05:
            t.cursor += rng.randrange(5, 60)
    return t


def scenario_symbols(rng, depth):
    t = Timeline()
    t.line(0)
    t.strobe(20, BASE, 12)
    t.cursor = 40
    every = {'type': 6, 'code': 1, 'rbg_mask': 0xFFFFFFF}
    # symbolMask bits 2, 5 and 9 with numSymbol 1, then numSymbol 0 and 15 with bits below startSymbolId
    t.message(message_at(BASE + 1, 2, [section(rng, beam=20, weights=4, num_symbol=1,
                                               rbg=dict(every, symbol_mask=0x0224))]))
    t.message(message_at(BASE + 1, 3, [section(rng, beam=21, weights=4, num_symbol=0,
                                               rbg=dict(every, symbol_mask=0x3008)),
                                       section(rng, beam=22, weights=4, num_symbol=15,
                                               rbg=dict(every, symbol_mask=0x2FFE))]))
    # every bit below startSymbolId, an empty mask, and startSymbolId 14
    t.message(message_at(BASE + 1, 10, [section(rng, beam=23, weights=4, rbg=dict(every, symbol_mask=0x03FE))]))
    t.message(message_at(BASE + 1, 10, [section(rng, beam=27, weights=4, rbg=dict(every, symbol_mask=0x0000))]))
    t.message(message_at(BASE + 1, 14, [section(rng, beam=28, weights=4, rbg=dict(every, symbol_mask=0x3FFE))]))
    # extension 1 ahead of extension 6: numSymbol 0 is taken at the header, and a header judged late from
    # startSymbolId 0 keeps its end from passing on symbol 1
    later = section(rng, beam=24, weights=4, num_symbol=0, rbg=dict(every, symbol_mask=0x0030))
    later['exts'].reverse()
    t.message(message_at(BASE + 1, 4, [later]))
    corner = section(rng, beam=25, weights=4, num_symbol=1, rbg=dict(every, symbol_mask=0x0002))
    corner['exts'].reverse()
    t.message(message_at(BASE + 1, 0, [corner]))
    # without extension 6 the numSymbol checks stay
    t.message(message_at(BASE + 1, 12, [section(rng, beam=26, weights=4, num_symbol=3)]))
    return t


def symbols_outcome(expect):
    """The symbols scenario's descriptors and rejects, as O-RAN gives them."""
    found = {e[2][1]: (e[2][3], e[2][4], e[2][5]) for e in expect if e[1] == 'DESC'}
    wanted = {20: (2, 8, 0x0224), 21: (3, 11, 0x3008), 22: (1, 13, 0x2FFE), 23: (1, 9, 0x03FE),
              24: (4, 2, 0x0030)}
    rejects = sorted(e[2] for e in expect if e[1] == 'EVT' and e[2] in ('late', 'unsupported'))
    if found == wanted and rejects == ['late', 'unsupported', 'unsupported', 'unsupported']:
        return True
    print('    symbols: descriptors %s, rejects %s' % (found, rejects))
    return False


def main():
    os.makedirs(WORK, exist_ok=True)
    seed = int(sys.argv[1]) if len(sys.argv) > 1 else 1
    depth = desc_depth()
    passed = True
    scenarios = [('rules', scenario_rules), ('credits', scenario_credits), ('strobes', scenario_strobes),
                 ('edges', scenario_edges), ('weights_drop', scenario_weights_drop),
                 ('symbols', scenario_symbols)]
    scenarios += [('random_%d' % n, scenario_random) for n in range(4)]
    for name, build in scenarios:
        rng = random.Random(seed * 100 + len(name) + sum(map(ord, name)))
        timeline = build(rng, depth)
        expect = reference(timeline, depth)
        if name == 'symbols':
            passed &= symbols_outcome(expect)
        path = os.path.join(WORK, name + '.hex')
        write_stimulus(timeline, path)
        seen = parse_output(run_bench(path))
        passed &= compare(name, expect, seen)
    print('WINDOW PASS' if passed else 'WINDOW FAIL')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
