# Resources per unit at P=2 and P=3

We synthesize every unit alone with `flow/synth.tcl` (`synth_ecp5
-nowidelut`) at P=2 and at P=3, and the whole design once more as comb_top.
`make resource-table` runs these and prints the tables below with
`flow/resource_table.py`. The script stops on a stat file that it cannot
read completely, for example one whose cell lines do not add up to its
total. The P=3 comb_top row is the netlist that `make pnr-grade7` places.

Counts are per instance. comb_top holds one bin_assembler and one ifft256
per engine, so there are P of each, and the row "sum of units" multiplies
by that count. The sum and the comb_top row differ by the top level's own
logic and by what yosys removes across unit boundaries.

The LUT sites column is what the cells take of the device's 83,640 LUTs: a
CCU2C takes two sites and a TRELLIS_DPR16X4 six (four for the RAM, two for
its write port). It equals the "Total LUT4s" line that nextpnr prints before
packing. After packing nextpnr reports somewhat more TRELLIS_COMB cells
(77,891 against 72,406 for the P=3 design below). The device has 156
MULT18X18D, 208 DP16KD and 83,640 flip-flops.

## Before

Commit `f22d2da`, before the demodulator link, the tracking loops and the
snapshot unit were built.

### P=2

| Unit | Instances | MULT18X18D | DP16KD | LUT4 | CCU2C | TRELLIS_DPR16X4 | LUT sites | TRELLIS_FF |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| tone_path | 1 | 24 | 20 | 2,006 | 920 | 0 | 3,846 | 8,638 |
| bin_assembler | 2 | 0 | 12 | 2,765 | 413 | 0 | 3,591 | 3,811 |
| ifft256 | 2 | 15 | 2 | 1,836 | 1,011 | 162 | 4,830 | 5,210 |
| polyphase_filter | 1 | 48 | 29 | 6,409 | 1,653 | 0 | 9,715 | 8,922 |
| dac_output | 1 | 8 | 0 | 334 | 164 | 27 | 824 | 1,813 |
| control_plane | 1 | 1 | 7 | 2,295 | 431 | 8 | 3,205 | 2,792 |
| comb_top | 1 | 111 | 84 | 20,185 | 6,059 | 359 | 34,457 | 40,094 |
| sum of units | | 111 | 84 | 20,246 | 6,016 | 359 | 34,432 | 40,207 |

### P=3

| Unit | Instances | MULT18X18D | DP16KD | LUT4 | CCU2C | TRELLIS_DPR16X4 | LUT sites | TRELLIS_FF |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| tone_path | 1 | 36 | 24 | 2,870 | 1,358 | 0 | 5,586 | 13,451 |
| bin_assembler | 3 | 0 | 12 | 2,765 | 413 | 0 | 3,591 | 3,811 |
| ifft256 | 3 | 15 | 2 | 1,836 | 1,011 | 162 | 4,830 | 5,210 |
| polyphase_filter | 1 | 72 | 33 | 8,856 | 2,501 | 0 | 13,858 | 12,127 |
| dac_output | 1 | 8 | 0 | 552 | 164 | 40 | 1,120 | 1,985 |
| control_plane | 1 | 1 | 7 | 2,334 | 436 | 8 | 3,254 | 2,792 |
| comb_top | 1 | 162 | 106 | 28,219 | 8,771 | 534 | 48,965 | 57,349 |
| sum of units | | 162 | 106 | 28,415 | 8,731 | 534 | 49,081 | 57,418 |

## After

Commit `2e759bf` with the working copies of `rtl/ctrl/control_plane.sv`,
`rtl/eth/frame_fifo.sv`, `rtl/fft/*`, `rtl/pfb/*`,
`rtl/tone/tone_commit_control.sv` and three files of `rtl/track/`, which
were not yet committed. That tree passes `make lint` at P=2 and P=3.

### P=2

