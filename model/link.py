"""Demodulator link frames and their CRC-32."""

import numpy as np

MARKER = 0x1ACFFC1D
TYPE_ERRORS = 1
TYPE_FREQUENCIES = 2
WORDS = 128
POLYNOMIAL = 0x04C11DB7
SYMBOL_BITS = 6

# Control clocks a frame occupies on the line, at two symbols per control clock
INBOUND_BITS = 32 + 32 + WORDS * 16 + 32
OUTBOUND_BITS = 32 + 32 + WORDS * 32 + 32
INBOUND_CLOCKS = -(-INBOUND_BITS // (2 * SYMBOL_BITS))
OUTBOUND_CLOCKS = -(-OUTBOUND_BITS // (2 * SYMBOL_BITS))


def _crc_table():
    table = []
    for byte in range(256):
        value = byte << 24
        for _ in range(8):
            value = ((value << 1) ^ POLYNOMIAL) if value & 0x80000000 else value << 1
            value &= 0xFFFFFFFF
        table.append(value)
    return table


_TABLE = _crc_table()


def crc32(data):
    """CRC-32 of a byte string, MSB first, initial value all ones, inverted at the end."""
    value = 0xFFFFFFFF
    for byte in data:
        value = ((value << 8) & 0xFFFFFFFF) ^ _TABLE[(value >> 24) ^ byte]
    return value ^ 0xFFFFFFFF


def header(count, kind):
    return ((count & 0xFFFF) << 16) | (kind << 8) | WORDS


def payload_bytes(words, bits):
    words = np.asarray(words, dtype=np.int64) & ((1 << bits) - 1)
    return b"".join(int(word).to_bytes(bits // 8, "big") for word in words)


def frame_crc(frame_header, words, bits):
    """CRC of the header and payload of a frame with words of 16 or 32 bits."""
    return crc32(frame_header.to_bytes(4, "big") + payload_bytes(words, bits))
