"""Private copies of the comb model, with an optional fault planted in the copy."""

import importlib.util

import numpy as np

from model import tables


def fresh_model():
    """A new, unshared instance of model.comb that may be altered freely."""
    spec = importlib.util.find_spec("model.comb")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def _one_frame_switch(module):
    # Every crossfade and fade weight is 1, so crossfade frame 1 already puts
    # the whole tone into the other bin.
    module._ALPHA = np.concatenate(([0], np.full(16, 65536, dtype=np.int64)))


def _no_interpolation(module):
    lookup = module.sine_lookup

    def entry_centre(theta):
        return lookup((module.unsigned32(theta) & ~0x7FFFF) | 0x40000)

    module.sine_lookup = entry_centre


def _centre_767(module):
    taps = np.zeros_like(module._PROTOTYPE)
    taps[:-1] = module._PROTOTYPE[1:]
    module._PROTOTYPE = taps


def _truncated_coefficients(module):
    module._PROTOTYPE = (module._PROTOTYPE >> 6) << 6


def kaiser_prototype():
    """Kaiser-windowed sinc, beta 8, cutoff one bin, 1535 taps at positions 1 to 1535."""
    position = np.arange(1, tables.PROTOTYPE_LENGTH) - 3 * tables.BINS
    taps = np.sinc(2 * position / tables.BINS) * np.kaiser(tables.PROTOTYPE_LENGTH - 1, 8)
    taps *= tables.HOP / taps.sum()
    return np.concatenate(([0], tables.round_half_up(tables.TWIDDLE_SCALE * taps)))


def _kaiser(module):
    module._PROTOTYPE = kaiser_prototype()


def _early_step(module):
    base = module.ToneStage

    class EarlyStep(base):
        # The commit frame's own phase is advanced with the new frequency.
        def step(self, table, generation, frame=0):
            free = (self.en == 1) & (self.cross == 0) & (self.fade == module.FADE_NONE)
            pending = free & (self.gen != generation) & (self.gen != module.GEN_INVALID) & (table.en == 1)
            difference = module.signed(table.freq - self.freq, 32)
            ordinary = pending & (np.abs(difference) <= module.ORDINARY_STEP)
            self.phi[ordinary] = module.unsigned32(self.phi[ordinary] + (difference[ordinary] << 7))
            return super().step(table, generation, frame)

    module.ToneStage = EarlyStep


def _truncated_frequency(module):
    base = module.ToneStage

    class ShortAccumulator(base):
        # The phase advance drops the low 8 bits of F.
        def step(self, table, generation, frame=0):
            beats = super().step(table, generation, frame)
            lost = module.unsigned32(self.freq) & 0xFF
            self.phi = module.unsigned32(self.phi - (lost << 7))
            return beats

    module.ToneStage = ShortAccumulator


def _exponent_low(module):
    choose = module.frame_exponent

    def one_low(frame_sum):
        return np.maximum(choose(frame_sum) - 1, module.EXPONENT_MIN)

    module.frame_exponent = one_low


def _coarse_delta(module):
    output = module.tone_output

    def five_bits_dropped(phi, a, b, delta):
        return output(phi, a, b, (module.signed(delta, 16) >> 5) << 5)

    module.tone_output = five_bits_dropped


def _gamma_wrap(module):
    terms = module.amplitude_terms

    def fifteen_bits(amp, gamma):
        return terms(amp, module.signed(gamma, 15))

    module.amplitude_terms = fifteen_bits


FAULTS = {
    "one-frame-switch": ("weight moved between bins in one frame", _one_frame_switch),
    "no-interpolation": ("sine lookup at the entry centre, without interpolation", _no_interpolation),
    "centre-767": ("prototype centred on 767, taps at 0 to 1534", _centre_767),
    "truncated-coefficients": ("prototype truncated to 12 bits", _truncated_coefficients),
    "kaiser": ("Kaiser-windowed sinc prototype, beta 8", _kaiser),
    "early-step": ("commit frame advanced with the new frequency", _early_step),
    "truncated-frequency": ("phase advance without the low 8 bits of F", _truncated_frequency),
    "exponent-low": ("frame exponent one below the specified one", _exponent_low),
    "coarse-delta": ("delta applied without its low 5 bits", _coarse_delta),
    "gamma-wrap": ("gamma taken as a 15-bit value", _gamma_wrap),
}


def model(fault=None):
    """A private copy of the model, degraded by the named fault if one is given."""
    module = fresh_model()
    if fault is not None:
        FAULTS[fault][1](module)
    return module
