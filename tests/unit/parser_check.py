#!/usr/bin/env python3
"""Parser unit check: builds message streams, runs parser_tb under Icarus and compares every event and its cycle."""

import os
import random
import subprocess
import sys

from parser_messages import (LONG_LENGTH_TYPES, build_message, random_payload, random_section, skip_body_size,
                             walk)

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
WORK = os.path.join(ROOT, 'build', 'top_rtl_proto', 'parser')
SOURCES = ['rtl/top/cpd_parser.v', 'rtl/top/cpd_parser_word.v', 'rtl/top/cpd_parser_decode.v',
           'tests/unit/parser_tb.v']
LATENCY = 3
FIELDS = ['frame', 'subframe', 'slot', 'symbol', 'section_id', 'rb', 'sym_inc', 'start_prb', 'num_prb',
          're_mask', 'num_symbol', 'beam', 'has_weights', 'has_rbg', 'rbg_code', 'rbg_mask',
          'symbol_mask', 'width', 'exponent']


def beats_of(data):
    beats = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        value = 0
        for index, byte in enumerate(chunk):
            value |= byte << (8 * index)
        keep = (1 << len(chunk)) - 1
        beats.append((value, keep, start + 8 >= len(data)))
    return beats


def expected_events(stream):
    """stream: list of (message bytes, gaps) where gaps[i] idle cycles precede beat i."""
    lines = []
    expect = []
    for data, gaps in stream:
        beat_line = []
        for number, (value, keep, last) in enumerate(beats_of(data)):
            for _ in range(gaps.get(number, 0)):
                lines.append(None)
            beat_line.append(len(lines))
            lines.append((value, keep, last))
        events = walk(data)
        ends = [(beat, info['last_pos']) for beat, kind, info in events if kind == 'end']
        for beat, kind, info in events:
            cycle = beat_line[beat] + LATENCY
            if kind == 'start':
                after_end = any(b == beat and last < info['pos'] for b, last in ends)
                expect.append((cycle, 'START', int(after_end)))
            else:
                expect.append((cycle, kind.upper(), info))
    return lines, expect


def write_stimulus(lines, path):
    assert all(line is None or line[0] >= 0 for line in lines)
    with open(path, 'w') as handle:
        for line in lines:
            if line is None:
                handle.write('%019x\n' % 0)
            else:
                value, keep, last = line
                word = (1 << 74) | (int(last) << 73) | (keep << 65) | value
                handle.write('%019x\n' % word)
        handle.write('%019x\n' % (1 << 75))


def run_bench(path):
    binary = os.path.join(WORK, 'parser_tb.vvp')
    if not os.path.exists(binary) or any(os.path.getmtime(os.path.join(ROOT, s)) > os.path.getmtime(binary)
                                         for s in SOURCES):
        subprocess.run(['iverilog', '-g2005', '-o', binary] + [os.path.join(ROOT, s) for s in SOURCES],
                       check=True)
    result = subprocess.run(['vvp', '-n', binary, '+stimulus=' + path], capture_output=True, text=True,
                            check=True, timeout=300)
    return result.stdout.splitlines()


def parse_output(lines):
    seen = []
    done = False
    for line in lines:
        parts = line.split()
        if not parts:
            continue
        tag = parts[0]
        if tag == 'WARNING:' and 'Not enough words' in line:
            continue
        if '$finish called' in line:
            continue
        if tag == 'DONE':
            done = True
        elif tag == 'START':
            seen.append((int(parts[1]), 'START', int(parts[2])))
        elif tag in ('END', 'HEADER'):
            values = dict(zip(FIELDS, [int(x) if x.isdigit() else -1 for x in parts[2:]]))
            seen.append((int(parts[1]), tag, values))
        elif tag == 'WEIGHTS':
            seen.append((int(parts[1]), 'WEIGHTS', {'data': int(parts[2], 16), 'first': int(parts[3]),
                                                    'last': int(parts[4])}))
        elif tag == 'SKIP':
            for _ in range(int(parts[2])):
                seen.append((int(parts[1]), 'SKIP', None))
        elif tag in ('ABORT', 'MESSAGE', 'ERR_HEADER', 'ERR_TRUNCATED', 'ERR_MALFORMED'):
            seen.append((int(parts[1]), tag, None))
        else:
            raise ValueError('unparsed line: ' + line)
    if not done:
        raise ValueError('bench did not finish')
    return seen


def same_fields(kind, want, got):
    keys = FIELDS[:14]
    if want.get('has_rbg'):
        keys = keys + ['rbg_code', 'rbg_mask', 'symbol_mask']
    if want.get('has_weights'):
        keys = keys + ['width', 'exponent']
    return all(want[k] == got[k] for k in keys)


