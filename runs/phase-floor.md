# Phase floor of the cases that miss 0.01 degree

Three measurement cases still miss the 0.01 degree phase bar
(runs/model-measurements-2.md): the 128-tone comb on bin centres, a quiet
tone among loud ones, and the commit of a 128-tone table. We wanted to know
how much of each miss is the 18-bit inverse FFT and how much would stay with
any arithmetic, so every case was synthesized again in floating point and
rounded at one place only.

`model/measure/phase_floor.py` rebuilds the cases from the seeds and windows
of `grid_phase.py` and `phase_continuity.py`, runs the bit-exact model on
them and then five chains through the same phase measurement:

| Chain | What it contains |
|---|---|
| bit-exact model at y | the figure of the measurement scripts |
| bit-exact model at the DAC words | the same, after the output stage's 14-bit rounding |
| exact chain, no rounding | exact tones (e^jφ in floating point), bins, inverse FFT and polyphase filter with the real prototype, no rounding anywhere |
| exact tones rounded to the DAC words | the ideal comb of the applied tones, with no filter bank, rounded to 14-bit words at the largest gain that does not clip |
| exact tones rounded at the IFFT input | the exact chain with Xs rounded to whole 18-bit words, with the read-out's own dither, and nothing else rounded |

It was run as `python3 -m model.measure.phase_floor` on commit `f22d2da` in a
clean export (48 s), and again on `dfc4ecf` with the same output. The script fails when the exact chain is more than 1% rms
away from the bit-exact model, which catches a chain that no longer follows
the model's arithmetic. It was seen to fail once with `--phase-skew 0.05`
(0.05 rad added to every exact tone): "FAIL phase floor: the exact chain is
5.00e-02 rms from the model (limit 0.01)". On the real cases the largest
distance was 1.2e-3 rms.

## Results

Worst phase error over the tones and over the two windows (before and after
the change), in degrees:

| Case | Model at y | Model at DAC words | Exact, no rounding | Exact, DAC words only | Exact, IFFT input only |
|---|---|---|---|---|---|
| 128-tone comb on bin centres (e = 7) | 0.0299 | 0.0278 | 0.0199 | 0.0026 | 0.0306 |
| quiet among loud, worst of 8 runs (run 4, e = 2) | 0.0251 | 0.0252 | 0.0241 | 0.0016 | 0.0218 |
| quiet among loud, run 6 | 0.0207 | 0.0183 | 0.0173 | 0.0022 | 0.0229 |
| table commit, 128 tones (e = 7) | 0.0175 | 0.0168 | 0.0075 | 0.0017 | 0.0192 |

The other six eight-tone runs stay between 0.0024 and 0.0143 degree in the
model. The script prints every run.

## What sets the floor

The DAC is not the limit. Rounding the ideal comb to 14-bit words costs at
most 0.0026 degree, even for the full comb at a gain of 532.

The filter bank itself is the larger part of two misses. Even with no
rounding at all, the exact chain is 0.024 degree off for the quiet tone of
run 4 and 0.020 degree for the comb. A tone on a bin centre leaves images at
the frame rate, which is every two bins, and the script measures them from
the exact chain for one tone at bin 5:

| Offset (bins) | ±2 | ±4 | ±6 | ±8 |
|---|---|---|---|---|
| Image (dB) | -85.0 | -92.2 | -87.6 | -86.9 |

These are within the -60 dBc spur bar, but when tones sit on bin centres an
even number of bins apart, each image falls exactly on another tone's
frequency and turns its phase. For a tone 18 dB below its neighbours (8192
against 65535), an image at -85 dB is 4.5e-4 of its amplitude, which is up to
0.026 degree. In the comb on a two-bin grid every tone collects the images of
all the others. To keep such a tone within 0.01 degree the images would have
to be below about -93 dB, and a full comb would need roughly -100 dB, which
the 1535-tap prototype with 18-bit coefficients does not give.

The 18-bit IFFT input adds the rest for the full combs. With e = 7 a full
tone (|X| about 65535) becomes about 512 in Xs, so it keeps 9 bits and a
sign. The dithered rounding leaves an error of at most 1/4 LSB² per
component and frame. The 64-frame Blackman-Harris window (equivalent noise
bandwidth about 2 bins) averages about 32 independent frames, so

    sigma = sqrt(0.25 / 32) / 512 = 1.7e-4 rad = 0.0099 degree

and the worst of 128 tones lies near 3 sigma, about 0.03 degree, as
measured (0.0306 with the images included). Bringing the worst tone to
0.01 degree by rounding alone needs sigma three times smaller, that is about
1.6 more bits, or 20-bit data through the inverse FFT, where every product
would take two multipliers.

## Not checked

The image figures come from one tone at one frequency. The reference of the
measurement scripts is the ideal comb without the bank, so a floor caused by
images is counted against the design in the same way as rounding. Neither the
bank nor the bars were changed here.