| Unit | Instances | MULT18X18D | DP16KD | LUT4 | CCU2C | TRELLIS_DPR16X4 | LUT sites | TRELLIS_FF |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| tone_path | 1 | 16 | 22 | 4,285 | 1,574 | 0 | 7,433 | 11,354 |
| bin_assembler | 2 | 0 | 12 | 2,765 | 413 | 0 | 3,591 | 3,811 |
| ifft256 | 2 | 12 | 2 | 2,020 | 1,245 | 162 | 5,482 | 5,920 |
| polyphase_filter | 1 | 48 | 29 | 6,554 | 1,653 | 0 | 9,860 | 9,756 |
| dac_output | 1 | 9 | 8 | 3,049 | 1,035 | 27 | 5,281 | 4,894 |
| control_plane | 1 | 1 | 9 | 2,784 | 539 | 16 | 3,958 | 3,300 |
| link_receive | 1 | 0 | 0 | 602 | 93 | 7 | 830 | 423 |
| link_transmit | 1 | 0 | 1 | 378 | 22 | 0 | 422 | 327 |
| tracking | 1 | 2 | 4 | 3,316 | 328 | 0 | 3,972 | 3,119 |
| snapshot | 1 | 0 | 32 | 3,679 | 197 | 28 | 4,241 | 1,840 |
| comb_top | 1 | 100 | 133 | 34,184 | 8,787 | 402 | 54,170 | 54,311 |
| sum of units | | 100 | 133 | 34,217 | 8,757 | 402 | 54,143 | 54,475 |

### P=3

| Unit | Instances | MULT18X18D | DP16KD | LUT4 | CCU2C | TRELLIS_DPR16X4 | LUT sites | TRELLIS_FF |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| tone_path | 1 | 24 | 26 | 6,217 | 2,314 | 0 | 10,845 | 17,520 |
| bin_assembler | 3 | 0 | 12 | 2,765 | 413 | 0 | 3,591 | 3,811 |
| ifft256 | 3 | 12 | 2 | 2,020 | 1,245 | 162 | 5,482 | 5,920 |
| polyphase_filter | 1 | 72 | 33 | 8,941 | 2,473 | 0 | 13,887 | 13,009 |
| dac_output | 1 | 9 | 8 | 3,275 | 1,035 | 40 | 5,585 | 5,068 |
| control_plane | 1 | 1 | 9 | 2,797 | 523 | 16 | 3,939 | 3,300 |
| link_receive | 1 | 0 | 0 | 602 | 93 | 7 | 830 | 423 |
| link_transmit | 1 | 0 | 1 | 425 | 22 | 0 | 469 | 328 |
| tracking | 1 | 2 | 4 | 3,375 | 328 | 0 | 4,031 | 3,167 |
| snapshot | 1 | 2 | 32 | 4,727 | 235 | 28 | 5,365 | 2,044 |
| comb_top | 1 | 146 | 155 | 44,738 | 12,103 | 577 | 72,406 | 73,715 |
| sum of units | | 146 | 155 | 44,714 | 11,997 | 577 | 72,170 | 74,052 |

A later synthesis of comb_top on commit `d35e1c5`, again with the
uncommitted `rtl/fft/*` and `rtl/pfb/*`, gives nearly the same figures:
146 MULT18X18D, 155 DP16KD, 72,223 LUT sites and 73,771 flip-flops at P=3,
and 100, 133, 54,121 and 54,311 at P=2.

## Whole design at P=3

| | MULT18X18D | DP16KD | LUT sites | TRELLIS_FF |
|---|---:|---:|---:|---:|
| device | 156 | 208 | 83,640 | 83,640 |
| before | 162 (103.8%) | 106 (51.0%) | 48,965 (58.5%) | 57,349 (68.6%) |
| after | 146 (93.6%) | 155 (74.5%) | 72,406 (86.6%) | 73,715 (88.1%) |

The multipliers now fit, with 10 to spare. The tone path went from 36 to
24 by moving its interpolation products into LUTs, the inverse FFT from 15
to 12 per engine with its fixed rotator, and the output stage from 8 to 4
plus 5 in the single-tone generator. The price is logic. Of the 23,441 LUT
sites added at P=3, the four new units take 10,695, the tone path 5,259,
the output stage with the single-tone generator 4,465 and the three inverse
FFT engines 1,956. P=3 now fills 86.6% of the LUT sites and 88.1% of the
flip-flops, and nextpnr cannot legalise a placement at that fill
(runs/pnr-grade7-run1.md). The requirements estimate about 45,000 LUTs for
the design at grade 8, and P=2 now takes 54,170 LUT sites.

At P=3 the snapshot unit maps its two products of `capture_stride` by P
(lines 277 and 291 of `rtl/snap/snapshot.sv`) onto two MULT18X18D. A
product by 3 takes one adder in LUTs, so these two blocks can be given back.

## After the reductions for P=3

The inverse FFT, tone path and filter were made smaller so that the P=3
build can be placed (commits f52362d, 12d8a81 and 87c079c), and the table
below is `make resource-table` on commit 36430e4, whose RTL is that of
19f189b. Every output word and its cycle are unchanged.

