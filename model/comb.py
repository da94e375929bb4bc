"""Bit-exact integer model of the comb path, frame by frame."""

import numpy as np

from model import tables

TONES = 128
BINS = tables.BINS
HOP = tables.HOP
TAPS_PER_PHASE = 12
MASK32 = (1 << 32) - 1
ORDINARY_STEP = 1 << 19
CROSSING_OFFSET = 9437184
CROSSFADE_FRAMES = 16
MUTED_FRAMES = 11
GEN_INVALID = -1
# fcount after fade-out frame 16, which makes the next frame the switch frame
SWITCH_PENDING = CROSSFADE_FRAMES + 1
INTERP_GAIN = 51472

FADE_NONE, FADE_OUT, FADE_IN = 0, 1, 2
UP, DOWN = 0, 1

MODE_COMB, MODE_SINGLE, MODE_PATTERN, MODE_MUTE = 0, 1, 2, 3
PATTERN_RAMP, PATTERN_ALTERNATING, PATTERN_FIXED = 0, 1, 2

# Headroom bounds of the specification
TONE_COMPONENT_MAX = (1 << 16) + 1
TONE_SUM_MAX = 103_623
TONE_PARTS_SUM_MAX = 103_626
TONE_PARTS_ABS_MAX = 146_560
ACCUMULATOR_MAX = TONES * ((1 << 16) + 2)
FRAME_SUM_MAX = TONES * TONE_PARTS_ABS_MAX
XS_SUM_MAX = 130_560
IFFT_NODE_LIMIT = 130_700
FILTER_ACC_LIMIT = 15_535_000_000
Y_LIMIT = 30_350_000
PRODUCT_LIMIT = 1 << 41

# Frame exponent
EXPONENT_MIN = -8
EXPONENT_MAX = 8
EXPONENT_THRESHOLD = 130_048
Y_SHIFT = 17


class HeadroomError(ArithmeticError):
    def __init__(self, node, where, value, bound, relation=">"):
        self.node = node
        super().__init__(f"headroom exceeded at {node} ({where}): {value} {relation} {bound}")


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64)
    half = np.int64(1) << (bits - 1)
    return ((value + half) & ((half << 1) - 1)) - half


def unsigned32(value):
    return np.asarray(value, dtype=np.int64) & MASK32


def amplitude_terms(amp, gamma):
    amp = np.asarray(amp, dtype=np.int64)
    gamma = signed(gamma, 16)
    a = (amp * (65536 + gamma) + 65536) >> 17
    b = (amp * (65536 - gamma) + 65536) >> 17
    return a, b


def bin_of(freq):
    return ((signed(freq, 32) + (1 << 23)) >> 24) & (BINS - 1)


def round_shift(value, shift):
    """rs(v, s): right shift rounding half up for s > 0, exact left shift for s < 0."""
    value = np.asarray(value, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    right = np.maximum(shift, 0)
    left = np.maximum(-shift, 0)
    return np.where(shift > 0, (value + ((np.int64(1) << right) >> 1)) >> right, value << left)


def _check(node, values, bound, where, below=False):
    """Raise when a value exceeds bound, or reaches it when the bound is a strict one."""
    values = np.asarray(values)
    if values.size == 0:
        return
    position = np.unravel_index(np.argmax(values), values.shape)
    worst = values[position]
    if worst > bound or (below and worst == bound):
        relation = ">=" if below else ">"
        raise HeadroomError(node, f"{where} {tuple(int(p) for p in position)}", worst, bound, relation)


def _check_components(node, re, im, bound, where, below=False):
    _check(node, np.maximum(np.abs(re), np.abs(im)), bound, where, below)


def _magnitude(re, im):
    return np.hypot(re.astype(np.float64), im.astype(np.float64))


# Sine lookup

_QUARTER = tables.quarter_sine().astype(np.int64)


def sine_lookup(theta):
    """(C, S), about 131072 * e^(j*theta) for a 32-bit phase theta."""
    theta = unsigned32(theta)
    quadrant = theta >> 30
    index = (theta >> 19) & 0x7FF
    fraction = theta & 0x7FFFF

    s0 = _QUARTER[index]
    c0 = _QUARTER[2047 - index]
    d = (fraction >> 3) - 32768
    t = (d * INTERP_GAIN + (1 << 17)) >> 18
    s1 = s0 + ((t * c0 + (1 << 23)) >> 24)
    c1 = c0 - ((t * s0 + (1 << 23)) >> 24)

    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [c1, -s1, -c1], s1)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [s1, c1, -s1], -c1)
    return cosine, sine


