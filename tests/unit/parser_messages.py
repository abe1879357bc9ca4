"""C-plane message builder and byte-level reference walk for the parser unit bench."""

import random

# extTypes whose extLen takes bytes 1 and 2
LONG_LENGTH_TYPES = (11, 19, 20)


def skip_body_size(kind, length):
    """Bytes of a skipped extension after its type and length bytes."""
    head = 3 if kind in LONG_LENGTH_TYPES else 2
    return 4 * max(length, 1) - head


def ecpri_header(payload_len, revision=1, concatenation=0, message=2):
    return [(revision << 4) | concatenation, message,
            (payload_len >> 8) & 0xFF, payload_len & 0xFF,
            0x12, 0x34, 0x56, 0x00]


def common_header(section_type, frame, subframe, slot, symbol, count,
                  version=1, direction=1, filter_index=0):
    head = [(direction << 7) | (version << 4) | filter_index, frame,
            (subframe << 4) | (slot >> 2), ((slot & 3) << 6) | symbol,
            count, section_type]
    if section_type == 3:
        return head + [0x00, 0x00, 0x01, 0x02, 0x03, 0x00]
    return head + [0x00, 0x00]


def section_words(section, section_type):
    sid = section['id']
    start = section['start_prb']
    word = [sid >> 4, ((sid & 0xF) << 4) | (section.get('rb', 0) << 3)
            | (section.get('sym_inc', 0) << 2) | (start >> 8),
            start & 0xFF, section['num_prb']]
    re_mask = section['re_mask']
    ef = 1 if section.get('exts') else 0
    beam = section['beam']
    word += [re_mask >> 4, ((re_mask & 0xF) << 4) | section['num_symbol'],
             (ef << 7) | (beam >> 8), beam & 0xFF]
    if section_type == 3:
        word += [0x00, 0x10, 0x20, 0x00]
    return word


def extension_bytes(ext, more):
    ef = 0x80 if more else 0x00
    kind = ext['type']
    if kind == 1:
        width = ext['width'] & 0xF
        real_width = 16 if width == 0 else width
        payload = ext['payload']
        assert len(payload) == 16 * real_width
        length = ext.get('len', 1 + 4 * real_width)
        method = ext.get('method', 1)
        body = [ef | 1, length & 0xFF, (width << 4) | method, ext['exponent']] + list(payload)
        return body
    if kind == 6:
        length = ext.get('len', 2)
        mask = ext['rbg_mask']
        body = [ef | 6, length & 0xFF,
                (ext.get('repetition', 0) << 7) | (ext['code'] << 4) | (mask >> 24),
                (mask >> 16) & 0xFF, (mask >> 8) & 0xFF, mask & 0xFF,
                ext['symbol_mask'] >> 8, ext['symbol_mask'] & 0xFF]
        return body
    length = ext['len']
    body = list(ext.get('body', [0] * skip_body_size(kind, length)))
    if kind in LONG_LENGTH_TYPES:
        return [ef | kind, (length >> 8) & 0xFF, length & 0xFF] + body
    return [ef | kind, length & 0xFF] + body


def build_message(msg):
    """Bytes of one message from a description; fields may be made wrong on purpose."""
    section_type = msg.get('type', 1)
    sections = msg['sections']
    out = []
    count = msg.get('count', len(sections))
    out += common_header(section_type, msg['frame'], msg['subframe'], msg['slot'],
                         msg['symbol'], count, version=msg.get('version', 1))
    if msg.get('section_type_field') is not None:
        out[5] = msg['section_type_field']
    for section in sections:
        out += section_words(section, section_type)
        exts = section.get('exts', [])
        for index, ext in enumerate(exts):
            out += extension_bytes(ext, index + 1 < len(exts))
    out += msg.get('tail', [])
    header = ecpri_header(len(out) + 4, revision=msg.get('revision', 1),
                          concatenation=msg.get('concatenation', 0),
                          message=msg.get('message', 2))
    data = header + out
    if msg.get('cut') is not None:
        data = data[:msg['cut']]
    return data


def random_payload(rng, width):
    return [rng.randrange(256) for _ in range(16 * width)]


