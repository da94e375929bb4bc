# Top-level testbench

The testbench wraps comb_top (P=2 or 3, SIMULATION=1) in a model of the board
and talks to it the way the host software will, over Ethernet. A PHY model
drives the RGMII receive side from its own 125 MHz clock, which runs a
programmable number of ppm off the board reference, and checks every frame
the card sends. A host model builds Ethernet, IPv4 and UDP frames with correct
checksums and runs the register protocol of the Comb synthesizer interfaces
document. A capture block samples the DAC pins, so the comparison with the
model is made on the words that leave the FPGA.

| File | Contents |
|---|---|
| tb_top.sv | board clocks, comb_top, the models below, test selection and verdict |
| rgmii_phy.sv | PHY model: receive clock with ppm offset, DDR data, preamble, SFD, FCS, transmit checks |
| host_pkg.sv | frame builders and checkers, register protocol, host with posted writes |
| dac_capture.sv | DAC pin capture and conversion to signed 14-bit words |
| register_test.svh | register, ARP and ICMP echo test |
| scenario_test.svh | scenario test against the model's vectors |
| prepare_vectors.py | turns host.txt and dac.txt into the testbench's input files |

## Running

| Target | What it does |
|---|---|
| `make tb-top-regs` | register test |
| `make tb-top-scenario CASE=tests/cases/basic.scn` | model vectors for the case, then the scenario test |

`TB_TOP_P=3` selects the grade-7 build. `TB_TOP_REGS_PPM` and
`TB_TOP_SCENARIO_PPM` set the receive clock offset (150 and -150 by default).
Everything goes to `build/tb_top/p<P>/`, with one folder per case that holds
the vectors, the prepared files and the log. The simulator is rebuilt only
when the hash of its sources changes. Both targets end with one line such as

    PASS tb-top-regs P=2: 388 checks passed, 0 failed

and exit non-zero on FAIL. A missing file, a Verilator error, a time-out or a
run that ends without its PASS line is a failure.

## PHY model

Receive data changes halfway between RXC edges, as from a PHY with its
receive clock delay on. A frame gets the preamble, the SFD, its FCS (or the
FCS with one bit flipped, on request) and 12 idle bytes. Nothing is sent
while phy_reset_n is low or in the first microsecond after it rises.

The card forwards TXC edge-aligned, so the model samples TXD and TX_CTL 2 ns
after each TXC edge, like a PHY with its transmit clock delay on. Every frame
must have 7 preamble bytes and the SFD, at least 64 bytes from the
destination address to the FCS, a correct FCS, no TX_ER and at least 12 idle
bytes before it. A frame that fails any of these counts as a failure of the
test and does not reach the host.

## Register test

| Area | Checks |
|---|---|
| ARP | a request for 192.0.2.10 gets a reply with the card's MAC and the right target fields, a request for 192.0.2.11 gets none |
| ICMP | echo requests of 32 and 57 bytes get replies with the same identifier, sequence and data and correct IP and ICMP checksums |
| Reset values | ID, BUILD (P and map version 1), OUT_CONTROL, OUT_GAIN, TEST_WORD, CLIP_COUNT, COMMIT_STATUS, COMMIT_FRAME, SCRATCH |
| SCRATCH | four patterns written and read back singly |
| Tone table | 256-word block writes and reads at tones 0 to 31 and 96 to 127, single writes to tone 64 read back by block and singly, an 18-word block across tones, reserved words read as 0 |
| Status 3 | reads at 0x000C, 0x0FFF and 0x1400, blocks that run into them, a write block over SCRATCH into 0x000C that must leave SCRATCH alone |
| Status 1 | opcodes 0, 3 and 0x82, with no effect |
| Status 2 | counts 0 and 257, write blocks whose length does not match the count, with no effect |
| Dropped frames | a write with a bad FCS, to port 4661 or to another MAC gets no answer and no effect |
| FRAME_COUNT | advances by one per 512 ns over 20 us |

Every reply is matched to its request by sequence number, and its MAC and IP
addresses, ports, IP header checksum, UDP checksum (when not 0), opcode with
the reply bit, address, count, reserved field and data length are checked.

## Scenario test

`prepare_vectors.py` reads the model's host.txt and dac.txt. It merges writes
to consecutive addresses into blocks of up to 256 words, takes the output
format from the OUT_CONTROL write and keeps the DAC words from the model's
`first_nonzero` sample on. It rejects a line it cannot parse, a header that
disagrees with the data and a run whose words are all zero.

The testbench then writes the blocks as posted requests, with up to 8 (and
2 KB) in flight. For each commit it writes COMMIT with the timed bit right
behind the last block, reads FRAME_COUNT for the log, polls COMMIT_STATUS and
COMMIT_FRAME as one block until busy clears, and checks that the commit was
not late, that the generation went up by one and that COMMIT_FRAME is the
target frame.

The model counts frames from the synthesis reset, but the card answers on
Ethernet only some microseconds later, and a first table of 128 tones takes
far longer to load than 30 frames. We therefore move every commit by one
shift, chosen at the first commit from FRAME_COUNT with a margin of 32 frames
and rounded up to a multiple of 6. The output is zero before the first
commit, so the shift only delays the DAC words, and the rounding keeps every
frame on the same engine as in the model at both grades. `+frame_shift=N`
forces the shift.

We start the capture 1.5 us after the first COMMIT write, when the output
format written before it has taken effect. The I word is sampled 0.5 ns after
each rising edge of dac_clock and the Q word 0.5 ns after the next falling
edge. Zero words are dropped until the first word whose I or Q is not zero,
which is aligned with the model's `first_nonzero` sample, and every word from
there to the end of dac.txt must match. The first ten mismatches are printed
with the model's sample index and both pairs of words, and every captured
word is written to `captured.txt` in the case folder. `+verbose` logs each
write block with its time.

## Commit spacing

A timed commit can only be met if its table writes and COMMIT reach the card
in time, and the card serves one request at a time. On the current control
plane a write request takes about 1.6 us plus 0.18 us per word, whether or
not the host waits for the reply. From the frame at which one commit lands to
the first write of the next, the acknowledgement and one poll take about 14
frames. The copy of the shadow table takes 256 ctrl clocks (8 frames), and
COMMIT must arrive before the superframe that holds the target frame. Two
commits therefore need roughly

    spacing >= 25 + 3.1 * requests + 0.34 * words        (frames)

where requests and words count the writes between them after merging. For
example, 120 single-word frequency steps need about 440 frames, and a whole
table of 128 five-word tones needs about 650. A commit that misses its frame
is reported as late, and the DAC words then differ from the model as well.

## Not covered

The demodulator link, the flux-ramp sync, MDIO and the reference monitor are
held idle. Status 4 needs the control domain in reset, which the ports cannot
request. CLIP_COUNT is not compared with the model, because the card keeps
running after the model's last frame. The ramp and alternating patterns start at
the OUT_CONTROL write rather than at a commit, so alignment on the first
non-zero word does not line them up with the model. The fixed pattern is
constant and is compared like the comb.
