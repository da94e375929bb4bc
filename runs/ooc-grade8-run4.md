# Inverse FFT and filter out of context at grade 8, run 4

Run 3 left the filter at 158.4 MHz, limited by its `write_last` control, and
the inverse FFT at 190.8 MHz on 15 MULT18X18D per engine against the plan's
12. These changes followed, all bit-exact against the unit testbenches:

- `write_last` of the filter is now a register, decided a beat ahead from
  the input register, so the read sequencer and exponent window are enabled
  straight from a flip-flop.
- The delay memories of the FFT commutators keep their own read address
  counter, started at 2 - DEPTH, in place of the write address minus a
  constant. The wide distributed-RAM fanout now starts at a register.
- The rotation after radix-4 stage 3 only ever uses W^16, W^32, W^48, W^96
  and W^144, which have three distinct magnitudes. `fft_fixed_rotator` forms
  the six constant products by shifts and adds and picks two with their
  signs for each output, with the same eight clocks and the same rounding as
  the twiddle ROM and multiplier rotator it replaces.

With `write_last` fixed the filter's next limit was its coefficient ROM, a
64-word LUT lookup five LUTs deep behind an address with a fanout of about
300. The ROM now takes its phase a clock earlier and looks up eight 16-word
sections per tap, one LUT deep, then picks the section over two clocks. The
coefficients still reach the lanes in stage 5.

Last, the remaining rotators (radix-4 stages 1 and 2) now use the
MULT18X18D's pipeline register, because nextpnr does not time the step
inside the block. Their rounding carry and final add share one clock, so
each rotator keeps its five clocks.

The runs use `make build/top/ooc/<unit>/summary.txt` (`--freq 166 --speed 8
--placer static --seed 1`) with `rtl/pfb/*` and `rtl/fft/*` of this change
overlaid on the commit named in the table. "Before" is run 3 on the same
unit RTL.

| Unit | Commit | Fmax MHz before | Fmax MHz after | MULT18X18D | LUT cells | FF | Met |
|---|---|---|---|---|---|---|---|
| ifft256, rotators without pipeline register | `f22d2da` | 190.84 | 189.79 | 15 → 12 | 5,328 → 6,295 | 5,210 → 6,012 | yes |
| ifft256, final | `dfc4ecf` | 190.84 | 191.35 | 15 → 12 | 5,328 → 6,056 | 5,210 → 5,920 | yes |
| polyphase_filter (P=2), `write_last` only | `f22d2da` | 158.43 | 163.64 | 48 | | | no |
| polyphase_filter (P=2), final | `dfc4ecf` | 158.43 | 185.32 | 48 | 10,541 → 10,686 | 8,922 → 9,756 | yes |

Both units now end at a block RAM read into a register, which is the
block's own 4.26 ns clock-to-output:

    ifft256: radix4[1].rotation.upper_rom DOB8 -> word_out
      4.26 clk-to-q + 0.96 routing = 5.23 ns
    polyphase_filter: delay_lane[0].delay_tap[9].delay DOB13 -> read_data
      4.26 clk-to-q + 1.13 routing = 5.40 ns

The fixed rotator costs about 730 LUT cells and 710 flip-flops per engine
for its three multipliers. Whole-design synthesis (`synth_ecp5 -nowidelut`)
with and without the change, first on `f22d2da` before the rotators'
pipeline registers and then on `dfc4ecf`, which also holds the link,
tracking, snapshots and the tone path's own changes:

| | LUT4 | CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| P=2, `f22d2da` | 20,185 | 6,059 | 40,094 | 84 | 111 |
| P=2, `f22d2da` with the change | 20,827 | 6,535 | 42,556 | 84 | 105 |
| P=3, `f22d2da` | 28,219 | | 57,349 | 106 | 162 |
| P=3, `f22d2da` with the change | 29,037 | 9,485 | 60,565 | 106 | 153 |
| P=2, `dfc4ecf` | 33,522 | 8,292 | 52,089 | 133 | 106 |
| P=2, `dfc4ecf` with the change | 34,160 | 8,780 | 54,319 | 133 | 100 |
| P=3, `dfc4ecf` | 43,715 | 11,380 | 70,783 | 155 | 155 |
| P=3, `dfc4ecf` with the change | 44,532 | 12,079 | 73,747 | 155 | 146 |

The inverse FFT now takes 12 multipliers per engine, as planned, and the
whole design at P=3 leaves 10 of the device's 156.

On `dfc4ecf` with the change, the inverse FFT testbench passed in Verilator
and Icarus (4,847 frames, 1,241,344 values), the filter and output-stage
testbench at P=2 and P=3 and in Icarus, and the top-level scenario
`basic.scn` at P=2 and P=3 (6,143 words each, no mismatch). On `f22d2da`
the same passed before the rotators' pipeline registers. A copy of the fixed rotator with one digit of
the constant 60547 changed fails the inverse FFT testbench with 130,026
mismatching values.

On seed 2 the final units reach 194.78 MHz (inverse FFT) and 186.71 MHz
(filter) on `dfc4ecf`.

Not checked: seeds 3 and 4 for these two units, and the P=3 filter out of
context.