def tone_output(phi, a, b, delta):
    """u and v of running tones, each as (re, im)."""
    c1, s1 = sine_lookup(phi)
    c2, s2 = sine_lookup(unsigned32(phi) + (signed(delta, 16) << 16))
    p = ((a * c1 + (1 << 16)) >> 17, (a * s1 + (1 << 16)) >> 17)
    q = ((b * c2 + (1 << 16)) >> 17, (b * s2 + (1 << 16)) >> 17)
    u = (p[0] + q[0], p[1] + q[1])
    v = (p[0] - q[0], p[1] - q[1])
    return u, v


_ALPHA = np.concatenate(([0], tables.crossfade_weights().astype(np.int64)))


def weigh(c, w):
    return (c * w + (1 << 15)) >> 16


# Host table

class HostTable:
    """One bank of the host table, as the tone stage reads it."""

    def __init__(self, en=None, freq=None, phase=None, a=None, b=None, delta=None):
        def field(values):
            if values is None:
                return np.zeros(TONES, dtype=np.int64)
            return np.array(values, dtype=np.int64).reshape(TONES)

        self.en = field(en)
        self.freq = signed(field(freq), 32)
        self.phase = unsigned32(field(phase))
        self.a = field(a)
        self.b = field(b)
        self.delta = signed(field(delta), 16)

    @classmethod
    def from_shadow(cls, shadow):
        a, b = amplitude_terms(shadow["amp"], shadow["gamma"])
        return cls(shadow["enable"], shadow["freq"], shadow["phase"], a, b, shadow["delta"])


class Schedule:
    """Host tables and the frames at which their commits land."""

    def __init__(self, commits=()):
        self.frames = []
        self.tables = [HostTable()]
        for frame, table in commits:
            if self.frames and frame <= self.frames[-1]:
                raise ValueError(f"commit at frame {frame} does not follow frame {self.frames[-1]}")
            self.frames.append(frame)
            self.tables.append(table)

    def active(self, frame):
        count = int(np.searchsorted(self.frames, frame, side="right"))
        return self.tables[count], count & 0xFF


# Tone stage

