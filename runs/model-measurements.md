# Model measurements

We ran `make measure` (the eight scripts in `model/measure/` at full size) and `make measure-faults` at commit 3715406. The work tree was not clean. Three of the committed measurement scripts (common.py, headroom.py, spurs.py) carried later edits that change how figures are printed and nothing that is measured, `mk/measure.mk` and this record were not yet committed, and other units' RTL and testbenches were untracked. The model, the prototype ROM and the scenarios were as committed. The full run takes about 3 minutes and `make measure-quick` about 35 s.

Every figure is taken on the bit-exact model. Spur levels are relative to the level an uncorrected tone of the same amplitude has at its own frequency, in a Blackman-Harris window of 65,536 samples unless a row says otherwise. Phase errors are the demodulated phase of a tone against a floating-point reference that integrates the applied frequency, over a Blackman-Harris window of 32 frames.

## Results

| Measurement | Case | Figure | Bar | Met |
|---|---|---|---|---|
| Spurs, DAC words | 128 tones on a two-bin grid | -62.2 dBc | -60 dBc | yes |
| | 128 random tones | -76.4 dBc | -60 dBc | yes |
| | clustered, four per bin, every tone on another's mirror | -63.0 dBc | -60 dBc | yes |
| | corrections at their limits, bins 0 and 128 included | -67.1 dBc | -60 dBc | yes |
| | 128 tones in phase on even bin centres (gain 126) | -62.9 dBc | -60 dBc | yes |
| | tones at +-0.5625 bin | -60.2 dBc | -60 dBc | yes |
| | tones at +-0.625 bin after their crossing | -58.9 dBc | -60 dBc | no |
| | added by crossings at 0.59375 bin, 16-frame windows | -71.1 dBc | -60 dBc | yes |
| | weight held at 0.625 bin (threshold moved in a copy) | -61.3 dBc | -60 dBc | yes |
| Phase continuity | tracking step | 0.0039 degree | 0.01 degree | yes |
| | host step | 0.0097 degree | 0.01 degree | yes |
| | host step during a crossing | 0.0064 degree | 0.01 degree | yes |
| | tracking step during a crossing | 0.0109 degree | 0.01 degree | no |
| | host reversal mid-crossing | 0.0060 degree | 0.01 degree | yes |
| | tracking reversal mid-crossing | 0.0068 degree | 0.01 degree | yes |
| | far retune | 0.0042 degree | 0.01 degree | yes |
| | hold | 0.0045 degree | 0.01 degree | yes |
| | table commit on 128 tones, 256-frame window | 0.0114 degree | 0.01 degree | no |
| Crossing transient | 32 crossings at constant frequency | -49.9 dBc | -40 dBc | yes |
| Placement | 128 random tones, 524 us record | 0.031 Hz | 0.1 Hz (1 Hz required) | yes |
| Correction | delta step, A = 65535 and 8192 | 0.0056 and 0.0076 degree | 0.1 degree | yes |
| | smallest delta step (monotonic) | 0.0054 and 0.0032 degree | above 0 | yes |
| | gamma, largest rise of Q/I | 0 dB | none | yes |
| Grid phase | eight tones of equal amplitude | 0.0038 degree | 0.01 degree | yes |
| | A = 8192 among tones at 65535 | 0.0260 degree | 0.01 degree | no |
| | 128-tone comb on bin centres | 0.082 degree | 0.01 degree | no |
| Headroom | tone \|u\|+\|v\| | 103,622.07 | 103,620 | no |
| | tone parts | 103,622.07 | 103,622 | no |
| | every other node | see below | its bound | yes |
| Settling guard | 48 steps of 1/32 bin | G = 641 samples | below 768 | yes |

The settling guard comes to 641 samples (5.01 frames, 2.56 us). The largest time before the nominal instant was 639 samples and after it 641. The shortest window is therefore 1,410 samples, which is 11.02 frames, 5.64 us or 353 control clocks. Note that G is set by the filter span rather than by a settling curve. The step still moves the phase by 0.003 to 0.013 degree at 620 to 640 samples after the instant, and from 640 samples on the output is identical to the ideal step's.

The largest headroom values are below. The case list covers 128 tones at A = 65535, gamma at both limits, delta every 2048 LSB, all in phase in one bin, spread over even bin centres, crossing together, and the committed headroom scenario.

