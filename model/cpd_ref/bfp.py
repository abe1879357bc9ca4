"""Block floating point weights of extension 1."""


def width_of(code):
    return 16 if code == 0 else code


def pack_field(pairs, width):
    """Pack (I, Q) mantissas, TRX 0 first, MSB first, into bytes."""
    bits = 0
    count = 0
    mask = (1 << width) - 1
    for i_value, q_value in pairs:
        for value in (i_value, q_value):
            bits = (bits << width) | (value & mask)
            count += width
    pad = (-count) % 8
    bits <<= pad
    count += pad
    return bits.to_bytes(count // 8, "big")


def unpack_field(data, width, count):
    """Signed mantissas from a packed field, count values, MSB first."""
    total = int.from_bytes(data, "big")
    length = len(data) * 8
    values = []
    for index in range(count):
        shift = length - (index + 1) * width
        raw = (total >> shift) & ((1 << width) - 1)
        if raw & (1 << (width - 1)):
            raw -= 1 << width
        values.append(raw)
    return values


def dequantize(mantissa, exponent):
    value = mantissa << exponent
    return max(-32768, min(32767, value))


def slice_word(field, width, exponent, slice_index):
    """256-bit weight word of one slice: TRX 8s+a, I in bits 32a+15:32a, Q above."""
    values = unpack_field(field, width, 128)
    word = 0
    for trx in range(8):
        i_value = dequantize(values[2 * (8 * slice_index + trx)], exponent)
        q_value = dequantize(values[2 * (8 * slice_index + trx) + 1], exponent)
        word |= (i_value & 0xFFFF) << (32 * trx)
        word |= (q_value & 0xFFFF) << (32 * trx + 16)
    return word