class ToneStage:
    def __init__(self):
        zeros = lambda: np.zeros(TONES, dtype=np.int64)
        self.en = zeros()
        self.phi = zeros()
        self.freq = zeros()
        self.home = zeros()
        self.a = zeros()
        self.b = zeros()
        self.delta = zeros()
        self.cross = zeros()
        self.dir = zeros()
        self.fade = zeros()
        self.fcount = zeros()
        self.gen = np.full(TONES, GEN_INVALID, dtype=np.int64)
        self.centre = zeros()
        self.offset = zeros()
        self.committed = zeros()
        self.frame_phi = zeros()
        self.frame_freq = zeros()
        self.frame_fade = zeros()
        self.frame_fcount = zeros()
        self.switched = np.zeros(TONES, dtype=bool)

    def _take(self, mask, table, generation, rehome=True):
        self.en[mask] = 1
        self.centre[mask] = table.freq[mask]
        self.freq[mask] = signed(table.freq[mask] + self.offset[mask], 32)
        if rehome:
            self.home[mask] = bin_of(self.freq[mask])
        self.a[mask] = table.a[mask]
        self.b[mask] = table.b[mask]
        self.delta[mask] = table.delta[mask]
        self.gen[mask] = generation

    def step(self, table, generation, frame=0, targets=None):
        """Run one frame and return its tone-to-bins beats.

        targets, when a commit event lands in this frame, is the pair (t,
        updated) of the event's bank. Every tone with updated set that does not
        fade at the start of the frame moves its committed offset towards t by
        at most one ordinary step. A running tone that does not fade follows
        its committed offset at once, also while it crosses, and a stopped tone
        takes it at its next start.
        """
        # Commit event
        if targets is not None:
            target, updated = (np.asarray(part, dtype=np.int64) for part in targets)
            take = (updated == 1) & (self.fade == FADE_NONE)
            change = np.clip(target - self.committed, -ORDINARY_STEP, ORDINARY_STEP)
            self.committed[take] += change[take]

        # Loop offsets
        follow = (self.en == 1) & (self.fade == FADE_NONE)
        self.freq[follow] = signed(self.freq[follow] + self.committed[follow] - self.offset[follow], 32)
        idle = follow | (self.en == 0)
        self.offset[idle] = self.committed[idle]

        # Far-retune switch, which also clears the loop offset
        switch = (self.fade == FADE_OUT) & (self.fcount == SWITCH_PENDING)
        self.switched = switch.copy()
        self.offset[switch] = 0
        self.committed[switch] = 0
        stop = switch & (table.en == 0)
        self.en[stop] = 0
        self.fade[stop] = FADE_NONE
        self.fcount[stop] = 0
        self.gen[stop] = generation
        resume = switch & (table.en == 1)
        self._take(resume, table, generation)
        self.fade[resume] = FADE_IN
        self.fcount[resume] = 1

        # Host change rule
        free = (self.cross == 0) & (self.fade == FADE_NONE)
        pending = free & (self.gen != generation)
        disable = pending & (table.en == 0)
        self.en[disable] = 0
        self.gen[disable] = generation
        fresh = (self.en == 0) | (self.gen == GEN_INVALID)
        start = pending & (table.en == 1) & fresh
        self._take(start, table, generation)
        self.phi[start] = table.phase[start]
        change = pending & (table.en == 1) & ~fresh
        distance = np.abs(signed(table.freq + self.offset - self.freq, 32))
        ordinary = change & (distance <= ORDINARY_STEP)
        self._take(ordinary, table, generation, rehome=False)
        far = change & (distance > ORDINARY_STEP)
        self.fade[far] = FADE_OUT
        self.fcount[far] = 1

        # Crossing rule
        running = self.en == 1
        free = running & (self.cross == 0) & (self.fade == FADE_NONE)
        offset = signed(self.freq - (signed(self.home, 8) << 24), 32)
        up = free & (offset > CROSSING_OFFSET)
        down = free & (offset < -CROSSING_OFFSET)
        self.cross[up | down] = 1
        self.dir[up] = UP
        self.dir[down] = DOWN

        # Output arithmetic
        self.frame_phi = self.phi.copy()
        self.frame_freq = self.freq.copy()
        self.frame_fade = self.fade.copy()
        self.frame_fcount = self.fcount.copy()
        (u_re, u_im), (v_re, v_im) = tone_output(self.phi, self.a, self.b, self.delta)
        u_re, u_im, v_re, v_im = (np.where(running, w, 0) for w in (u_re, u_im, v_re, v_im))
        _check_components("tone u", u_re, u_im, TONE_COMPONENT_MAX, f"frame {frame} tone")
        _check_components("tone v", v_re, v_im, TONE_COMPONENT_MAX, f"frame {frame} tone")
        _check("tone |u|+|v|", _magnitude(u_re, u_im) + _magnitude(v_re, v_im), TONE_SUM_MAX,
               f"frame {frame} tone")

        # Weighting
        crossing = running & (self.cross > 0)
        fading = running & (self.fade != FADE_NONE)
        weight = np.zeros(TONES, dtype=np.int64)
        weight[crossing] = _ALPHA[self.cross[crossing]]
        fade_out = fading & (self.fade == FADE_OUT)
        weight[fade_out] = _ALPHA[17 - self.fcount[fade_out]]
        fade_in = fading & (self.fade == FADE_IN)
        weight[fade_in] = _ALPHA[self.fcount[fade_in]]

        moved = [np.where(crossing | fading, weigh(weight, w), 0) for w in (u_re, u_im, v_re, v_im)]
        kept = [np.where(fading, m, np.where(crossing, w - m, w))
                for w, m in zip((u_re, u_im, v_re, v_im), moved)]
        other_part = [np.where(crossing, m, 0) for m in moved]
        step_bin = np.where(self.dir == UP, 1, -1)
        beats = {
            "home": np.where(running, self.home, 0),
            "other": np.where(crossing, (self.home + step_bin) & (BINS - 1), 0),
            "other_valid": crossing.astype(np.int64),
            "home_u": (kept[0], kept[1]),
            "home_v": (kept[2], kept[3]),
            "other_u": (other_part[0], other_part[1]),
            "other_v": (other_part[2], other_part[3]),
        }
        parts = sum(_magnitude(re, im) for re, im in
                    (beats["home_u"], beats["home_v"], beats["other_u"], beats["other_v"]))
        _check("tone parts", parts, TONE_PARTS_SUM_MAX, f"frame {frame} tone")

        # State advance
        self.phi = unsigned32(self.phi + (unsigned32(self.freq) << 7))
        finished = self.cross == CROSSFADE_FRAMES
        self.home[finished] = (self.home[finished] + step_bin[finished]) & (BINS - 1)
        self.cross[finished] = 0
        self.cross[(self.cross > 0) & ~finished] += 1
        counting = (self.fade != FADE_NONE) & (self.fcount < CROSSFADE_FRAMES)
        self.fcount[counting] += 1
        faded_out = (self.fade == FADE_OUT) & (self.fcount == CROSSFADE_FRAMES) & ~counting
        self.fcount[faded_out] = SWITCH_PENDING
        faded_in = (self.fade == FADE_IN) & (self.fcount == CROSSFADE_FRAMES) & ~counting
        self.fade[faded_in] = FADE_NONE
        self.fcount[faded_in] = 0
        return beats


