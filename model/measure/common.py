"""Shared parts of the model measurements."""

import argparse
import sys
from functools import lru_cache

import numpy as np

from model import ideal, scenario
from model.measure import faults

TONES = 128
HOP = 128
BIN = 1 << 24
STEP = 1 << 19
MASK32 = (1 << 32) - 1
SAMPLE_RATE = 250e6
FILTER_FRAMES = 12


def arguments(description):
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--quick", action="store_true", help="reduced case set for CI")
    parser.add_argument("--fault", choices=sorted(faults.FAULTS),
                        help="plant a fault in a private copy of the model")
    return parser.parse_args()


class Report:
    """Figures against their bars. finish() exits 1 on any miss."""

    def __init__(self, title, options):
        self.title = title
        self.rows = []
        print(f"{title}{' (quick)' if options.quick else ''}")
        if options.fault:
            print(f"fault: {options.fault}, {faults.FAULTS[options.fault][0]}")

    def figure(self, name, value, bar, unit, below=True, inclusive=False):
        """A measured figure that must stay below (or above) its bar, or reach it when inclusive."""
        if below:
            met = value <= bar if inclusive else value < bar
        else:
            met = value >= bar if inclusive else value > bar
        met = bool(np.isfinite(value)) and bool(met)
        self.rows.append((name, met))
        relation = ("<" if below else ">") + ("=" if inclusive else "")
        print(f"  {'ok  ' if met else 'MISS'} {name}: {value:.7g} {unit} (bar {relation} {bar:.7g})")
        return met

    def note(self, text):
        print(f"       {text}")

    def finish(self):
        misses = [name for name, met in self.rows if not met]
        if not self.rows:
            print(f"FAIL {self.title}: nothing was measured")
            sys.exit(1)
        if misses:
            print(f"FAIL {self.title}: {len(misses)} of {len(self.rows)} figures miss their bars")
            sys.exit(1)
        print(f"PASS {self.title}: {len(self.rows)} figures")


# Scenarios

def build(frames, commits, gain=4096, name="measurement"):
    """Scenario from (frame, {tone: {field: value}}) commits, in frame order."""
    lines = [f"frames {frames}", f"gain {gain}"]
    for frame, tones in commits:
        for tone, fields in sorted(tones.items()):
            words = " ".join(f"{field} {int(value)}" for field, value in fields.items())
            lines.append(f"tone {tone} {words}")
        lines.append(f"commit {frame}")
    return scenario.parse("\n".join(lines), name)


def freq_word(bins):
    """Frequency word of a position in bins, as a signed 32-bit value."""
    return int(((round(bins * BIN) + (1 << 31)) & MASK32) - (1 << 31))


def cycles(freq):
    """Frequency word as cycles per sample, in -0.5 to 0.5."""
    word = np.asarray(freq, dtype=np.int64)
    return (((word + (1 << 31)) & MASK32) - (1 << 31)) / 2.0 ** 32


# Model runs

class Trace:
    """Tone-stage state of every frame, as applied."""

    FIELDS = ("en", "freq", "frame_phi", "a", "b", "delta", "cross", "fade")

    def __init__(self, frames):
        for field in self.FIELDS:
            setattr(self, field, np.zeros((frames, TONES), dtype=np.int64))

    def record(self, frame, stage):
        for field in self.FIELDS:
            getattr(self, field)[frame] = getattr(stage, field)


def run(model, case, tracking=()):
    """Run a scenario on a model copy and return the result and its trace.

    tracking holds (frame, tone, step) updates that change a running tone's
    applied frequency at the start of that frame, also during a crossing.
    """
    trace = Trace(case.frames)
    updates = {}
    for frame, tone, step in tracking:
        updates.setdefault(frame, []).append((tone, step))
    base = model.ToneStage

    class RecordedStage(base):
        def step(self, table, generation, frame=0):
            for tone, step in updates.get(frame, ()):
                self.freq[tone] = model.signed(self.freq[tone] + step, 32)
            beats = super().step(table, generation, frame)
            trace.record(frame, self)
            return beats

    model.ToneStage = RecordedStage
    try:
        schedule = model.Schedule((frame, model.HostTable.from_shadow(shadow)) for frame, shadow in case.commits)
        result = model.run(schedule, case.frames, case.gain)
    finally:
        model.ToneStage = base
    result.output = result.y[0] + 1j * result.y[1]
    return result, trace


