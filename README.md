# eatontown-synth

Production FPGA image of a 128-tone, 250 MS/s comb synthesizer for microwave
SQUID multiplexer readout, on an LFE5U-85F in CABGA554. Tones are computed
once per frame of a 256-bin, twice-oversampled polyphase synthesis bank,
placed in their bins, transformed by a 256-point inverse FFT and filtered by a
1535-tap polyphase filter into a dual 14-bit I/Q DAC. All RTL is
SystemVerilog, and every DAC word is checked against an integer Python model
of our own.

| Document | Contents |
|---|---|
| doc/specification.rst | the design: arithmetic, tone control, tracking, link, clocks, resets, crossings |
| doc/interface.rst | ports and pins, register map, UDP register protocol |
| doc/design_review.rst | review findings, fixes and the checks that cover them |
| doc/model.rst | the reference model, scenario format and golden vectors |
| doc/formal.rst | the Murphi models of the commit protocol and the bin pipeline |
| runs/ | records of the runs that decided something |

## Build and test

The test command, which CI runs from `.ci/run`:

    make ci

It runs the pin-plan check, the ECP5 simulation-model test, Verilator lint at
P=2 and P=3, the model's unit tests, the unit testbenches (tone path at P=2
and P=3, bin assembler, inverse FFT, polyphase filter and output stage), the
clock and reset test, the top-level register test over UDP, the top-level
scenario test on `tests/cases/basic.scn`, synthesis with `synth_ecp5`, the
pack with nextpnr, and the planted-fault check of `mutations/table.tsv`. It
needs yosys (with `read_slang`), nextpnr-ecp5, ecppack, Verilator 5, Icarus
Verilog and Python 3 with NumPy, and takes about 16 minutes. Stage outputs go
to `build/`, and a stage is redone when the content of its inputs changes.

Outside CI:

| Target | What it runs |
|---|---|
| `make release` | every full-size run: lint, synthesis at P=2 and P=3, pack, each unit out of context at 166 MHz, place and route at grade 8 on four seeds, the P=3 output bench |
| `make pnr` | place and route at grade 8 on the committed seed, with a placement picture |
| `make measure` | the model's measurements against their bars (`model/measure/`) |
| `make model` | the Murphi models (needs the Debian package rumur) |
| `make tb-top-scenario CASE=tests/cases/NAME.scn TB_TOP_P=2` | any scenario through the top-level testbench |

## Status

Each figure below names the record in `runs/` that it comes from, and each
record names the commit it was run on. The testbench results were rerun on
commit 67bf629, and CI passed on a clean clone of it in 17 minutes (12 checks,
no failure, empty HOME); later commits change documents and records only.

### Met

- Every DAC word of the top-level scenarios `basic.scn`, `bins.scn` and
  `comb.scn` equals the model's at P=2 and at P=3, so both grades give the
  same words (comb: 210,431 words, a 128-tone comb with corrections,
  tracking-size steps, eight crossings, two far retunes and a whole-table
  commit, loaded over UDP on the RGMII pins).
- Register write and read-back over UDP, ARP and ICMP echo, every error
  status, at P=2 and P=3 with a drifting receive clock (388 checks).
- Unit testbenches, each written from the specification apart from the
  unit's RTL, pass on every scenario: tone path at P=2 and P=3
  with identical beats, bin assembler (733,000 beats, the review's bin
  cases), inverse FFT (1.16 million values), polyphase filter at P=2 and P=3,
  output stage at P=2.
- Model bars (runs/model-measurements-2.md): spurs at other tones' frequencies
  in every case (worst -60.5 dBc against -60), crossing transient -49.9 dBc
  (bar -40), placement error 0.032 Hz (bar 0.1 Hz), correction step 0.0056
  degree per LSB and monotonic, phase continuity for eight of nine retune
  kinds, no internal wrap for any register contents.
