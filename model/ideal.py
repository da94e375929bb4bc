"""Floating-point ideal of a scenario's comb, on the scale of the filter output y."""

import numpy as np

from model import comb, tables

DELAY = 3 * tables.BINS


def passband_gain(offset):
    """Prototype gain at an offset in bins from a bin centre, 1 at the centre."""
    h = tables.prototype().astype(np.float64)
    d = np.arange(h.size) - DELAY
    offset = np.atleast_1d(np.asarray(offset, dtype=np.float64))
    response = np.cos(2 * np.pi * np.outer(offset, d) / tables.BINS) @ h
    return response / (tables.HOP * tables.TWIDDLE_SCALE)


def bin_offset(freq):
    """Offset of a frequency word from the nearest bin centre, in bins."""
    freq = int(comb.signed(freq, 32))
    return (((freq + (1 << 23)) % (1 << 24)) - (1 << 23)) / (1 << 24)


def segments(scenario):
    """Per tone, the (start sample, phase word, entry) pieces in which it runs."""
    pieces = [[] for _ in range(comb.TONES)]
    phase = [None] * comb.TONES
    last = [None] * comb.TONES
    for frame, shadow in scenario.commits:
        sample = frame * comb.HOP
        for tone in range(comb.TONES):
            entry = {field: int(shadow[field][tone]) for field in shadow}
            if phase[tone] is not None:
                start, word, freq = last[tone]
                phase[tone] = (word + freq * (sample - start)) & comb.MASK32
            if not entry["enable"]:
                phase[tone] = None
                pieces[tone].append((sample, None, entry))
                continue
            if phase[tone] is None:
                phase[tone] = entry["phase"] & comb.MASK32
            freq = int(comb.signed(entry["freq"], 32))
            last[tone] = (sample, phase[tone], freq)
            pieces[tone].append((sample, phase[tone], entry))
    return pieces


def synthesize(scenario, samples=None):
    """Complex ideal y for output samples 0 to samples-1."""
    if samples is None:
        samples = scenario.frames * comb.HOP
    output = np.zeros(samples, dtype=np.complex128)
    for pieces in segments(scenario):
        for index, (start, word, entry) in enumerate(pieces):
            if word is None:
                continue
            end = pieces[index + 1][0] if index + 1 < len(pieces) else samples
            first = start + DELAY
            last = min(end + DELAY, samples)
            if first >= last:
                continue
            t = np.arange(first, last, dtype=np.int64) - DELAY
            freq = int(comb.signed(entry["freq"], 32))
            turns = ((word + freq * (t - start)) & comb.MASK32) / 2.0 ** 32
            phi = 2 * np.pi * turns
            gamma = int(comb.signed(entry["gamma"], 16)) / 65536
            delta = 2 * np.pi * int(comb.signed(entry["delta"], 16)) / 65536
            amp = entry["amp"]
            gain = passband_gain(bin_offset(freq))[0] / 2
            output[first:last] += gain * amp * ((1 + gamma) * np.cos(phi)
                                                + 1j * (1 - gamma) * np.sin(phi + delta))
    return output


def dac_scale(y, gain):
    """Ideal DAC words before rounding and saturation."""
    return y * gain / 65536