# Bin assembler

def frame_exponent(frame_sum):
    """Smallest e in -8..8 with S <= 130048 * 2^e, for each frame's magnitude sum S."""
    frame_sum = np.asarray(frame_sum, dtype=np.int64)
    exponents = np.arange(EXPONENT_MIN, EXPONENT_MAX + 1)
    thresholds = np.array([EXPONENT_THRESHOLD << e if e >= 0 else EXPONENT_THRESHOLD >> -e
                           for e in exponents], dtype=np.int64)
    above = (frame_sum[..., np.newaxis] > thresholds).sum(axis=-1)
    _check("e", frame_sum, thresholds[-1], "frame")
    return EXPONENT_MIN + above


def dither_word(frame, beat):
    """32 pseudo-random bits for read-out beat k of a frame, a function of both alone."""
    word = (((np.asarray(frame, dtype=np.int64) & 0x1FFFFFF) << 7) | beat) ^ 0x9E3779B9
    for _ in range(3):
        word ^= (word << 13) & 0xFFFFFFFF
        word ^= word >> 17
        word ^= (word << 5) & 0xFFFFFFFF
    return word


def dithered_shift(value, shift, dither):
    """Xs = (X + d) >> e with d the low e bits of the dither, exact left shift for e <= 0."""
    value = np.asarray(value, dtype=np.int64)
    shift = np.asarray(shift, dtype=np.int64)
    right = np.maximum(shift, 0)
    left = np.maximum(-shift, 0)
    offset = dither & ((np.int64(1) << right) - 1)
    return np.where(shift > 0, (value + offset) >> right, value << left)


