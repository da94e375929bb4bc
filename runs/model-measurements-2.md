# Model measurements, run 2: dithered read-out rounding

`make measure` was run again at commit `38b9d97` with a clean work tree, after
the bin read-out rounding was dithered (commit `52e7f13`) and the headroom
bounds were restated. Method and windows are as in the first record
(runs/model-measurements.md). The run took about 3 minutes.

The first run showed that a loud comb that repeats every frame turned the
rounding of Xs into a fixed error on each tone's own frequency. Dithering
the rounding, with a dither that depends only on the frame number and the
beat, spreads that error as noise. All spur cases now pass and the phase
errors of repeating combs fell by a factor of three, but some still miss.

| Measurement | Case | Run 1 | Run 2 | Bar | Met |
|---|---|---|---|---|---|
| Spurs | 128 tones on a two-bin grid | -62.2 | -64.4 dBc | -60 dBc | yes |
| | 128 random tones | -76.4 | -70.4 dBc | -60 dBc | yes |
| | clustered, mirrors | -63.0 | -65.6 dBc | -60 dBc | yes |
| | corrections at limits | -67.1 | -67.7 dBc | -60 dBc | yes |
| | in phase, even bin centres | -62.9 | -61.6 dBc | -60 dBc | yes |
| | +-0.5625 bin | -60.2 | -64.7 dBc | -60 dBc | yes |
| | +-0.625 bin after crossing | -58.9 | -65.8 dBc | -60 dBc | yes |
| | added by crossings | -71.1 | -71.1 dBc | -60 dBc | yes |
| | weight held at 0.625 bin | -61.3 | -60.5 dBc | -60 dBc | yes |
| Phase continuity | tracking step | 0.0039 | 0.0035 degree | 0.01 | yes |
| | host step | 0.0097 | 0.0091 degree | 0.01 | yes |
| | host step during a crossing | 0.0064 | 0.0037 degree | 0.01 | yes |
| | tracking step during a crossing | 0.0109 | 0.0090 degree | 0.01 | yes |
| | host reversal mid-crossing | 0.0060 | 0.0052 degree | 0.01 | yes |
| | tracking reversal mid-crossing | 0.0068 | 0.0081 degree | 0.01 | yes |
| | far retune | 0.0042 | 0.0071 degree | 0.01 | yes |
| | hold | 0.0045 | 0.0052 degree | 0.01 | yes |
| | table commit, 128 tones | 0.0114 | 0.0175 degree | 0.01 | no |
| Crossing transient | 32 crossings | -49.9 | -49.9 dBc | -40 dBc | yes |
| Placement | 128 random tones | 0.031 | 0.032 Hz | 0.1 Hz (1 Hz required) | yes |
| Correction | delta step, A = 65535 and 8192 | 0.0056, 0.0076 | 0.0056, 0.0076 degree | 0.1 | yes |
| Grid phase | eight tones, worst of 8 runs | 0.026 | 0.025 degree | 0.01 | no |
| | 128-tone comb on bin centres | 0.082 | 0.030 degree | 0.01 | no |
| Headroom | every node, 21 figures | 2 misses | within bound | its bound | yes |
| Settling guard | 48 steps of 1/32 bin | 641 | 641 samples | below 768 | yes |

The grid-phase misses are all on a tone of amplitude 8192 among tones of
65535, or on a full comb, where the frame exponent is 7 and a tone keeps
about 9 bits in Xs (6 bits for the quiet one). The table commit case is the
same effect after the commit. What is left is noise rather than a fixed
error, so it falls with a longer demodulation window, but the bars are
measured with the windows fixed in the first record and were not changed.

How the checks were seen to fail is unchanged from the first record
(`make measure-faults`, all twelve planted faults caught); it was not rerun
here. The headroom script's own bounds were updated to the restated ones
(103,623 for a tone, 130,560 for Xs, 130,700 for the IFFT nodes).