def dac_output(model, result, case):
    """DAC words at the largest gain that does not clip, and that gain."""
    peak = max(np.abs(result.y[0]).max(), np.abs(result.y[1]).max(), 1)
    gain = int(min(65535, 8191 * 65536 // peak))
    i_word, q_word, clip = model.output_stage(result.y[0], result.y[1], gain)
    if clip.any():
        raise RuntimeError(f"{case.name}: {int(clip.sum())} samples clip at gain {gain}")
    return i_word + 1j * q_word, gain


# References

@lru_cache(maxsize=None)
def passband(freq):
    return float(ideal.passband_gain(ideal.bin_offset(freq))[0])


def trace_phase(trace):
    """Continuous phase of every tone at every frame start, from the applied frequencies alone.

    A tone's phase is taken from the model only in the frame in which it
    starts. From there it is the running sum of 128 * freq.
    """
    frames = trace.freq.shape[0]
    phase = np.zeros((frames, TONES), dtype=np.int64)
    running = np.zeros(TONES, dtype=bool)
    current = np.zeros(TONES, dtype=np.int64)
    for frame in range(frames):
        on = trace.en[frame] == 1
        start = on & ~running
        current[start] = trace.frame_phi[frame][start]
        phase[frame] = current
        current = (current + (trace.freq[frame] << 7)) & MASK32
        running = on
    return phase


def trace_reference(trace, samples, phase=None):
    """Floating-point comb of the applied tones, on the scale of y.

    Fades are not modelled, so the reference holds only where no tone fades.
    """
    if phase is None:
        phase = trace_phase(trace)
    output = np.zeros(samples, dtype=np.complex128)
    t = np.arange(samples) - ideal.DELAY
    valid = t >= 0
    frame = np.where(valid, t // HOP, 0)
    frame = np.minimum(frame, trace.freq.shape[0] - 1)
    offset = np.where(valid, t - frame * HOP, 0)
    for tone in range(TONES):
        on = valid & (trace.en[frame, tone] == 1)
        if not on.any():
            continue
        freq = trace.freq[frame, tone]
        turns = ((phase[frame, tone] + freq * offset) & MASK32) / 2.0 ** 32
        angle = 2 * np.pi * turns
        skew = 2 * np.pi * trace.delta[frame, tone] / 65536
        gains = np.array([passband(int(word)) for word in np.unique(freq)])
        gain = gains[np.searchsorted(np.unique(freq), freq)]
        value = gain * (trace.a[frame, tone] * np.cos(angle) + 1j * trace.b[frame, tone] * np.sin(angle + skew))
        output += np.where(on, value, 0)
    return output


def reference_carrier(trace, samples, tone, phase=None):
    """e^(j*phi) of one tone's continuous phase, delayed like the filter output."""
    if phase is None:
        phase = trace_phase(trace)
    t = np.arange(samples) - ideal.DELAY
    frame = np.clip(t // HOP, 0, trace.freq.shape[0] - 1)
    offset = t - frame * HOP
    turns = ((phase[frame, tone] + trace.freq[frame, tone] * offset) & MASK32) / 2.0 ** 32
    return np.exp(2j * np.pi * turns)


# Spectra

def blackman_harris(length):
    x = 2 * np.pi * np.arange(length) / length
    return 0.35875 - 0.48829 * np.cos(x) + 0.14128 * np.cos(2 * x) - 0.01168 * np.cos(3 * x)


def components(signal, start, length, frequencies, window=None):
    """Windowed DFT of signal[start:start+length] at arbitrary frequencies (cycles per sample)."""
    if window is None:
        window = blackman_harris(length)
    segment = signal[start:start + length] * window
    n = np.arange(start, start + length)
    frequencies = np.atleast_1d(frequencies)
    values = np.empty(frequencies.size, dtype=np.complex128)
    for first in range(0, frequencies.size, 16):
        chunk = frequencies[first:first + 16]
        values[first:first + 16] = np.exp(-2j * np.pi * np.outer(chunk, n)) @ segment
    return values


def decibels(ratio):
    with np.errstate(divide="ignore"):
        return 20 * np.log10(np.abs(ratio))


def phase_error(output, reference, carrier, start, length):
    """Phase of the demodulated tone against the reference's, in degrees."""
    window = blackman_harris(length)
    segment = slice(start, start + length)
    measured = np.sum(window * output[segment] * np.conj(carrier[segment]))
    expected = np.sum(window * reference[segment] * np.conj(carrier[segment]))
    return float(np.degrees(np.angle(measured / expected)))


def tone_phase_errors(result, trace, count, starts, length):
    """Phase error of tones 0 to count-1 in windows at each start, one row per tone."""
    phase = trace_phase(trace)
    reference = trace_reference(trace, result.output.size, phase=phase)
    errors = np.zeros((count, len(starts)))
    for tone in range(count):
        carrier = reference_carrier(trace, result.output.size, tone, phase)
        errors[tone] = [phase_error(result.output, reference, carrier, start, length) for start in starts]
    return errors


def settled_frame(result, trace):
    """First frame after which no tone's applied state, crossing or fade changes again."""
    fields = [trace.freq, trace.a, trace.b, trace.delta, trace.cross, trace.fade, trace.en,
              result.other_valid]
    changed = np.zeros(trace.freq.shape[0], dtype=bool)
    for values in fields:
        changed[1:] |= (values[1:] != values[:-1]).any(axis=1)
    return int(np.flatnonzero(changed).max()) + 1 if changed.any() else 0