| Node | Largest | Bound | Register |
|---|---|---|---|
| U, V | 8,388,480 | 8,388,864 | 50% of 25 bits |
| S | 17,794,560 | 18,758,400 | 53% of 25 bits |
| Xs | 130,048 | 130,304 | 99.2% of 18 bits |
| IFFT nodes | 130,049.2 | 130,400 | 99.2% of 18 bits |
| filter accumulator | 8.53e9 | 1.55e10 | 50% of 35 bits |
| y | 7,085,712 | 3.03e7 | 21% of 26 bits |

Image suppression after a modelled mixer with the opposite imbalance, with gamma and delta set to the nearest LSB of the inverse:

| Mixer phase | Mixer gain | Uncorrected | Corrected |
|---|---|---|---|
| +0.5 degree | +0.1 dB | -42.8 dB | -97.6 dB |
| +2 degree | +0.5 dB | -29.5 dB | -97.4 dB |
| -5 degree | -1 dB | -22.8 dB | -102.7 dB |
| +10 degree | +2 dB | -16.8 dB | -89.4 dB |
| -30 degree | +3 dB | -10.0 dB | -93.0 dB |
| +60 degree | -6 dB | -3.7 dB | -83.3 dB |

The gain correction is monotonic but coarser than its LSB, because a and b are whole numbers. Half the gamma steps leave Q/I unchanged at A = 65535 (largest step 0.0008 dB) and seven in eight at A = 8192 (largest step 0.0047 dB).

## Misses

All misses except the headroom bound come from one cause. A frame exponent shared by every tone leaves each tone of a loud 128-tone comb about 9 bits in Xs (e = 7). When the comb repeats itself from frame to frame, as it does for tones on bin centres or at one common offset, the rounding of every frame is the same and lands on the tone's own frequency as a fixed gain and phase error. The +-0.625 bin case repeats every 16 frames. Its worst tone is at -58.9 dBc, but with that tone removed the error at its frequency is -80.4 dBc, so the other tones stay far below the bar and the miss is the tone's own error. The same fixed error gives 0.082 degree on a 128-tone comb of bin centres, up to 0.026 degree on a weak tone among loud ones, and the 0.011 degree phase misses with 16 or 128 tones (their errors before the retune were already 0.0073 and 0.0064 degree). Random combs turn the same rounding into noise and reach -76 dBc. This is a property of the specified arithmetic and no measurement setting will remove it.

The headroom miss is an error in the specification's bound. With gamma at -32768, b is 49,151, and 2 * sqrt(a^2 + b^2) + 3 reaches 103,622.6. The specification rounds 2 * sqrt(0.625) = 1.58114 down to 1.581, which gives 103,620 instead of 103,626. One legal tone (A = 65535, gamma = -32768, delta = 16378, phase 0x2B5B3AA1) makes the model raise HeadroomError in its first frame. Every register still has room.

## Faults

Each script was seen to miss, on a fault planted in a private copy of the model, a figure that it meets on the clean model. `make measure-faults` repeats all twelve pairs in quick mode, and `python3 -m model.measure.fault_check --pair placement:kaiser` shows that check failing when a fault goes uncaught.

| Script | Fault | Newly missed figures |
|---|---|---|
| spurs | kaiser | 2 (during crossings -57.2 dBc, held at 0.625 bin -51.5 dBc) |
| spurs | truncated-coefficients | 4 |
| phase_continuity | early-step | 5 (host step 5.6 degree) |
| phase_continuity | centre-767 | 8 (0.48 to 0.63 degree) |
| crossing_transient | one-frame-switch | 1 (-3.6 dBc) |
| placement | truncated-frequency | 2 (14.6 Hz) |
| correction | no-interpolation | 6 (zero delta steps) |
| correction | coarse-delta | 12 (0.176 degree steps) |
| correction | gamma-wrap | 6 (Q/I rises 8.9 dB) |
| grid_phase | no-interpolation | 2 (0.022 and 0.0105 degree) |
| headroom | exponent-low | 9 (Xs 260,096) |
| settling | early-step | 1 (never settles) |

## Not measured

A tracking update reaches the tone stage only through the measurement scripts, which change the applied frequency at a frame start, also during a crossing. The specified loop, its commit window and the link are not modelled. With updates at least 15 frames apart, weight at 0.625 bin is at most 1 - alpha(16) = 0.85%, so the 1.375-bin image of a tone at 0.625 bin was measured only with the crossing threshold moved in a copy. A host change that waits for a crossing was measured against the applied frequency, not the commanded one.
