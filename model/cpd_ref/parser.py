"""Reference parser: one message's bytes to sections, errors and events.

Offsets are byte positions in the message. An event at offset o is seen
when the beat holding byte o is at the port, beat o // 8.
"""

from dataclasses import dataclass, field
from typing import List, Optional

from .bfp import width_of

RBG_SIZES = {1: 1, 2: 2, 3: 3, 4: 4, 5: 6, 6: 8, 7: 16}
WIDE_LENGTH = (11, 19, 20)            # extTypes whose extLen takes bytes 1 and 2


@dataclass
class ParsedSection:
    index: int
    start: int
    end: int = 0                  # offset of its last byte
    section_id: int = 0
    rb: int = 0
    sym_inc: int = 0
    start_prb: int = 0
    num_prb: int = 0
    re_mask: int = 0
    num_symbol: int = 0
    beam: int = 0
    ext1: Optional[dict] = None   # header, end, width, exponent, field
    ext6: Optional[dict] = None
    skipped: List[int] = field(default_factory=list)
    complete: bool = False


@dataclass
class ParsedMessage:
    length: int
    frame: int = 0
    subframe: int = 0
    slot: int = 0
    start_symbol: int = 0
    section_type: int = 0
    sections: List[ParsedSection] = field(default_factory=list)
    error: Optional[str] = None   # header, truncated, malformed
    error_offset: int = 0

    @property
    def ok(self):
        return self.error is None


class _Stop(Exception):
    pass


def parse_message(data):
    msg = ParsedMessage(length=len(data))
    n = len(data)

    def need(offset, kind):
        if offset >= n:
            msg.error = kind
            msg.error_offset = n - 1
            raise _Stop

    def bad(offset, kind):
        msg.error = kind
        msg.error_offset = offset
        raise _Stop

    try:
        # eCPRI header
        need(0, "header")
        if data[0] >> 4 != 1 or data[0] & 1:
            bad(0, "header")
        need(1, "header")
        if data[1] != 2:
            bad(1, "header")
        # O-RAN common header
        need(8, "header")
        if (data[8] >> 4) & 7 != 1:
            bad(8, "header")
        need(13, "header")
        msg.section_type = data[13]
        if msg.section_type not in (1, 3):
            bad(13, "header")
        header_length = 20 if msg.section_type == 3 else 16
        need(header_length - 1, "header")
        msg.frame = data[9]
        msg.subframe = data[10] >> 4
        msg.slot = ((data[10] & 0xF) << 2) | (data[11] >> 6)
        msg.start_symbol = data[11] & 0x3F
        count = data[12]
        section_length = 12 if msg.section_type == 3 else 8

        offset = header_length
        for index in range(count):
            section = ParsedSection(index=index, start=offset)
            msg.sections.append(section)
            need(offset + section_length - 1, "truncated")
            word0 = (data[offset] << 8) | data[offset + 1]
            section.section_id = word0 >> 4
            section.rb = (word0 >> 3) & 1
            section.sym_inc = (word0 >> 2) & 1
            section.start_prb = ((word0 & 3) << 8) | data[offset + 2]
            section.num_prb = data[offset + 3]
            word2 = (data[offset + 4] << 8) | data[offset + 5]
            section.re_mask = word2 >> 4
            section.num_symbol = word2 & 0xF
            ef = data[offset + 6] >> 7
            section.beam = ((data[offset + 6] & 0x7F) << 8) | data[offset + 7]
            offset += section_length
            seen = set()
            while ef:
                need(offset, "truncated")
                ef = data[offset] >> 7
                ext_type = data[offset] & 0x7F
                if ext_type in (1, 6) and ext_type in seen:
                    bad(offset, "malformed")
                seen.add(ext_type)
                need(offset + 1, "truncated")
                ext_len = data[offset + 1]
                length_end = offset + 1
                if ext_type in WIDE_LENGTH:
                    need(offset + 2, "truncated")
                    ext_len = (ext_len << 8) | data[offset + 2]
                    length_end = offset + 2
                if ext_len == 0:
                    bad(length_end, "malformed")
                if ext_type == 1:
                    need(offset + 2, "truncated")
                    width = width_of(data[offset + 2] >> 4)
                    if data[offset + 2] & 0xF != 1:
                        bad(offset + 2, "malformed")
                    if ext_len != 1 + 4 * width:
                        bad(offset + 2, "malformed")
                    need(offset + 3, "truncated")
                    section.ext1 = {"header": offset + 3,
                                    "end": offset + 4 * ext_len - 1,
                                    "width": width,
                                    "exponent": data[offset + 3] & 0xF,
                                    "field": bytes(data[offset + 4:offset + 4 * ext_len])}
                elif ext_type == 6:
                    if ext_len != 2:
                        bad(offset + 1, "malformed")
                    need(offset + 2, "truncated")
                    code = (data[offset + 2] >> 4) & 7
                    if data[offset + 2] >> 7 or code not in RBG_SIZES:
                        bad(offset + 2, "malformed")
                    need(offset + 7, "truncated")
                    mask = ((data[offset + 2] & 0xF) << 24) | (data[offset + 3] << 16) \
                        | (data[offset + 4] << 8) | data[offset + 5]
                    symbols = ((data[offset + 6] & 0x3F) << 8) | data[offset + 7]
                    section.ext6 = {"rbg_size": RBG_SIZES[code], "rbg_mask": mask,
                                    "symbol_mask": symbols, "start": offset, "end": offset + 7}
                else:
                    section.skipped.append((offset, offset + 4 * ext_len - 1))
                offset += 4 * ext_len
                need(offset - 1, "truncated")
            section.end = offset - 1
            section.complete = True
    except _Stop:
        pass
    return msg
