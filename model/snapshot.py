"""Expected snapshot entries from the model's recorded values, and their SNAP_DATA words.

An entry is (Re, Im) as signed integers, or None where the capture leaves the
buffer as it was. The DAC point stores the 14-bit pin words as unsigned values.
"""

import numpy as np

from model import comb

ENTRIES = 16384
BIN_FRAMES = ENTRIES // comb.BINS
POINT_TONE, POINT_BIN, POINT_DAC = 0, 1, 2


def tone_range(first, count):
    """Tones first to first + c - 1 that a tone capture takes, and its frame stride."""
    if not 0 <= first < comb.TONES or not 0 <= count <= 255:
        raise ValueError(f"tone range first {first}, count {count} is out of the register's range")
    count = max(1, min(count, comb.TONES - first))
    return count, count | 1


def tone_entries(result, first_frame, first, count):
    """Entries of a tone-point capture whose first frame is first_frame.

    Frame j of the capture starts at entry j * stride and holds, for each tone
    in the range, u of its home bin plus u of its other bin while it crosses.
    """
    count, stride = tone_range(first, count)
    frames = ENTRIES // stride
    if first_frame + frames > result.frames:
        raise ValueError(f"the capture needs frames {first_frame} to {first_frame + frames - 1}, "
                         f"the model ran {result.frames}")
    home_re, home_im = result.parts["home_u"]
    other_re, other_im = result.parts["other_u"]
    crossing = result.other_valid == 1
    u_re = home_re + np.where(crossing, other_re, 0)
    u_im = home_im + np.where(crossing, other_im, 0)
    entries = [None] * ENTRIES
    for j in range(frames):
        frame = first_frame + j
        for offset in range(count):
            tone = first + offset
            entries[j * stride + offset] = (int(u_re[frame, tone]), int(u_im[frame, tone]))
    return entries


def bin_entries(result, first_frame):
    """Entries and frame exponents of a bin-point capture.

    Entry 256j + 2k holds Xs[k] and entry 256j + 2k + 1 holds Xs[k + 128] of
    frame first_frame + j.
    """
    if first_frame + BIN_FRAMES > result.frames:
        raise ValueError(f"the capture needs frames {first_frame} to {first_frame + BIN_FRAMES - 1}, "
                         f"the model ran {result.frames}")
    xs_re, xs_im = result.xs
    entries = []
    half = comb.BINS // 2
    for j in range(BIN_FRAMES):
        frame = first_frame + j
        for k in range(half):
            entries.append((int(xs_re[frame, k]), int(xs_im[frame, k])))
            entries.append((int(xs_re[frame, k + half]), int(xs_im[frame, k + half])))
    exponents = [int(e) for e in result.exponent[first_frame:first_frame + BIN_FRAMES]]
    return entries, exponents


def dac_entries(i_word, q_word, first_sample, offset_binary=False):
    """Entries of a DAC-point capture starting at first_sample of signed 14-bit word sequences."""
    if first_sample + ENTRIES > len(i_word):
        raise ValueError(f"the capture needs samples {first_sample} to {first_sample + ENTRIES - 1}, "
                         f"the record has {len(i_word)}")
    span = slice(first_sample, first_sample + ENTRIES)
    i_pins = comb.pin_word(i_word[span], offset_binary)
    q_pins = comb.pin_word(q_word[span], offset_binary)
    return [(int(i), int(q)) for i, q in zip(i_pins, q_pins)]


def entry_word(entry):
    """The 36-bit buffer word of an entry, Re in bits 35 to 18 and Im in bits 17 to 0."""
    re, im = entry
    return ((re & 0x3FFFF) << 18) | (im & 0x3FFFF)


def data_words(entries, exponents=None):
    """SNAP_DATA words 2e and 2e + 1 of every entry, None where an entry is not defined."""
    words = []
    for index, entry in enumerate(entries):
        if entry is None:
            words.extend([None, None])
            continue
        word = entry_word(entry)
        exponent = exponents[index // comb.BINS] & 0x1F if exponents is not None else 0
        words.append(word & 0xFFFFFFFF)
        words.append((exponent << 8) | (word >> 32))
    return words
