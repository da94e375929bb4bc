"""Demodulator link frames, their CRC-32 and the receiver's loss rules."""

import bisect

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


# Loss rules of the receiver's control side, in control clocks
SILENT_TICKS = 4
SILENT_CLOCKS = 4000
ACQUIRE_CLOCKS = 256
# A stopped forwarded clock is flagged 64 clocks after the divided clock last
# changed, and the flag clears a few clocks after the first edge of a restart,
# depending on where the divider stopped (4 to 8). The model takes these values.
STOP_CLOCKS = 66
RETURN_CLOCKS = 6


class LinkMonitor:
    """link_up of the receiver's control side, and which frames that pass their CRC go on to the loops.

    Clock 0 is taken as the end of the control reset, when the link counts as up
    and past its acquire time. Silence counts start afresh in the clock after a
    frame passes its CRC and in the clock after a stopped clock is seen back.
    """

    def __init__(self, register_log):
        self.register_log = register_log
        self.origins = [0]
        self.ticks = []
        self.stops = []
        self.losses = []

    def tick(self, clock):
        self.ticks.append(clock)

    def clock_stopped(self, clock):
        self.losses.append([clock, None])

    def clock_started(self, clock):
        if not self.losses or self.losses[-1][1] is not None:
            return
        self.losses[-1][1] = clock
        lost = self.losses[-1][0]
        if clock + RETURN_CLOCKS > lost + STOP_CLOCKS:
            self.stops.append((lost + STOP_CLOCKS, clock + RETURN_CLOCKS - 1))
            bisect.insort(self.origins, clock + RETURN_CLOCKS)

    def arrives(self, clock):
        """A frame whose CRC event would come at this clock was not cut by a stopped clock."""
        return not any(lost < clock and (back is None or clock - INBOUND_CLOCKS < back)
                       for lost, back in self.losses)

    def passed(self, clock):
        """A frame passed its CRC at this clock, whether it goes on or not."""
        bisect.insort(self.origins, clock + 1)

    def accepting(self, clock):
        """True when a frame whose CRC event comes at this clock goes on, with link_up 1 for the 256 clocks before."""
        first, last = clock - ACQUIRE_CLOCKS - 2, clock - 2
        stopped = any(start <= last and (end is None or end >= first) for start, end in self._stops())
        return not stopped and not self._silent_between(first, last)

    def _stops(self):
        open_loss = [(lost + STOP_CLOCKS, None) for lost, back in self.losses[-1:] if back is None]
        return list(self.stops) + open_loss

    def _silent_between(self, first, last):
        for index, origin in enumerate(self.origins):
            end = self.origins[index + 1] - 1 if index + 1 < len(self.origins) else last
            low, high = max(first, origin), min(last, end)
            if low > high:
                continue
            counted = [tick for tick in self.ticks if origin <= tick <= end]
            fourth = counted[SILENT_TICKS - 1] + 1 if len(counted) >= SILENT_TICKS else None
            for start, stop, enabled in self._sync_segments(low, high):
                onset = fourth if enabled else origin + SILENT_CLOCKS
                if onset is not None and max(start, onset) <= stop:
                    return True
        return False

    def _sync_segments(self, first, last):
        """Stretches of [first, last] with SYNC_CONTROL[0] constant."""
        changes = [(time, value & 1) for time, value in self.register_log]
        segments = []
        for index, (time, value) in enumerate(changes):
            end = changes[index + 1][0] - 1 if index + 1 < len(changes) else last
            low, high = max(first, time), min(last, end)
            if low <= high:
                segments.append((low, high, value))
        return segments
