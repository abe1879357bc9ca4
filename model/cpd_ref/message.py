"""Builder of eCPRI real-time control messages with O-RAN C-plane sections.

Every field can be overridden, so that the same builder writes the broken
messages of the parser tests.
"""

from dataclasses import dataclass, field
from typing import List, Optional

from .bfp import pack_field, width_of
from .parser import WIDE_LENGTH


@dataclass
class Ext1:
    weights: list                 # 64 (I, Q) mantissa pairs
    width_code: int = 9           # bfwIqWidth, 0 means 16
    exponent: int = 0
    comp_meth: int = 1
    ext_len: Optional[int] = None

    def body(self):
        width = width_of(self.width_code)
        field_bytes = pack_field(self.weights, width)
        ext_len = 1 + 4 * width if self.ext_len is None else self.ext_len
        head = bytes([ext_len & 0xFF,
                      (self.width_code << 4) | (self.comp_meth & 0xF),
                      self.exponent & 0xF])
        body = head + field_bytes
        want = 4 * ext_len - 1
        if len(body) < want:
            body += bytes(want - len(body))
        return 1, body[:want]


@dataclass
class Ext6:
    rbg_size_code: int
    rbg_mask: int
    symbol_mask: int = 0x3FFF
    repetition: int = 0
    ext_len: int = 2

    def body(self):
        data = bytes([self.ext_len & 0xFF,
                      (self.repetition << 7) | (self.rbg_size_code << 4) | ((self.rbg_mask >> 24) & 0xF),
                      (self.rbg_mask >> 16) & 0xFF,
                      (self.rbg_mask >> 8) & 0xFF,
                      self.rbg_mask & 0xFF,
                      (self.symbol_mask >> 8) & 0x3F,
                      self.symbol_mask & 0xFF])
        want = 4 * self.ext_len - 1
        if len(data) < want:
            data += bytes(want - len(data))
        return 6, data[:max(want, 1)]


@dataclass
class ExtOther:
    ext_type: int
    ext_len: int
    fill: int = 0xA5

    def body(self):
        want = 4 * self.ext_len - 1
        if self.ext_type in WIDE_LENGTH:
            length = bytes([(self.ext_len >> 8) & 0xFF, self.ext_len & 0xFF])
        else:
            length = bytes([self.ext_len & 0xFF])
        data = length + bytes([self.fill] * max(want - len(length), 0))
        return self.ext_type, data[:max(want, len(length))]


@dataclass
class Section:
    section_id: int
    beam: int
    start_prb: int = 0
    num_prb: int = 1
    re_mask: int = 0xFFF
    num_symbol: int = 1
    rb: int = 0
    sym_inc: int = 0
    exts: list = field(default_factory=list)
    ef: Optional[int] = None      # override of the section's ef bit
    freq_offset: int = 0

    def to_bytes(self, section_type):
        ef = (1 if self.exts else 0) if self.ef is None else self.ef
        word0 = (self.section_id << 4) | (self.rb << 3) | (self.sym_inc << 2) | ((self.start_prb >> 8) & 3)
        word2 = (self.re_mask << 4) | (self.num_symbol & 0xF)
        data = bytearray([
            (word0 >> 8) & 0xFF, word0 & 0xFF,
            self.start_prb & 0xFF,
            self.num_prb & 0xFF,
            (word2 >> 8) & 0xFF, word2 & 0xFF,
            (ef << 7) | ((self.beam >> 8) & 0x7F),
            self.beam & 0xFF])
        if section_type == 3:
            data += bytes([(self.freq_offset >> 16) & 0xFF, (self.freq_offset >> 8) & 0xFF,
                           self.freq_offset & 0xFF, 0])
        for index, ext in enumerate(self.exts):
            ext_type, body = ext.body()
            more = 1 if index + 1 < len(self.exts) else 0
            data += bytes([(more << 7) | (ext_type & 0x7F)]) + body
        return bytes(data)


@dataclass
class Message:
    frame: int
    subframe: int
    slot: int
    start_symbol: int
    sections: List[Section] = field(default_factory=list)
    section_type: int = 1
    revision: int = 1
    concatenation: int = 0
    message_type: int = 2
    payload_version: int = 1
    data_direction: int = 1
    number_of_sections: Optional[int] = None
    sequence: int = 0
    trailer: bytes = b""          # bytes after the last section
    cut: Optional[int] = None     # truncate the message to this many bytes

    def to_bytes(self):
        body = bytearray()
        count = len(self.sections) if self.number_of_sections is None else self.number_of_sections
        body += bytes([
            (self.data_direction << 7) | (self.payload_version << 4),
            self.frame & 0xFF,
            ((self.subframe & 0xF) << 4) | ((self.slot >> 2) & 0xF),
            ((self.slot & 3) << 6) | (self.start_symbol & 0x3F),
            count & 0xFF,
            self.section_type & 0xFF])
        if self.section_type == 3:
            body += bytes([0x00, 0x00, 0x01, 0x00, 0x10, 0x00])
        else:
            body += bytes([0x00, 0x00])
        for section in self.sections:
            body += section.to_bytes(self.section_type)
        body += self.trailer
        header = bytes([
            (self.revision << 4) | (self.concatenation & 1),
            self.message_type & 0xFF,
            ((len(body) + 4) >> 8) & 0xFF, (len(body) + 4) & 0xFF,
            0x00, 0x00,
            (self.sequence >> 8) & 0xFF, self.sequence & 0xFF])
        data = header + bytes(body)
        if self.cut is not None:
            data = data[:self.cut]
        return data


def beats_of(data):
    """Split one message into fronthaul beats (data word, keep, last)."""
    beats = []
    for offset in range(0, len(data), 8):
        chunk = data[offset:offset + 8]
        word = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        last = 1 if offset + 8 >= len(data) else 0
        beats.append((word, keep, last))
    return beats
