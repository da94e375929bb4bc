"""Stimulus and expected words of the single-tone generator, one row per DAC slow clock."""

import argparse
import os

import numpy as np

from model import comb

RESET_CLOCKS = 20
COLUMNS = ["rst", "enable", "freq", "amp", "gamma", "delta", "check",
           "i0", "q0", "clip0", "i1", "q1", "clip1"]


class Stimulus:
    def __init__(self):
        self.rows = []
        self.setting = dict(freq=0, amp=0, gamma=0, delta=0)

    def hold(self, clocks, enable=1, rst=0, **changes):
        self.setting.update(changes)
        for _ in range(clocks):
            self.rows.append(dict(rst=rst, enable=enable, **self.setting))

    def reset(self, clocks=RESET_CLOCKS):
        self.hold(clocks, enable=0, rst=1)


def build(seed):
    rng = np.random.default_rng(seed)
    stimulus = Stimulus()
    stimulus.reset()
    stimulus.hold(5, enable=0, freq=0x0A3D70A4, amp=20000)

    # Plain tone, then each setting changed on its own
    stimulus.hold(300)
    stimulus.hold(100, freq=-0x1F3C0DE5)
    stimulus.hold(100, amp=47000)
    stimulus.hold(100, gamma=2500)
    stimulus.hold(100, delta=-900)

    # Phase restart after a short and a one-clock drop of enable
    stimulus.hold(3, enable=0)
    stimulus.hold(150, freq=0x0123_4567)
    stimulus.hold(1, enable=0)
    stimulus.hold(150)

    # Full scale and clipping
    stimulus.hold(200, freq=0x0200_0000, amp=65535, gamma=0, delta=0)
    stimulus.hold(200, gamma=3000)
    stimulus.hold(200, gamma=-3000, delta=400)

    # Band edges and extreme corrections
    for freq in (0x7FFF_FFFF, -0x8000_0000, 1, 0, -1, 0x4000_0000):
        stimulus.hold(64, freq=freq, amp=30000, gamma=0, delta=0)
    stimulus.hold(64, enable=0)
    stimulus.hold(100, freq=0x0555_5555, amp=65535, gamma=32767, delta=0x7FFF)
    stimulus.hold(100, gamma=-32768, delta=-0x8000)

    # Every setting changed on every clock
    for _ in range(300):
        stimulus.hold(1, freq=int(rng.integers(-2**31, 2**31)), amp=int(rng.integers(0, 65536)),
                      gamma=int(rng.integers(-32768, 32768)), delta=int(rng.integers(-32768, 32768)))

    # Reset in mid-traffic, with the tone enabled again in the first clock after it
    stimulus.hold(100, freq=0x0F0F_0F0F, amp=40000, gamma=100, delta=100)
    stimulus.reset()
    stimulus.hold(200)
    stimulus.hold(2, enable=0)
    return stimulus.rows


def expected(rows):
    """Words of each enabled clock, with the phase restarted at 0 wherever enable rises."""
    table = np.zeros((len(rows), len(COLUMNS)), dtype=np.int64)
    for index, row in enumerate(rows):
        for column, name in enumerate(COLUMNS[:6]):
            table[index, column] = row[name]
    active = (table[:, 0] == 0) & (table[:, 1] == 1)
    start = 0
    while start < len(rows):
        if not active[start]:
            start += 1
            continue
        end = start
        while end < len(rows) and active[end]:
            end += 1
        settings = [np.repeat(table[start:end, column], 2) for column in (2, 3, 4, 5)]
        i_word, q_word, clip = comb.single_tone(*settings)
        table[start:end, 6] = 1
        table[start:end, 7] = i_word[0::2]
        table[start:end, 8] = q_word[0::2]
        table[start:end, 9] = clip[0::2]
        table[start:end, 10] = i_word[1::2]
        table[start:end, 11] = q_word[1::2]
        table[start:end, 12] = clip[1::2]
        start = end
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.directory, exist_ok=True)
    table = expected(build(arguments.seed))
    np.savetxt(os.path.join(arguments.directory, "single_tone.txt"), table, fmt="%d",
               header=" ".join(COLUMNS), comments="# ")
    clipped = int(table[:, 9].sum() + table[:, 12].sum())
    print(f"{len(table)} clocks, {int(table[:, 6].sum())} checked, {clipped} clipped samples")


if __name__ == "__main__":
    main()