def walk(data):
    """Independent byte-level walk of one message as delivered (up to tlast).

    Returns a list of (beat, kind, info). Beats are 8-byte beats from the message start.
    """
    n = len(data)
    last_beat = (n - 1) // 8 if n else 0
    events = []

    def have(pos, size):
        return pos + size <= n

    def beat(pos):
        return pos // 8

    if not have(0, 4) or (data[0] >> 4) != 1 or (data[0] & 1) or data[1] != 2 or n <= 8:
        events.append((0, 'err_header', None))
        return events
    if not have(8, 8) or ((data[8] >> 4) & 7) != 1 or data[13] not in (1, 3):
        events.append((1, 'err_header', None))
        return events
    section_type = data[13]
    count = data[12]
    time = {'frame': data[9], 'subframe': data[10] >> 4,
            'slot': ((data[10] & 0xF) << 2) | (data[11] >> 6), 'symbol': data[11] & 0x3F}
    pos = 16 if section_type == 1 else 20
    if not have(0, pos):
        events.append((last_beat, 'err_header', None))
        return events

    load = None

    def fail(kind, at_beat):
        if load is not None and not load['done']:
            events.append((at_beat, 'abort', None))
        events.append((at_beat, kind, None))
        return events

    for _ in range(count):
        if not have(pos, 4):
            return fail('err_truncated', last_beat)
        events.append((beat(pos), 'start', {'pos': pos}))
        w = data[pos:pos + 4]
        fields = dict(time)
        fields['section_id'] = (w[0] << 4) | (w[1] >> 4)
        fields['rb'] = (w[1] >> 3) & 1
        fields['sym_inc'] = (w[1] >> 2) & 1
        fields['start_prb'] = ((w[1] & 3) << 8) | w[2]
        fields['num_prb'] = w[3]
        if not have(pos + 4, 4):
            return fail('err_truncated', last_beat)
        w = data[pos + 4:pos + 8]
        fields['re_mask'] = (w[0] << 4) | (w[1] >> 4)
        fields['num_symbol'] = w[1] & 0xF
        ef = w[2] >> 7
        fields['beam'] = ((w[2] & 0x7F) << 8) | w[3]
        fields['has_weights'] = 0
        fields['has_rbg'] = 0
        pos += 8
        if section_type == 3:
            if not have(pos, 4):
                return fail('err_truncated', last_beat)
            pos += 4
        seen_weights = False
        seen_rbg = False
        while ef:
            if not have(pos, 4):
                return fail('err_truncated', last_beat)
            w = data[pos:pos + 4]
            ef = w[0] >> 7
            kind = w[0] & 0x7F
            length = (w[1] << 8) | w[2] if kind in LONG_LENGTH_TYPES else w[1]
            if length == 0:
                return fail('err_malformed', beat(pos))
            if kind == 1:
                width = w[2] >> 4
                real_width = 16 if width == 0 else width
                if seen_weights or (w[2] & 0xF) != 1 or length != 1 + 4 * real_width:
                    return fail('err_malformed', beat(pos))
                seen_weights = True
                fields['has_weights'] = 1
                fields['width'] = width
                fields['exponent'] = w[3] & 0xF
                events.append((beat(pos), 'header', dict(fields)))
                start = pos + 4
                load = {'done': False}
                chunks = 2 * real_width
                for k in range(chunks):
                    first = start + 8 * k
                    if not have(first, 8):
                        break
                    chunk = data[first:first + 8]
                    value = 0
                    for index, byte in enumerate(chunk):
                        value |= byte << (8 * index)
                    events.append((beat(first + 7), 'weights',
                                   {'data': value, 'first': int(k == 0),
                                    'last': int(k == chunks - 1)}))
                    if k == chunks - 1:
                        load['done'] = True
            elif kind == 6:
                code = (w[2] >> 4) & 7
                if seen_rbg or length != 2 or (w[2] >> 7) or code == 0:
                    return fail('err_malformed', beat(pos))
                seen_rbg = True
                if have(pos + 4, 4):
                    tail = data[pos + 4:pos + 8]
                    fields['has_rbg'] = 1
                    fields['rbg_code'] = code
                    fields['rbg_mask'] = ((w[2] & 0xF) << 24) | (w[3] << 16) | (tail[0] << 8) | tail[1]
                    fields['symbol_mask'] = ((tail[2] & 0x3F) << 8) | tail[3]
            else:
                events.append((beat(pos), 'skip', None))
            pos += 4 * length
            if not have(0, pos):
                return fail('err_truncated', last_beat)
        fields['last_pos'] = pos - 1
        events.append((beat(pos - 1), 'end', fields))
    events.append((last_beat, 'message', None))
    return events


def random_section(rng, section_type, allow):
    section = {'id': rng.randrange(4096), 'rb': 0, 'sym_inc': 0,
               'start_prb': rng.randrange(273), 'num_prb': rng.randrange(256),
               're_mask': rng.randrange(4096), 'num_symbol': rng.randrange(1, 15),
               'beam': rng.randrange(1 << 15)}
    exts = []
    for _ in range(rng.choice([0, 0, 1, 1, 2, 3])):
        kind = rng.choice(allow)
        if kind == 1 and not any(e['type'] == 1 for e in exts):
            width = rng.randrange(16)
            real_width = 16 if width == 0 else width
            exts.append({'type': 1, 'width': width, 'exponent': rng.randrange(16),
                         'payload': random_payload(rng, real_width)})
        elif kind == 6 and not any(e['type'] == 6 for e in exts):
            exts.append({'type': 6, 'code': rng.randrange(1, 8), 'rbg_mask': rng.randrange(1 << 28),
                         'symbol_mask': rng.randrange(1 << 14)})
        elif kind not in (1, 6):
            length = rng.choice([1, 1, 2, 3, 7, 40, 255])
            if kind in LONG_LENGTH_TYPES:
                length = rng.choice([length, 256, 300])
            exts.append({'type': kind, 'len': length,
                         'body': [rng.randrange(256) for _ in range(skip_body_size(kind, length))]})
    section['exts'] = exts
    return section
