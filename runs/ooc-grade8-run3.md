# Multipliers on their own registers, units out of context at grade 8, run 3

Run 2 left the inverse FFT at 165.2 MHz and the filter at 160.5 MHz, both
limited by a MULT18X18D that synthesis had inferred without its own
registers. Its 3.07 ns stood between two fabric registers, with about 1.1 ns
of routing into the block and 1.6 ns out of it.

Every product of the tone path, the inverse FFT rotators, the filter tap sums
and the output stage now goes through `dsp_multiply`, which instantiates
MULT18X18D with its input and output registers on CLK0, and its pipeline
register too where the fabric version had two product registers. Each unit
keeps its latency, and the fabric operand and product registers are gone. In
the rotator the operand sums now feed the block's input registers directly,
and in the output stage the block's input registers take the place of the
operand registers in `dac_output`. The control plane's commit copier is still
inferred.

The runs use `make build/top/ooc/<unit>/summary.txt` (`--freq 166 --speed 8
--placer static --seed 1`). "Before" is commit `62d7672`, built again for
this record. "After" is the change on `9ca1d4a`, which also reworked the
commutator counters of the inverse FFT, so the inverse FFT was also run with
the multiplier change alone on `62d7672`.

| Unit | Fmax MHz before | Fmax MHz after | LUT cells before | LUT cells after | FF before | FF after | Met |
|---|---|---|---|---|---|---|---|
| tone_path (P=2) | 175.41 | 183.42 | 4,286 | 4,300 | 10,190 | 8,638 | yes |
| ifft256, multiplier change alone | 165.23 | 173.97 | 5,367 | 5,406 | 6,250 | 5,210 | yes |
| ifft256, with the commutator counters of `9ca1d4a` | | 190.84 | | 5,328 | | 5,210 | yes |
| polyphase_filter (P=2) | 160.46 | 158.43 | 10,539 | 10,541 | 14,090 | 8,922 | no |

The block counts did not change: 24 MULT18X18D and 20 EBR in the tone path,
15 and 2 in the inverse FFT, 48 and 29 in the filter.

No multiplier path is left among the critical paths. The tone path now ends
at a block RAM output read straight into a register, the inverse FFT at the
address of a distributed RAM delay in a commutator, and the filter at a
control path of its own sequencer, where the compare of the beat count with
127 drives the enables of the read sequencer about 30 tiles away.

    tone_path: state_ram DOB17 -> state_stored
      4.26 clk-to-q + 0.89 routing + 0.18 LUT + 0.12 routing = 5.45 ns
    ifft256 (multiplier change alone): half_commutator.upper_delay
      write_address -> read_address carry -> distributed RAM -> read_data
      1.62 ns logic, 4.13 ns routing = 5.75 ns
    polyphase_filter: write_count -> write_beat == 127 (carry chain)
      -> write_last -> read_live -> frame_count CE
      2.15 ns logic, 4.16 ns routing = 6.31 ns

The same path limits the filter on seeds 2 and 3, which reach 173.91 MHz
and 179.08 MHz (5.58 ns on seed 3), so the miss on seed 1 comes from the
placement of this path. Run 2 missed on every seed tried. Registering
`write_last` one beat early would take the path apart. It was not tried in
this run.

Whole-design synthesis (`synth_ecp5 -nowidelut`) of the change on `9ca1d4a`:

| | LUT4 | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| P=2, run 2 | 20,204 | 49,214 | 84 | 111 |
| P=2, this run | 20,185 | 40,094 | 84 | 111 |
| P=3, run 2 | 28,257 | 70,845 | 106 | 162 |
| P=3, this run | 28,219 | 57,349 | 106 | 162 |

Not checked: nextpnr does not time the paths inside MULT18X18D, so the step
from the input registers to the output register of a block without its
pipeline register (rotators and output stage) is not in these figures. A
full place and route was started and stopped before routing had finished, so
it gives no figure, and the output stage was not timed on its own.
