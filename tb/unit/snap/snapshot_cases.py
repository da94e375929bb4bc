"""Verdict on the snapshot testbench's captures, with the expected entries from model/snapshot.py.

The bench drives the tone, bin and DAC streams from hash functions of the frame, tone, beat or sample number,
which this file mirrors, so that no stream has to be stored.
"""

import argparse
import os
import sys

import numpy as np

from model import comb, snapshot

MASK32 = 0xFFFFFFFF


def mix(a, b, c):
    """32-bit hash that the bench computes the same way, elementwise on arrays."""
    a, b, c = (np.asarray(value, dtype=np.uint64) for value in (a, b, c))
    x = (a * 0x9E3779B1 + b * 0x85EBCA77 + c * 0xC2B2AE3D) & MASK32
    x ^= x >> np.uint64(15)
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> np.uint64(12)
    return x.astype(np.int64)


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >> (bits - 1), value - (1 << bits), value)


class Streams:
    """Enough of a model result for model/snapshot.py, over the frames a capture needs."""

    def __init__(self, frames):
        self.frames = frames
        f, t = np.meshgrid(np.arange(frames), np.arange(comb.TONES), indexing="ij")
        u_re = signed(mix(f, t, 1), 17)
        u_im = signed(mix(f, t, 2), 17)
        valid = (mix(f, t, 3) & 7 == 0).astype(np.int64)
        o_re = np.where(valid == 1, signed(mix(f, t, 4), 17), 0)
        o_im = np.where(valid == 1, signed(mix(f, t, 5), 17), 0)
        # The bench sends u - other in the home bin, so that the two parts add up to u
        self.parts = {"home_u": (u_re - o_re, u_im - o_im), "other_u": (o_re, o_im)}
        self.other_valid = valid
        half = comb.BINS // 2
        f, k = np.meshgrid(np.arange(frames), np.arange(half), indexing="ij")
        xs_re = np.concatenate([signed(mix(f, k, 6), 18), signed(mix(f, k, 8), 18)], axis=1)
        xs_im = np.concatenate([signed(mix(f, k, 7), 18), signed(mix(f, k, 9), 18)], axis=1)
        self.xs = (xs_re, xs_im)
        self.exponent = mix(np.arange(frames), 0, 10) % 17 - 8


def dac_words(first, count):
    """Signed I and Q words of samples first to first + count - 1, in arrays indexed from sample 0."""
    n = np.arange(first, first + count)
    i_word = np.zeros(first + count, dtype=np.int64)
    q_word = np.zeros(first + count, dtype=np.int64)
    i_word[first:] = signed(mix(n, 0, 11), 14)
    q_word[first:] = signed(mix(n, 0, 12), 14)
    return i_word, q_word


def read_captures(path):
    captures, notes = [], []
    finished = False
    if not os.path.exists(path):
        return captures, [f"no log {path}"], finished
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "capture":
                captures.append(dict(name=fields[1], point=int(fields[2]), first=int(fields[3]),
                                     count=int(fields[4]), first_frame=int(fields[5]), entries=int(fields[6]),
                                     earliest=int(fields[7]), latest=int(fields[8]), words=[]))
            elif fields[0] == "words":
                captures[-1]["words"].extend(int(word, 16) for word in fields[1:])
            elif fields[0] == "error":
                notes.append(line.strip())
            elif fields[0] == "done":
                finished = True
    return captures, notes, finished


def check_capture(capture, streams):
    label = f"capture {capture['name']}"
    words = capture["words"]
    if len(words) != 2 * snapshot.ENTRIES:
        return [f"{label}: {len(words)} words read"]
    point = capture["point"]
    first_frame = capture["first_frame"]
    errors = []
    if point == snapshot.POINT_DAC:
        # The first entry names the first sample, and every later one must follow it
        earliest = max(0, capture["earliest"] - 4096)
        i_word, q_word = dac_words(earliest, capture["latest"] + 4096 + snapshot.ENTRIES - earliest)
        first_i = (words[0] >> 18) & 0x3FFF
        first_q = words[0] & 0x3FFF
        starts = np.flatnonzero(((i_word & 0x3FFF) == first_i) & ((q_word & 0x3FFF) == first_q))
        starts = starts[(starts >= earliest) & (starts + snapshot.ENTRIES <= len(i_word))]
        if starts.size == 0:
            return [f"{label}: entry 0 ({first_i:04x}, {first_q:04x}) is no sample near the trigger"]
        first_frame = int(starts[0])
        entries = snapshot.dac_entries(i_word, q_word, first_frame)
        expected = snapshot.data_words(entries)
        defined = snapshot.ENTRIES
    elif point == snapshot.POINT_TONE:
        entries = snapshot.tone_entries(streams, first_frame, capture["first"], capture["count"])
        expected = snapshot.data_words(entries)
        count, stride = snapshot.tone_range(capture["first"], capture["count"])
        defined = snapshot.ENTRIES // stride * stride
    else:
        entries, exponents = snapshot.bin_entries(streams, first_frame)
        expected = snapshot.data_words(entries, exponents)
        defined = snapshot.ENTRIES
    if not capture["earliest"] <= first_frame <= capture["latest"]:
        errors.append(f"{label}: first frame or sample {first_frame} outside {capture['earliest']} to "
                      f"{capture['latest']}, the span that follows the trigger")
    if capture["entries"] != defined % (1 << 15) and not (defined == snapshot.ENTRIES and capture["entries"] == 0):
        errors.append(f"{label}: {capture['entries']} entries reported, {defined} expected")
    wrong = [index for index, (got, want) in enumerate(zip(words, expected)) if want is not None and got != want]
    for index in wrong[:4]:
        errors.append(f"{label}: word {index} (entry {index // 2}) is {words[index]:08x}, expected "
                      f"{expected[index]:08x}")
    if len(wrong) > 4:
        errors.append(f"{label}: {len(wrong)} words differ")
    return errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--name", default="snapshot")
    arguments = parser.parse_args()
    captures, errors, finished = read_captures(arguments.log)
    if not finished:
        errors.append("the bench did not finish")
    if not captures:
        errors.append("no capture in the log")
    streams = Streams(max([c["first_frame"] + 16384 // max(1, c["count"] | 1) + 2 for c in captures
                           if c["point"] == 0] + [c["first_frame"] + 70 for c in captures if c["point"] == 1] + [1]))
    for capture in captures:
        errors += check_capture(capture, streams)
    for error in errors[:14]:
        print(error)
    if errors:
        print(f"FAIL {arguments.name}: {len(errors)} errors")
        return 1
    print(f"PASS {arguments.name}: {len(captures)} captures, every entry against the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