### P=2

| Unit | Instances | MULT18X18D | DP16KD | LUT4 | CCU2C | TRELLIS_DPR16X4 | LUT sites | TRELLIS_FF |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| tone_path | 1 | 16 | 24 | 3,902 | 1,566 | 0 | 7,034 | 9,121 |
| bin_assembler | 2 | 0 | 12 | 2,763 | 413 | 0 | 3,589 | 3,812 |
| ifft256 | 2 | 12 | 6 | 1,579 | 1,091 | 112 | 4,433 | 4,279 |
| polyphase_filter | 1 | 48 | 35 | 4,709 | 1,251 | 0 | 7,211 | 6,100 |
| dac_output | 1 | 9 | 8 | 3,048 | 1,035 | 27 | 5,280 | 4,758 |
| control_plane | 1 | 1 | 9 | 2,744 | 523 | 16 | 3,886 | 3,300 |
| link_receive | 1 | 0 | 0 | 602 | 93 | 7 | 830 | 423 |
| link_transmit | 1 | 0 | 1 | 378 | 22 | 0 | 422 | 327 |
| tracking | 1 | 2 | 4 | 3,316 | 328 | 0 | 3,972 | 3,119 |
| snapshot | 1 | 0 | 32 | 2,835 | 162 | 28 | 3,327 | 3,729 |
| comb_top | 1 | 100 | 149 | 30,174 | 8,046 | 302 | 48,078 | 46,922 |
| sum of units | | 100 | 149 | 30,218 | 7,988 | 302 | 48,006 | 47,059 |

### P=3

| Unit | Instances | MULT18X18D | DP16KD | LUT4 | CCU2C | TRELLIS_DPR16X4 | LUT sites | TRELLIS_FF |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| tone_path | 1 | 24 | 36 | 5,801 | 2,298 | 0 | 10,397 | 13,365 |
| bin_assembler | 3 | 0 | 12 | 2,763 | 413 | 0 | 3,589 | 3,812 |
| ifft256 | 3 | 12 | 6 | 1,579 | 1,091 | 112 | 4,433 | 4,279 |
| polyphase_filter | 1 | 72 | 39 | 7,065 | 1,878 | 0 | 10,821 | 8,500 |
| dac_output | 1 | 9 | 8 | 3,271 | 1,035 | 40 | 5,581 | 4,932 |
| control_plane | 1 | 1 | 9 | 2,816 | 539 | 16 | 3,990 | 3,300 |
| link_receive | 1 | 0 | 0 | 602 | 93 | 7 | 830 | 423 |
| link_transmit | 1 | 0 | 1 | 425 | 22 | 0 | 469 | 328 |
| tracking | 1 | 2 | 4 | 3,375 | 328 | 0 | 4,031 | 3,167 |
| snapshot | 1 | 0 | 32 | 4,110 | 202 | 28 | 4,682 | 4,108 |
| comb_top | 1 | 144 | 183 | 40,317 | 10,988 | 427 | 64,855 | 62,115 |
| sum of units | | 144 | 183 | 40,491 | 10,907 | 427 | 64,867 | 62,396 |


| Unit at P=3 | Flip-flops before | after | LUT sites before | after | DP16KD added |
|---|---:|---:|---:|---:|---:|
| ifft256, three engines | 17,760 | 12,837 | 16,446 | 13,299 | 12 |
| tone_path | 17,520 | 13,365 | 10,845 | 10,397 | 10 |
| polyphase_filter | 13,009 | 8,500 | 13,887 | 10,821 | 6 |

| Whole design at P=3 | MULT18X18D | DP16KD | LUT sites | TRELLIS_FF |
|---|---:|---:|---:|---:|
| device | 156 | 208 | 83,640 | 83,640 |
| before (2e759bf with changes) | 146 (93.6%) | 155 (74.5%) | 72,406 (86.6%) | 73,715 (88.1%) |
| after (36430e4) | 144 (92.3%) | 183 (88.0%) | 64,855 (77.5%) | 62,115 (74.3%) |

At P=2 the design now takes 48,078 LUT sites and 46,922 flip-flops (was
54,170 and 54,311), 149 DP16KD and 100 MULT18X18D. The bin assembler is
unchanged. Live bits in LUT RAM in place of one bank set's touched flags
would take about 750 flip-flops and 440 LUT sites off each engine, but that
changes the bin pipeline that the Murphi model checks, and the model would
have to cover it first.