def assemble_bins(home, other, other_valid, home_u, home_v, other_u, other_v, first_frame=0):
    """Xs and the frame exponent e from tone beats of shape (frames, tones)."""
    frames = home.shape[0]
    rows = np.repeat(np.arange(frames), home.shape[1])
    accumulators = {}
    for name, home_part, other_part in (("U", home_u, other_u), ("V", home_v, other_v)):
        re = np.zeros((frames, BINS), dtype=np.int64)
        im = np.zeros((frames, BINS), dtype=np.int64)
        np.add.at(re, (rows, home.ravel()), home_part[0].ravel())
        np.add.at(im, (rows, home.ravel()), home_part[1].ravel())
        valid = other_valid.ravel() == 1
        np.add.at(re, (rows[valid], other.ravel()[valid]), other_part[0].ravel()[valid])
        np.add.at(im, (rows[valid], other.ravel()[valid]), other_part[1].ravel()[valid])
        _check_components(name, re, im, ACCUMULATOR_MAX, "frame, bin")
        accumulators[name] = (re, im)

    # Magnitude sum and exponent
    frame_sum = np.zeros(frames, dtype=np.int64)
    for part in (home_u, home_v):
        frame_sum += (np.abs(part[0]) + np.abs(part[1])).sum(axis=1)
    for part in (other_u, other_v):
        frame_sum += np.where(other_valid == 1, np.abs(part[0]) + np.abs(part[1]), 0).sum(axis=1)
    _check("S", frame_sum, FRAME_SUM_MAX, "frame")
    exponent = frame_exponent(frame_sum)

    # Mirror read-out
    u_re, u_im = accumulators["U"]
    v_re, v_im = accumulators["V"]
    mirror = (BINS - np.arange(BINS)) % BINS
    x_re = u_re + v_re[:, mirror]
    x_im = u_im - v_im[:, mirror]

    # Dithered rounding: beat k carries bins k and k+128, and its dither word
    # gives 8 bits to each of their four components.
    shift = exponent[:, np.newaxis]
    word = dither_word(first_frame + np.arange(frames)[:, np.newaxis], np.arange(BINS // 2))
    dither = np.concatenate([word, word >> 16], axis=1)
    xs_re = dithered_shift(x_re, shift, dither & 0xFF)
    xs_im = dithered_shift(x_im, shift, (dither >> 8) & 0xFF)
    _check("Xs", (np.abs(xs_re) + np.abs(xs_im)).sum(axis=1), XS_SUM_MAX, "frame")
    return xs_re, xs_im, exponent


# Inverse FFT

_TWIDDLE_RE, _TWIDDLE_IM = (w.astype(np.int64) for w in tables.twiddles())


def rotate(re, im, m):
    wr = _TWIDDLE_RE[m]
    wi = _TWIDDLE_IM[m]
    return ((re * wr - im * wi + (1 << 15)) >> 16,
            (re * wi + im * wr + (1 << 15)) >> 16)


def _times_j_power(re, im, power):
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return -im, re
    if power == 2:
        return -re, -im
    return im, -re


def _check_node(name, re, im):
    _check(name, _magnitude(re, im), IFFT_NODE_LIMIT, "frame, block, digit, n", below=True)


def inverse_fft(xs_re, xs_im):
    """Unscaled 256-point inverse FFT of each row, radix-4 decimation in frequency."""
    xs_re = np.atleast_2d(xs_re).astype(np.int64)
    xs_im = np.atleast_2d(xs_im).astype(np.int64)
    frames = xs_re.shape[0]
    re = xs_re.reshape(frames, 1, BINS)
    im = xs_im.reshape(frames, 1, BINS)

    for stage in range(1, 5):
        blocks = 4 ** (stage - 1)
        quarter = BINS // blocks // 4
        z_re = re.reshape(frames, blocks, 4, quarter)
        z_im = im.reshape(frames, blocks, 4, quarter)
        n = np.arange(quarter)
        out_re = np.empty((frames, blocks, 4, quarter), dtype=np.int64)
        out_im = np.empty_like(out_re)
        for k in range(4):
            y_re = np.zeros((frames, blocks, quarter), dtype=np.int64)
            y_im = np.zeros_like(y_re)
            for q in range(4):
                t_re, t_im = _times_j_power(z_re[:, :, q], z_im[:, :, q], q * k)
                y_re += t_re
                y_im += t_im
            _check_node(f"IFFT stage {stage} sum", y_re, y_im)
            if stage < 4:
                y_re, y_im = rotate(y_re, y_im, n * k * blocks)
                _check_node(f"IFFT stage {stage} rotation", y_re, y_im)
            out_re[:, :, k] = y_re
            out_im[:, :, k] = y_im
        re = out_re.reshape(frames, blocks * 4, quarter)
        im = out_im.reshape(frames, blocks * 4, quarter)

    # Block (k1, k2, k3, k4) holds x[k1 + 4*k2 + 16*k3 + 64*k4]
    block = np.arange(BINS)
    digits = [(block >> shift) & 3 for shift in (6, 4, 2, 0)]
    index = digits[0] + 4 * digits[1] + 16 * digits[2] + 64 * digits[3]
    x_re = np.empty((frames, BINS), dtype=np.int64)
    x_im = np.empty_like(x_re)
    x_re[:, index] = re.reshape(frames, BINS)
    x_im[:, index] = im.reshape(frames, BINS)
    return x_re, x_im


# Polyphase filter

_PROTOTYPE = tables.prototype().astype(np.int64)


def filter_exponent(exponent):
    """E of every output frame, the largest e of the 12 frames under the filter."""
    history = TAPS_PER_PHASE - 1
    padded = np.concatenate([np.full(history, EXPONENT_MIN), np.asarray(exponent, dtype=np.int64)])
    window = np.lib.stride_tricks.sliding_window_view(padded, TAPS_PER_PHASE)
    return window.max(axis=1)


def polyphase(x_re, x_im, exponent):
    """Filter output y for every sample of every frame, as (re, im) of length frames*128.

    Frames before frame 0 are taken as zero with e = -8. The hardware holds
    stale data there, which is why output frames 0 to 10 are muted.
    """
    frames = x_re.shape[0]
    exponent = np.asarray(exponent, dtype=np.int64)
    _check("e", np.abs(exponent), EXPONENT_MAX, "frame")
    history = TAPS_PER_PHASE - 1
    padded_re = np.vstack([np.zeros((history, BINS), dtype=np.int64), x_re])
    padded_im = np.vstack([np.zeros((history, BINS), dtype=np.int64), x_im])
    padded_exponent = np.concatenate([np.full(history, EXPONENT_MIN), exponent])
    largest = filter_exponent(exponent)[:, np.newaxis]

    r = np.arange(HOP)
    acc_re = np.zeros((frames, HOP), dtype=np.int64)
    acc_im = np.zeros((frames, HOP), dtype=np.int64)
    for i in range(TAPS_PER_PHASE):
        taps = _PROTOTYPE[i * HOP + r]
        columns = (i * HOP + r) % BINS
        rows = slice(history - i, history - i + frames)
        x = (padded_re[rows][:, columns], padded_im[rows][:, columns])
        shift = largest - padded_exponent[rows][:, np.newaxis]
        aligned = (round_shift(x[0], shift), round_shift(x[1], shift))
        for before, after in zip(x, aligned):
            _check("filter x'", np.abs(after) - np.abs(before), 0, f"tap group {i}, frame, r")
        acc_re += taps * aligned[0]
        acc_im += taps * aligned[1]
    _check_components("filter accumulator", acc_re, acc_im, FILTER_ACC_LIMIT, "frame, r", below=True)

    shift = Y_SHIFT - largest
    y_re = round_shift(acc_re, shift).reshape(-1)
    y_im = round_shift(acc_im, shift).reshape(-1)
    _check_components("y", y_re, y_im, Y_LIMIT, "sample", below=True)
    return y_re, y_im


# Output stage

def _word14(value):
    return signed(value, 14)


def output_stage(y_re, y_im, gain=4096, mode=MODE_COMB, pattern=PATTERN_RAMP, test_word=(0, 0)):
    """DAC words as signed 14-bit integers before the format bit, and the clip flag."""
    samples = y_re.shape[0]
    n = np.arange(samples)
    clip = np.zeros(samples, dtype=np.int64)

    if mode == MODE_COMB:
        _check_components("output product", y_re * gain, y_im * gain, PRODUCT_LIMIT, "sample", below=True)
        w_re = (y_re * gain + (1 << 15)) >> 16
        w_im = (y_im * gain + (1 << 15)) >> 16
        i_word = np.clip(w_re, -8192, 8191)
        q_word = np.clip(w_im, -8192, 8191)
        clip = ((i_word != w_re) | (q_word != w_im)).astype(np.int64)
        live = n >= MUTED_FRAMES * HOP
        i_word = np.where(live, i_word, 0)
        q_word = np.where(live, q_word, 0)
        clip = np.where(live, clip, 0)
    elif mode == MODE_MUTE:
        i_word = np.zeros(samples, dtype=np.int64)
        q_word = np.zeros(samples, dtype=np.int64)
    elif mode == MODE_PATTERN:
        if pattern == PATTERN_RAMP:
            raw = n & 0x3FFF
        elif pattern == PATTERN_ALTERNATING:
            raw = np.where(n % 2 == 0, 0x2AAA, 0x1555)
        elif pattern == PATTERN_FIXED:
            raw = np.full(samples, test_word[0] & 0x3FFF)
        else:
            raise ValueError(f"unknown test pattern {pattern}")
        if pattern == PATTERN_FIXED:
            q_raw = np.full(samples, test_word[1] & 0x3FFF)
        else:
            q_raw = ~raw & 0x3FFF
        i_word = _word14(raw)
        q_word = _word14(q_raw)
    else:
        raise ValueError(f"output mode {mode} is not modelled")
    return i_word, q_word, clip


def pin_word(word, offset_binary):
    """14-bit pin pattern of a signed word."""
    return (np.asarray(word, dtype=np.int64) & 0x3FFF) ^ (0x2000 if offset_binary else 0)


# Single-tone generator

def single_tone(freq, amp, gamma, delta):
    """I and Q words and clip flags of the single-tone generator, one entry per DAC sample.

    Every argument holds the setting in force at each sample. The phase is 0 at
    the first sample and advances by that sample's F.
    """
    freq = unsigned32(freq)
    phase = unsigned32(np.concatenate(([0], np.cumsum(freq)[:-1])))
    a, b = amplitude_terms(amp, gamma)
    c1, _ = sine_lookup(phase)
    _, s2 = sine_lookup(phase + (signed(delta, 16) << 16))
    w_re = (a * c1 + (1 << 18)) >> 19
    w_im = (b * s2 + (1 << 18)) >> 19
    i_word = np.clip(w_re, -8192, 8191)
    q_word = np.clip(w_im, -8192, 8191)
    clip = ((i_word != w_re) | (q_word != w_im)).astype(np.int64)
    return i_word, q_word, clip


# Whole path

class Result:
    pass


class BeatRecord:
    """Tone-to-bins beats of consecutive frames, and the applied state of each."""

    def __init__(self, frames, trace_phase=False):
        shape = (frames, TONES)
        self.frames = frames
        self.home = np.zeros(shape, dtype=np.int64)
        self.other = np.zeros(shape, dtype=np.int64)
        self.other_valid = np.zeros(shape, dtype=np.int64)
        self.parts = {name: (np.zeros(shape, dtype=np.int64), np.zeros(shape, dtype=np.int64))
                      for name in ("home_u", "home_v", "other_u", "other_v")}
        self.phases = np.zeros(shape, dtype=np.int64) if trace_phase else None
        self.freq = np.zeros(shape, dtype=np.int64)

    def truncate(self, frames):
        """Keep the first frames only, for a run that a reference loss ended."""
        self.frames = frames
        for name in ("home", "other", "other_valid", "freq", "phases"):
            if getattr(self, name) is not None:
                setattr(self, name, getattr(self, name)[:frames])
        self.parts = {name: (re[:frames], im[:frames]) for name, (re, im) in self.parts.items()}

    def record(self, frame, stage, beats):
        if self.phases is not None:
            self.phases[frame] = stage.frame_phi
        self.freq[frame] = stage.frame_freq
        self.home[frame] = beats["home"]
        self.other[frame] = beats["other"]
        self.other_valid[frame] = beats["other_valid"]
        for name in self.parts:
            self.parts[name][0][frame] = beats[name][0]
            self.parts[name][1][frame] = beats[name][1]

    def finish(self, gain=4096, mode=MODE_COMB, pattern=PATTERN_RAMP, test_word=(0, 0)):
        """Run the stages after the tone stage over every recorded frame."""
        result = Result()
        result.frames = self.frames
        result.home, result.other, result.other_valid = self.home, self.other, self.other_valid
        result.parts = self.parts
        result.phase = self.phases
        result.freq = self.freq
        parts = self.parts
        xs_re, xs_im, result.exponent = assemble_bins(self.home, self.other, self.other_valid, parts["home_u"],
                                                      parts["home_v"], parts["other_u"], parts["other_v"])
        result.xs = (xs_re, xs_im)
        result.x = inverse_fft(*result.xs)
        result.live = (np.arange(self.frames * HOP) >= MUTED_FRAMES * HOP).astype(np.int64)
        # The filter sends zero until its history is full
        result.y = tuple(np.where(result.live == 1, part, 0)
                         for part in polyphase(*result.x, result.exponent))
        result.i_word, result.q_word, result.clip = output_stage(
            result.y[0], result.y[1], gain, mode, pattern, test_word)
        return result


def run(schedule, frames, gain=4096, mode=MODE_COMB, pattern=PATTERN_RAMP, test_word=(0, 0),
        trace_phase=False):
    """Run the comb path for frames 0 to frames-1."""
    stage = ToneStage()
    record = BeatRecord(frames, trace_phase)
    for frame in range(frames):
        table, generation = schedule.active(frame)
        record.record(frame, stage, stage.step(table, generation, frame))
    return record.finish(gain, mode, pattern, test_word)
