# Place and route of the P=3 build at grade 7, run 2

Run 1 stopped in the static placer's final legalisation at 87% of the LUT
sites and 88% of the flip-flops. The inverse FFT, tone path and filter were
then made smaller with every output word unchanged
(runs/resources-p2-p3.md), and the P=3 netlist was placed again with
`make pnr-grade7` (static placer, floorplan, seed 1) and with the other two
placers of nextpnr-ecp5, each on one core beside the grade-8 runs.

| Netlist | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---:|---:|---:|---:|
| run 1, 2e759bf with changes | 77,891 (93%) | 73,715 (88%) | 155 | 146 |
| 12d8a81 (smaller FFT and tone path) | 73,244 (87%) | 66,596 (79%) | 177 | 144 |
| f12a2cb (and smaller filter) | 69,508 (83%) | 62,112 (74%) | 183 | 144 |

No attempt reached routing, so grade 7 still has no clock figure.

| Netlist | Placer | Result |
|---|---|---|
| 12d8a81 | static, floorplan (`make pnr-grade7`) | `Strict legalising 75016 cells...` for 53 min, then stopped |
| f12a2cb | static, floorplan (`make pnr-grade7`) | `Strict legalising 72107 cells...` for 141 min, then stopped |
| f12a2cb | static, no floorplan | `Strict legalising 72107 cells...` for 72 min, then stopped |
| f12a2cb | HeAP, floorplan | stopped at once: `ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.` |
| f12a2cb | HeAP, no floorplan | no line after `Running main analytical placer` in 15 min, then stopped |
| f12a2cb | simulated annealing, floorplan | legal initial placement in 29 s; wirelength 8.6 million at iteration 110 (about 100 min), then stopped |

The static placer's global placement ends as at P=2 (overlap COMB 9.9%, FF
5.1%), and its pre-spacer figures were COMB 83.1%, FF 74.3%, RAM 88.0% and
MUL 92.3% against a target density of 70%. At P=2 (61% COMB) the same final
legalisation of about 64,000 cells ends within minutes. The legaliser places
cell by cell, and a slice takes two flip-flops only with one clock, set/reset
and clock enable, so its search grows quickly as free slices run out.

The simulated-annealing placer starts from a legal random placement and only
swaps cells, so it needs no legalisation, but its wirelength estimate went
from 12.8 million at the first iteration to 8.6 million at the 110th. The
static placer reports a wirelength (HPWL) of about 0.7 million after
legalising the P=2 design. The two measures are not quite the same, but the
gap is an order of magnitude.

## What is left

Three different attempts to place the P=3 build are now on record: the
static placer on run 1's netlist and on three trees, the same after taking
11,600 flip-flops and 7,550 LUT sites out of the design (this run), and the
HeAP and simulated-annealing placers (run 1 and this run). The best figure
is the f12a2cb netlist at 83% of the logic cells and 74% of the
flip-flops, which no placer legalised in runs of up to 141 minutes. The
limit is the fill that nextpnr's legalisers can place. The next steps are the bin assembler's
live bits (about 750 flip-flops and 440 LUT sites per engine, once the bin
pipeline model covers them) and the tone path's interpolation products built
on CCU2C with the row sign in the carry (about 1,300 LUT sites at P=3).

Not checked: timing of any clock, hold, the routed crossing delays, other
seeds and the bitstream at grade 7.