def compare(name, expect, seen):
    # START carries the start-after-end flag; derive it from the expected ends of the same cycle.
    errors = []
    want = sorted(expect, key=lambda e: (e[0], e[1]))
    got = sorted(seen, key=lambda e: (e[0], e[1]))
    want_starts = [e for e in want if e[1] == 'START']
    got_starts = [e for e in got if e[1] == 'START']
    if want_starts != got_starts:
        errors.append('section starts differ')
    want = [e for e in want if e[1] != 'START']
    got = [e for e in got if e[1] != 'START']
    if len(want) != len(got):
        errors.append('event count %d expected %d' % (len(got), len(want)))
    for w, g in zip(want, got):
        if w[0] != g[0] or w[1] != g[1]:
            errors.append('expected %s at %d, got %s at %d' % (w[1], w[0], g[1], g[0]))
            break
        if w[1] in ('END', 'HEADER') and not same_fields(w[1], w[2], g[2]):
            errors.append('%s at %d fields %s expected %s' % (w[1], w[0], g[2], w[2]))
            break
        if w[1] == 'WEIGHTS' and w[2] != g[2]:
            errors.append('WEIGHTS at %d %s expected %s' % (w[0], g[2], w[2]))
            break
    status = 'ok' if not errors else 'FAIL'
    counts = {}
    for e in want:
        counts[e[1]] = counts.get(e[1], 0) + 1
    print('%-28s %-4s %s' % (name, status, ' '.join('%s=%d' % kv for kv in sorted(counts.items()))))
    for error in errors[:5]:
        print('    ' + error)
    return not errors


def message(rng, sections, section_type=1, **extra):
    msg = {'type': section_type, 'frame': rng.randrange(256), 'subframe': rng.randrange(10),
           'slot': rng.randrange(8), 'symbol': rng.randrange(14), 'sections': sections}
    msg.update(extra)
    return msg


def weights_section(rng, width=9, beam=None, section_type=1, extra=None):
    real_width = 16 if width == 0 else width
    exts = list(extra or []) + [{'type': 1, 'width': width, 'exponent': rng.randrange(16),
                                 'payload': random_payload(rng, real_width)}]
    return {'id': rng.randrange(4096), 'start_prb': 0, 'num_prb': 0, 're_mask': 0xFFF,
            'num_symbol': 14, 'beam': rng.randrange(64) if beam is None else beam, 'exts': exts}


def plain_section(rng):
    return {'id': rng.randrange(4096), 'start_prb': rng.randrange(273), 'num_prb': rng.randrange(1, 20),
            're_mask': rng.randrange(4096), 'num_symbol': rng.randrange(1, 15), 'beam': rng.randrange(64)}


def skipped_ext(rng, kind, length):
    return {'type': kind, 'len': length, 'body': [rng.randrange(256) for _ in range(skip_body_size(kind, length))]}


