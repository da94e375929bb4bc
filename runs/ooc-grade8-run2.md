# Units out of context at grade 8, and synthesis at P=2 and P=3, run 2

Each synthesis unit was placed and routed alone with `--out-of-context
--freq 166 --speed 8 --placer static --seed 1` (`make ooc`), and the whole
design was synthesized at P=2 and P=3 (`make synth synth-p3`), on commit
`6d0660d`. 166 MHz is one
third above the 125 MHz synthesis clock, which the full device takes back.

| Unit | Fmax MHz | LUT cells | FF | EBR | MULT18X18D | Met |
|---|---|---|---|---|---|---|
| tone_path (P=2) | 175.41 (ctrl 291.89) | 4,286 | 10,190 | 20 | 24 | yes |
| bin_assembler | 168.61 | 3,753 | 3,811 | 12 | 0 | yes |
| ifft256 | 165.23 | 5,367 | 6,250 | 2 | 15 | no |
| polyphase_filter (P=2) | 160.46 | 10,539 | 14,090 | 29 | 48 | no |

Both misses end in an inferred MULT18X18D that has no register of its own,
so its 3.07 ns stands between two fabric registers with the routes to and
from the block on either side.

    ifft256: half_sum -> rotator.wr_1 MULT18X18D -> shared_product
      0.40 + 1.04 routing + 3.07 + 1.55 routing = 6.05 ns
    polyphase_filter: sample_operand -> multiplier[0] MULT18X18D -> product
      0.40 + 1.16 routing + 3.07 + 1.61 routing = 6.23 ns

The inverse FFT reached 167 to 170 MHz on four seeds before the frame
exponent queue was added, so this miss is within seed-to-seed spread; the
filter missed on every seed tried. The fix for both is to instantiate the
multipliers with their input and output registers, which has not been done.

Whole-design synthesis (`synth_ecp5 -nowidelut`):

| | LUT4 | CCU2C | TRELLIS_FF | DPR16X4 | DP16KD | MULT18X18D | EHXPLLL |
|---|---|---|---|---|---|---|---|
| P=2 | 20,204 | 6,063 | 49,214 | 359 | 84 | 111 | 1 |
| P=3 | 28,257 | 8,764 | 70,845 | 534 | 106 | 162 | 2 |
| LFE5U-85F | 83,640 LUT4 | | 83,640 | | 208 | 156 | 4 |

At P=3 the design needs 162 multipliers, six more than the device has, so
grade 7 does not fit as built. The P=3 share is 36 in the tone path, 45 in
the inverse FFT, 72 in the filter, 8 in the output stage and 1 in the
control plane.

Not run: the other seeds of the units, and a unit timing of the control
plane and output stage through the project flow (nextpnr will not place their
DDR cells out of context; they were timed with fabric stand-ins for the DDR
cells at 166 MHz and above, outside the project flow).
