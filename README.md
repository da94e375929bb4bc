# eatontown-synth

Production FPGA image of a 128-tone, 250 MS/s comb synthesizer for microwave
SQUID multiplexer readout, on an LFE5U-85F in CABGA554. Tones are computed
once per frame of a 256-bin, twice-oversampled polyphase synthesis bank,
placed in their bins, transformed by a 256-point inverse FFT and filtered by a
1535-tap polyphase filter into a dual 14-bit I/Q DAC. All RTL is
SystemVerilog, and every DAC word is checked against an integer Python model.

| Document | Contents |
|---|---|
| doc/specification.rst | the design as built: arithmetic, tone control, clocks, resets, crossings |
| doc/interface.rst | ports and pins, register map, UDP register protocol, link frames |
| doc/design_review.rst | review findings, fixes and the checks that cover them |
| doc/model.rst | the reference model, scenario format and golden vectors |

## Build and test

The test command, which CI runs from `.ci/run`:

    make ci

It needs yosys (with `read_slang`), nextpnr-ecp5, ecppack, Verilator 5,
Icarus Verilog and Python 3 with NumPy. Stage outputs go to `build/`.

Full-size runs, outside CI:

    make release

## Status

Figures below come from the commit named with each of them.

### Met

(filled in as checks land)

### Open

(filled in as checks land)