def cases(rng):
    tests = {}

    # 64 back-to-back weight sections of 148-byte extensions, twice, no idle cycle
    stream = []
    for _ in range(2):
        stream.append((build_message(message(rng, [weights_section(rng, 9, beam=b) for b in range(64)])), {}))
    tests['weights_burst'] = stream

    # one-beat sections, 255 in a message, back to back
    tests['short_sections'] = [(build_message(message(rng, [plain_section(rng) for _ in range(255)])), {})
                               for _ in range(2)]

    # type 3 with weights in both alignments, extension 6 before and after
    stream = []
    for width in (1, 2, 9, 15, 0):
        sections = []
        for index in range(6):
            rbg = [{'type': 6, 'code': rng.randrange(1, 8), 'rbg_mask': rng.randrange(1 << 28),
                    'symbol_mask': rng.randrange(1 << 14)}] if index % 2 else []
            sections.append(weights_section(rng, width, section_type=3, extra=rbg))
            sections.append(plain_section(rng))
        stream.append((build_message(message(rng, sections, section_type=3)), {}))
    tests['type3_weights'] = stream

    # skipped extensions of every length, two in one beat, with one-byte and two-byte extLen
    stream = []
    for kind in (2, 11, 19, 20):
        lengths = [1, 1, 2, 3, 5, 64, 255]
        if kind in LONG_LENGTH_TYPES:
            lengths += [256, 257, 1029]
        for length in lengths:
            section = plain_section(rng)
            section['exts'] = [skipped_ext(rng, kind, length) for _ in range(3)]
            stream.append((build_message(message(rng, [section, plain_section(rng)])), {}))
    tests['skipped'] = stream

    # two-byte extLen with byte 1 zero, the header in either word of a beat, then an ordinary section
    stream = []
    for kind in LONG_LENGTH_TYPES:
        for lead in ([], [skipped_ext(rng, 2, 1)]):
            for section_type in (1, 3):
                section = plain_section(rng)
                section['exts'] = lead + [skipped_ext(rng, kind, 3)]
                stream.append((build_message(message(rng, [section, plain_section(rng)],
                                                     section_type=section_type)), {}))
    tests['long_extlen'] = stream

    # two-byte extLen running past the end of the message, or cut inside the extension
    stream = []
    for kind in LONG_LENGTH_TYPES:
        for length in (0x0100, 0x1234, 0xFFFF):
            section = plain_section(rng)
            section['exts'] = [{'type': kind, 'len': length, 'body': [rng.randrange(256) for _ in range(29)]}]
            stream.append((build_message(message(rng, [section, plain_section(rng)])), {}))
        section = plain_section(rng)
        section['exts'] = [skipped_ext(rng, kind, 300)]
        base = message(rng, [plain_section(rng), section])
        length = len(build_message(base))
        for cut in (36, 40, 44, 600, length - 8, length - 4, length - 1, length):
            cut_message = dict(base)
            cut_message['cut'] = cut
            stream.append((build_message(cut_message), {}))
    tests['long_truncated'] = stream

    # header errors and empty messages
    stream = []
    good = message(rng, [plain_section(rng)])
    for override in ({'revision': 2}, {'concatenation': 1}, {'message': 0}, {'version': 2},
                     {'section_type_field': 5}, {'cut': 4}, {'cut': 8}, {'cut': 12}, {'cut': 16},
                     {'cut': 3}):
        bad = dict(good)
        bad.update(override)
        stream.append((build_message(bad), {}))
    stream.append((build_message(message(rng, [], count=0)), {}))
    stream.append((build_message(message(rng, [], section_type=3, count=0)), {}))
    three = message(rng, [plain_section(rng)], section_type=3)
    for cut in (16, 18, 20, 24, 30, 32):
        bad = dict(three)
        bad['cut'] = cut
        stream.append((build_message(bad), {}))
    tests['header_errors'] = stream

    # truncation inside every part, including weight payload in both alignments
    stream = []
    for section_type in (1, 3):
        base = message(rng, [plain_section(rng), weights_section(rng, 9, section_type=section_type),
                             plain_section(rng)], section_type=section_type)
        length = len(build_message(base))
        for cut in range(17, length, 3):
            bad = dict(base)
            bad['cut'] = cut
            stream.append((build_message(bad), {}))
    tests['truncated'] = stream

    # malformed extensions
    stream = []
    for ext in ({'type': 1, 'width': 9, 'exponent': 0, 'payload': random_payload(rng, 9), 'len': 36},
                {'type': 1, 'width': 9, 'exponent': 0, 'payload': random_payload(rng, 9), 'method': 2},
                {'type': 6, 'code': 0, 'rbg_mask': 1, 'symbol_mask': 1},
                {'type': 6, 'code': 2, 'rbg_mask': 1, 'symbol_mask': 1, 'repetition': 1},
                {'type': 6, 'code': 2, 'rbg_mask': 1, 'symbol_mask': 1, 'len': 3},
                {'type': 9, 'len': 0, 'body': [0, 0]},
                {'type': 9, 'len': 0, 'body': [3, 0]},
                {'type': 19, 'len': 0, 'body': [0]},
                {'type': 20, 'len': 0, 'body': [0]}):
        section = plain_section(rng)
        section['exts'] = [{'type': 11, 'len': 1, 'body': [1]}, ext, {'type': 12, 'len': 1, 'body': [3, 4]}]
        stream.append((build_message(message(rng, [plain_section(rng), section, plain_section(rng)])), {}))
    twice = weights_section(rng, 2)
    twice['exts'] = twice['exts'] + [dict(twice['exts'][0])]
    stream.append((build_message(message(rng, [twice])), {}))
    rbg = {'type': 6, 'code': 3, 'rbg_mask': 5, 'symbol_mask': 7}
    twice = plain_section(rng)
    twice['exts'] = [rbg, dict(rbg)]
    stream.append((build_message(message(rng, [twice])), {}))
    tests['malformed'] = stream

    # random mix with idle gaps and bytes after the last section
    stream = []
    for _ in range(150):
        section_type = rng.choice([1, 3])
        sections = [random_section(rng, section_type, [1, 6, 2, 11, 127]) for _ in range(rng.randrange(0, 6))]
        msg = message(rng, sections, section_type=section_type, tail=[rng.randrange(256)
                                                                      for _ in range(rng.choice([0, 0, 3, 8]))])
        data = build_message(msg)
        if rng.random() < 0.2:
            data = data[:rng.randrange(1, len(data) + 1)]
        gaps = {}
        if rng.random() < 0.3:
            for beat in range(len(data) // 8 + 1):
                if rng.random() < 0.2:
                    gaps[beat] = rng.randrange(1, 4)
        stream.append((data, gaps))
    tests['random_mix'] = stream
    return tests


def main():
    os.makedirs(WORK, exist_ok=True)
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    passed = True
    for name, stream in cases(rng).items():
        lines, expect = expected_events(stream)
        path = os.path.join(WORK, name + '.hex')
        write_stimulus(lines, path)
        seen = parse_output(run_bench(path))
        busy = sum(1 for line in lines if line is not None)
        passed &= compare('%s (%d beats)' % (name, busy), expect, seen)
    print('PARSER PASS' if passed else 'PARSER FAIL')
    return 0 if passed else 1


if __name__ == '__main__':
    sys.exit(main())