- The tone path, bin assembler and inverse FFT meet 166 MHz out of context
  at grade 8 (183.4, 168.6 and 190.8 MHz; runs/ooc-grade8-run2.md and
  runs/ooc-grade8-run3.md), with every multiplier on the MULT18X18D block's
  own registers.
- The whole design places and routes at grade 8, and dac_slow, ctrl,
  rgmii_rx, osc and link_rx meet their clocks (runs/pnr-grade8-run3.md,
  placement of run 2 in runs/placement-grade8.png).
- Murphi models of the commit protocol and the bin pipeline find no error and
  catch seven planted faults.

### Open

Known issues, each with its reason:

1. Timing at grade 8 is not closed. Three full runs reached 119.8, 111.6
   and 109.7 MHz on clk_125 against 125 (runs/pnr-grade8-run1.md to
   run3.md); dac_slow, ctrl and the other clocks meet theirs. Run 3 is
   limited by a filter multiplier placed 56 columns from its operand
   register with no register inside the block. Every multiplier now uses the
   MULT18X18D block's own registers (runs/ooc-grade8-run3.md), which brought
   the tone path and inverse FFT to 183 and 191 MHz out of context, but no
   full run of that change has finished yet: one on commit 67bf629 was still
   routing after 40 minutes with about 65,000 overused wires, so congestion
   around the multiplier columns needs a look. The filter alone still
   reaches only 158.4 MHz on seed 1, limited by the fan-out of its
   write_last control.
2. Phase error of tones in a loud, repeating comb misses the 0.01 degree bar:
   0.030 degree for a 128-tone comb on bin centres, up to 0.025 degree for a
   quiet tone among loud ones, and 0.0175 degree after a commit of a
   128-tone table (runs/model-measurements-2.md). The cause is the 18-bit
   inverse FFT, which leaves each tone about 9 bits when the frame exponent is
   7. Three attempts: a fixed shift (0.082 degree), block floating point per
   frame (lone tones now within 0.003 degree), dithered read-out rounding
   (0.030 degree). Wider FFT data would need two multipliers per product.
3. At P=3 the design needs 162 MULT18X18D against the device's 156 (synthesis,
   runs/ooc-grade8-run2.md), so grade 7 does not fit yet. The tone stage uses
   12 multipliers per engine against the plan's 8, the inverse FFT 15 against
   12, and the output stage 8 against 4.
4. The output-stage bench fails one check at P=3: after a dac_slow reset a
   sample left in the 3:2 gearbox leaves once the stream has ended. It runs
   in `make release`, not in CI.
5. Not built: the demodulator link, tracking loops, sync window and commit
   events, snapshots, single-tone generator and reference monitor. They are
   specified and modelled (tests/cases/tracking.scn and others), their pins
   are in the top level driven idle, and their registers answer with status 3.
6. Release items not done: hold analysis, seeds 2 to 4 of the full run, the
   routed delays of the clock crossings (the commit crossing relies on a skew
   below one synthesis clock, doc/formal.rst), interface timing budgets for
   the DAC, link and RGMII, 90% line coverage, the smoke test on the
   synthesized netlist, and a four-state run of the top level. The latency
   table (measured frame to resonator) is not filled.
7. The top-level test cannot load a change fast enough over Ethernet to land
   it during a crossing or a fade, so those cases are covered by the tone-path
   unit testbench only. The shortest sync window is 416 control clocks, so at
   125 kHz flux-ramp frames SYNC_DELAY must stay below 84 clocks.
8. At 125 kHz flux-ramp frames an error word's commit lands about 9.5 us
   after its CRC, more than the one flux-ramp frame the requirement allows
   (specification, section Latency). The inbound frame, the loop update and
   the settling guard on both sides of the commit frame add up to more than
   8 us. The tracking path is not built, so this is a figure of the
   specification and the model.
9. Resources against the plan's estimates: 84 EBR and 111 MULT18X18D at P=2
   against 122 and 96, about 32,000 LUTs and 40,000 flip-flops
   (runs/ooc-grade8-run3.md).
