# Top-level testbench

The testbench wraps comb_top (P=2 or 3, SIMULATION=1) in a model of the board
and talks to it the way the host software will, over Ethernet. A PHY model
drives the RGMII receive side from its own 125 MHz clock, which runs a
programmable number of ppm off the board reference, and checks every frame
the card sends. A host model builds Ethernet, IPv4 and UDP frames with correct
checksums and runs the register protocol of the Comb synthesizer interfaces
document. A capture block samples the DAC pins, so the comparison with the
model is made on the words that leave the FPGA. A demodulator model drives
the inbound link pins from its own drifting clock and checks every frame on
the outbound pins, and the flux-ramp sync and the board reference are driven
on the model's time axis.

| File | Contents |
|---|---|
| tb_top.sv | board clocks, comb_top, the models below, test selection and verdict |
| rgmii_phy.sv | PHY model: receive clock with ppm offset, DDR data, preamble, SFD, FCS, transmit checks |
| host_pkg.sv | frame builders and checkers, register protocol, host with posted writes |
| dac_capture.sv | DAC pin capture and conversion to signed 14-bit words, optionally time-stamped |
| demodulator_pkg.sv | link framing: marker, header, CRC-32, 6-bit symbols |
| demodulator.sv | demodulator model: inbound transmitter and outbound receiver with its checks |
| register_test.svh | register, ARP and ICMP echo test |
| scenario_test.svh | scenario test against the model's vectors |
| system_test.svh | system test: link, sync, reference loss, resets and snapshots on the model's clock |
| loss_test.svh | directed tests around a reference loss: the commit generation across a restart, output settings written during the loss |
| reset_test.svh | directed tests of each domain's reset alone, with timed releases |
| prepare_vectors.py | turns the model's vector files into the testbench's input files |
| check_capture.py | compares the system test's DAC capture and snapshots with the model |
| tb_link.sv, link_line.py | the demodulator model on its own, against the model's link frames |

## Running

| Target | What it does |
|---|---|
| `make tb-top-regs` | register test |
| `make tb-top-scenario CASE=tests/cases/basic.scn` | model vectors for the case, then the scenario test |
| `make tb-top-link` | the demodulator model against the model's line files, with its fault checks |
| `make tb-top-system CASE=tests/cases/tracking.scn` | model vectors with moved events, the system test, then check_capture.py |
| `make tb-top-release` | every system case at P=2 and P=3, a reset of each domain, the three snapshot points and the four targets below |
| `make tb-top-restart-generation` | directed test: timed commits around a reference loss, with the sync off |
| `make tb-top-loss-settings` | directed test: OUT_CONTROL written while the reference is away |
| `make tb-top-commit-replace` | system test of commit_replace_wait.scn and commit_replace_copy.scn with exact requests |
| `make tb-top-snapshot-offset` | system test of snapshot_offset.scn with a DAC snapshot in offset binary |
| `make tb-top-first-clock` | directed test: a transfer at each domain's crossing port around its release, ctrl apart |
| `make tb-top-first-clock-ctrl` | the same for the ctrl register port |
| `make tb-top-link-cut` | directed test: link_tx and link_rx resets that cut a frame |
| `make tb-top-ctrl-block` | directed test: a ctrl reset during a 256-word register block |
| `make tb-top-syn-landing` | directed test: a syn reset around a commit's landing superframe |
| `make tb-top-osc-restart` | directed test: the restarts after an osc reset and a syn reset |

`TB_TOP_P=3` selects the grade-7 build. `TB_TOP_REGS_PPM` and
`TB_TOP_SCENARIO_PPM` set the receive clock offset (150 and -150 by default),
`TB_TOP_LINK_PPM` the inbound link clock (120) and `TB_TOP_LINK_HALF_CLOCK=1`
the half-clock offset of its data. `TB_TOP_VECTORS` names the model command.
Everything goes to `build/tb_top/p<P>/` (`TB_TOP_BUILD` moves it), with one
folder per case that holds the vectors, the prepared files and the log. The
simulator is rebuilt only when the hash of its sources changes. It is built
with `--assert`, so an assertion in the RTL that fails stops the run. Every target
ends with one line such as

    PASS tb-top-regs P=2: 388 checks passed, 0 failed

and exits non-zero on FAIL. A missing file, a Verilator error, a time-out or
a run that ends without its PASS line is a failure. `make tb-top-system`
passes only when the simulation and check_capture.py both pass, and it also
checks that check_capture.py fails on a copy of the capture with one word
changed.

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
| Reset values | ID, BUILD (P and map version 2), OUT_CONTROL, OUT_GAIN, TEST_WORD, CLIP_COUNT, COMMIT_STATUS, COMMIT_FRAME, SCRATCH |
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

## Demodulator model

The inbound side sends one 6-bit symbol per clock on three lanes, bits 5, 3
and 1 in the first half of the clock and 4, 2 and 0 in the second, with the
forwarded clock a quarter period after the data. Its oscillator runs
`+link_ppm` off 125 MHz, and `+link_half_clock=1` moves the clock by another
half period, so the card's rising edge takes the second half of each symbol
and reads idle as 0x2A. Between frames the line carries 0x15. A frame is
the marker, the header, 128 error words and the CRC-32 of link_in.txt, and
the last symbol is filled with the low bits of 0x15. We schedule each frame so
that its last symbol leaves `+link_rx_latency_ns` (112 ns) before the ctrl
clock at which the model completes its CRC.

| Model kind or event | What goes on the line |
|---|---|
| good | the frame as above |
| badcrc | the frame with bit 0 of its CRC inverted, or with `+link_truncate=1` the frame cut after half its symbols |
| misaligned | the symbol 0x3F right before the marker |
| linkloss, linkup | the forwarded clock stops where it stands and restarts, and a frame due meanwhile is not sent |

The outbound side samples the card's data on both edges of its forwarded
clock and hunts for idle after start-up and after a link_tx reset. Then every
symbol between frames must be idle, and a frame must have the marker, a CRC
that matches its contents and the fill bits. Each frame is matched by its
departure time, within `+link_time_tolerance` (3) ctrl clocks after
`+link_tx_latency_ns` (112 ns), to the next frame of link_out.txt and compared
word for word. An all-zero frame with count 0 that leaves before the first
settings have been written is counted as unlisted, because the model knows
nothing of the card's time before its first register write.

`make tb-top-link` checks the model on its own. For each case it plays the
model's outbound frames, encoded from link_out.txt by `link_line.py` with
model/link.py, into the receiver, and it records the inbound pins and decodes
them with `link_line.py`, which compares every frame, CRC, idle run, break
symbol and clock stop with link_in.txt and model/link.py. It runs at +150 ppm
and at -200 ppm with the half-clock offset and cut frames. Each run must also
fail on an outbound line with one flipped frequency bit and one flipped CRC
bit (four failures), and the decoder must fail on a recording with two
damaged symbols.

## System test

The model runs with every commit, sync edge, link event, reference event and
timed register write moved by `TB_TOP_FRAME_OFFSET` (1500) frames, which
leaves room to load the first table. Frame 0 of the card is found by a probe
of comb_top's syn_rst. It begins at the syn edge at which syn_rst falls, and
the model's ctrl clock 0 starts at the nearest ctrl edge, as the
specification's Frames and sample numbering defines (`+frame0_ctrl_offset`
adds whole clocks for a test of the rule itself). The card gives no earlier
way to know frame 0 to the clock, so FRAME_COUNT is only read once, as a check
that it lies within the frames that passed during the read. Every later
restart is found the same
way and must start on exactly the model's restart clock. A relock can move
the ctrl clock by a fraction of a period, and the model's axis then follows
the new edges.

| Item | Placement on the card |
|---|---|
| sync edge at clock t | flux_sync rises 4 ns before ctrl edge t and stays high for 1 us |
| inbound frame at clock t | last symbol leaves 112 ns before ctrl edge t |
| refloss t, relock t | ref_clk stops at edge t, restarts 700 ns before t (the PLL model locks in 64 periods) |
| timed register write at t | sent 1 us before edge t, with its send and reply times logged; a single write reaches the register file about 1.3 us after it is sent |
| commit request with the sync on | sent mid-way between the cutoffs that give the model's landing, then 256 ctrl clocks for the copy, or at its own clock with `--exact-requests` |
| timed commit with the sync off | as in the scenario test, with no shift |

`prepare_vectors.py --system` rejects a scenario whose validated inbound frame
lies within 6 ctrl clocks of a cutoff, whose timed write lies within 100 clocks
of a sync edge, or whose commit request has no room of 200 clocks between the
cutoffs.

With `--exact-requests` a commit request is not moved. Its COMMIT is sent
1.3 us ahead of the model's clock, which is when a single write to an idle
card reaches the register file, and the testbench does not wait for the
reply or for the copy. A request that the model makes within 256 clocks of
the one before goes out right behind it, with the shadow writes between
them, so that it meets that one's copy on the card. The script rejects a
request that is offered within 64 clocks of a cutoff, unless a later one
replaces it during its copy. The model's vectors for such a scenario are made
with `--no-spacing-check`, because its commits are closer than the commit
spacing allows. commit_replace_wait.scn sends a second COMMIT while the first
one's request waits for the next cutoff, and commit_replace_copy.scn sends one
during the first one's copy. In both the second must land alone at the event
that the model gives, with its own table. With
`+define+TB_COMMIT_PROBE=dut.control.registers.commit_request` added to
`TB_TOP_DEFINES` the log shows the model clock at which each COMMIT reaches
the register file.

After the run `check_capture.py` aligns the time-stamped DAC words on the
model's first 1024 non-zero words and compares every word from there to the
end of dac.txt. The capture starts 1 us after the reply to the first
OUT_CONTROL write, so that every word is taken in the format written. A new
stretch of DAC clock after a stop may realign by up to 64 samples. A mode or
single-tone switch is searched between the send of its write and 1 us after
its reply, using dac_comb.txt (the model's comb
without the switches) and the model's single-tone arithmetic, and every word
around it must then match. From 10 us after a reference loss until the relock
the pins must carry the mute code, and every captured word from the model's
mute bound to output frame 11 of the restart must be zero. The PLL drifts
while the reference is lost, so an outbound frame that falls due between the
loss and the restart may leave up to 256 clocks late. Outbound frames after
the model's last clock are not compared. At the end LINK_CRC_ERRORS and
LINK_FRAMES must equal the bad and good inbound frames that went out whole,
and LINK_ALIGN_LOST must be at least the number of misaligned ones, unless a
ctrl reset has cleared them. COMMIT_FRAME must be the model's last landing
when the run had no restart. Unless a syn, ctrl or osc reset was forced, the
generation in COMMIT_STATUS must have advanced by the model's number of
landings since the first read, restarts included.

## Latency

The commit-to-DAC latency is taken from the same alignment. Sample n of the
model leaves at frame 0 plus n times 4 ns plus the pipeline delay D, and a
commit at frame c (a multiple of P) is centred on the DAC at sample 128c + 768,
so the latency from the first clock of its superframe is D + 3072 ns. The
checker prints it in one line:

    LATENCY tb-top P=2: commit-to-DAC 7712 ns = 482.0 ctrl clocks (pipeline 4640 ns, group delay 3072 ns)

| Grade | Commit-to-DAC | Pipeline D | Run |
|---|---|---|---|
| P=2 | 7712 ns | 4640 ns | basic.scn, system test, RTL of dc8213f |
| P=3 | 10264 ns | 7192 ns | basic.scn, system test, RTL of dc8213f |

The two grades differ by 2552 ns, although the specification wants one
latency for both.

## Resets

`--reset DOMAIN@CLOCK:LENGTH` in `TB_TOP_SYSTEM_OPTIONS` holds one domain in
reset for LENGTH ctrl clocks from a model clock. We force the reset
synchronizer's two release flops and its output register, which is what its
asynchronous input does. The input port itself is not forced, because
Verilator keeps a forced port at the forced value after the release when its
driver is constant. The paths are `TB_RESET_SCOPE.<domain>_reset` (comb_top by
default) for syn, dac_slow, ctrl, eth, link_tx, link_rx and osc, and the
receive MAC's reset_chain under `TB_RGMII_RX_SCOPE` (dut.control.receiver)
for rgmii_rx. Both are set with `TB_TOP_DEFINES`.

While ctrl is held, an ID read must answer with status 4 and no data. While
eth or rgmii_rx is held, a read must get no answer for 4 us. Right after the
release an ID read must answer with status 0 and the right value. No
outbound frame may start while link_tx is held, and the receiver then hunts
for idle again. In every test, reset_monitor.svh checks that the tone path
and the filter send nothing from the second clock of a syn reset, that the
commit port takes no request while ctrl is in reset, and that the DAC pins
carry mid-scale from the fourth dac_slow clock of its reset, counted again
from a restart of the clock, because the gearing then sends the cells'
cleared words first. The monitor was
seen to fail on an output stage that sends 0x0155 in reset. The DAC check leaves out everything
after a syn or ctrl reset, which the model does not follow, and the stretch of
a dac_slow reset, after which the words must match again. After an osc reset
the synthesis must restart 64 clocks after the first synchronized sync edge
more than 128 clocks after the release, and it is checked to the clock. A
sync edge 64 to 128 clocks after the release is rejected, and nothing is
compared after the restart, as after a syn reset.

## Snapshots

`--snapshot POINT@CLOCK` arms a capture at the tone, bin or DAC point with the
software trigger, polls SNAP_STATUS until done, reads SNAP_FRAME and the first
`+snap_entries` (512) entries, and `check_capture.py` compares them with
model/snapshot.py. The tone and bin captures start at SNAP_FRAME, and a DAC
capture is placed by searching the model's words for its entries, in the
format of the run. Its entries must also follow one another in the captured
pin words. snapshot_offset.scn takes a DAC capture while the pins carry
offset binary. A read of 256 entries takes about 110 us on the register protocol, so the release run
(top_snapshots.scn) reads 256 entries of each capture and takes the tone
point with 100 tones, which fills the buffer in 162 frames. The model must
still hold every frame of the whole capture.

## Directed tests

Two tests in loss_test.svh cover what the model does not follow, which is a
timed commit after a reference loss with the sync off and an output setting
written while the DAC clock is stopped. Each reference stop is made by holding
ref_clk, and the comb restarts at a flux_sync pulse that the test sends.

`+test=restart-generation` runs nine placements with the sync off. In each,
commit A is timed 30 frames ahead, commit B for frame fb = FRAME_COUNT + 60,
and the reference stops for 8 us at fb - 4 to fb + 4 frames. A sync edge
30 us after its return restarts the comb, and once the new run has passed fb,
commit C is timed 40 frames ahead. From the generation g read before A, the
test requires g + 1 after A, g + 2 and COMMIT_FRAME fb once B is no longer
busy, and g + 3 after C, with COMMIT_FRAME at the target and the late bit
clear each time. The rise of syn_rst is placed against the superframe that
holds fb (before it, inside it, or after it), and every class must occur at
least once.

`+test=loss-settings` runs a loud comb of four tones in offset binary and
stops the reference four times. OUT_CONTROL is written 2 to 4 us into the
stop, and the reference comes back 3 or 8 us after the reply. Every word that
dac_capture takes on the DAC clock edges in the 6 us after the return must be
mid-scale in the format just written, and there must be at least 500 of them.
The writes are the format to two's complement and back, and mute over the
alternating pattern in each format. Before each stop the pins must show
words other than mid-scale, so that the check can fail.

## Domain reset tests

The tests in reset_test.svh reset one domain alone inside traffic that the
reset cuts and judge the result at the pins and registers, with the
specification's Resets table as the rule. Probes of internal signals are used
only to place a reset and to measure where it fell. Every test runs with the
sync off.

A timed release lets the synchronizer's first stages go while its output
register stays forced, so that its hold count runs out, and then lets the
register go right after a clock edge. The reset falls at the next edge, and
the first clock out of reset is the edge after that. Each placement is
measured in the domain's clocks, from that first clock to the clock at which
the logic first sees the transfer at its port, so 0 means that both come in
the same clock. A sweep of placements must hit 0 at least once.

| Domain | Transfer at the port | Rule checked |
|---|---|---|
| rgmii_rx, eth | an ID read at the receive MAC, 17 placements from 2 clocks after the first clock to 14 before it | a frame that starts in the first clock or later gets status 0 and the ID, one that starts 10 clocks or more inside the reset (its start delimiter 3 or more) gets no reply, and one in between gets one of the two |
| eth | a SCRATCH write whose request has reached ctrl | the write takes effect and its reply is lost |
| ctrl (`tb-top-first-clock-ctrl`) | an ID read classified by the packet engine, 15 placements from 8 eth clocks before the first ctrl clock to 6 after it | from the first ctrl clock on the reply has status 0 and the ID, before it status 4 with no data or that normal answer |
| syn | an immediate COMMIT whose request the synthesis side sees, 13 placements from about 40 clocks inside the reset to 1 (P=3) or 4 (P=2) clocks after it | it lands once, with the generation one up, at COMMIT_FRAME 2P or below (P in every run), and not late |
| link_tx | a free-running send whose toggle is seen, 7 placements from 4 clocks inside the reset to 2 after it | a send seen from the first clock on gives one whole frame with the reference contents, one seen in the reset gives none |
| dac_slow | a TEST_WORD write over the fixed-word pattern, 21 placements landing from 16 dac_slow clocks before the first dac_slow clock to 6 after it | after the release the pins carry mid-scale, then the old word only if the first settings transfer was loaded before the write landed, then the new word, and nothing else |
| link_rx | an inbound frame after 59 to 67 idle symbols counted from the first clock, 9 placements | it counts in LINK_FRAMES exactly when 64 or more idle symbols came, and no CRC error or alignment loss is counted |

The other targets cut traffic with a reset of fixed length (32 or 64 clocks).

| Target | Reset and traffic | Checks |
|---|---|---|
| `tb-top-link-cut` | link_tx after 1, 40, 350 and 690 symbols of a 699-symbol frame | the frame stops there, the pins are idle from the fourth clock of the reset, and the next three sends give one whole frame each with the reference contents |
| `tb-top-link-cut` | link_rx after 10, 30, 180 and 350 symbols of an inbound frame | LINK_FRAMES, LINK_CRC_ERRORS and LINK_ALIGN_LOST stay as they were, and the next frame counts |
| `tb-top-ctrl-block` | ctrl after 100 words of a 256-word read block and of a write block | status 4 with no data, ten registers at their reset values, COMMIT_STATUS, COMMIT_FRAME and the link counters at 0, tones 0 to 31 of the shadow table at 0, FRAME_COUNT running on, and the comb at the pins within 3% of its RMS at gain 4096 in two's complement (it measures half that at gain 2048 in offset binary before the reset) |
| `tb-top-syn-landing` | syn at -2, 0.5, P - 0.25 and P + 1 frames from the start of a timed commit's landing superframe fb | the generation is two up from before commit A and COMMIT_FRAME is fb. A reset before the superframe has been read leaves busy set until frame fb of the new run and the DAC silent until then, and a later one gives the loud table from the restart on |
| `tb-top-osc-restart` | osc for 2 us, then syn for 64 clocks | during and after the osc reset ctrl answers and keeps SCRATCH, the synthesis waits for a sync edge and the pins stay mid-scale. Frame 0 comes 66 ctrl clocks after the sync edge, as after a reference loss, and after each restart 4000 DAC words from the first loud one equal those after a reference loss, starting within 256 ns of the same point |

Each target was seen to fail once on a broken expectation: the link_rx
threshold moved to 63 symbols, one reference frequency word flipped, the
WINDOW_LENGTH reset value set to 355, the generation of commit B set one
higher, and one word of the reference restart changed.

### Results

Runs on commit 80d2a5d (release run 4), simulation times measured on 362654e
without the build.

| Target | P=2 | P=3 |
|---|---|---|
| `tb-top-first-clock` | PASS, 6 s | PASS, 7 s |
| `tb-top-first-clock-ctrl` | PASS, 2 s | PASS, 2 s |
| `tb-top-link-cut` | PASS, 2 s | PASS, 2 s |
| `tb-top-ctrl-block` | PASS, 2 s | PASS, 3 s |
| `tb-top-syn-landing` | PASS, 5 s | PASS, 5 s |
| `tb-top-osc-restart` | PASS, 2 s | PASS, 2 s |

On the RTL before 362654e the ctrl placements failed (3 of 62 checks at P=2,
4 at P=3): a read that the packet engine classified 1 or 2 eth clocks after
the first ctrl clock out of reset got status 4, because ctrl's ready reaches
eth through two flops about three eth clocks late. The engine now waits up to
four clocks for it.

### Not checked

The tracking loops are not run in these tests, so two rules have no check at
the top level: that the loops take nothing from an inbound frame closed by a
link_rx reset, and that a ctrl reset clears every loop and its run flags. A
ctrl reset is not placed inside a snapshot capture. The eth, ctrl and
dac_slow ports cannot carry a transfer in the first clock out of reset,
because the sender holds it while it sees the reset (the receive FIFO is
emptied and the receive MAC is held with eth, and the dac_slow settings
transfer waits for ctrl to see the release, the first one being taken in
dac_slow clock 6). For these the first clock is aimed at the MAC input and at
the register write instead. The osc reset has no port transfer of its own
placed at its first clock, and the reference monitor's detection after 64 osc
clocks is not timed.

## Status

The runs below used commit 80d2a5d (runs/tb-top-release-4.md), except the
demodulator model's own check, which CI runs on every commit.

| Run | Result |
|---|---|
| `make tb-top-link` | PASS, 4 runs of top_link_line.scn and link_errors.scn, each failing on its two faults |
| `make tb-top-regs`, `make tb-top-scenario` on basic, bins and comb | PASS at P=2 and P=3 (comb: 210,431 words) |
| `make tb-top-system` on tracking, tracking_comb, link_errors, link_down, refloss, refloss_cutoff, single_tone, window_phase, far_retune, top_link_line, two_frames | PASS at P=2 and P=3, every DAC word and every outbound frame |
| the same on tracking.scn with a reset of each domain (syn, dac_slow, ctrl, eth, rgmii_rx, link_rx, link_tx, osc) | PASS at P=2 and P=3 |
| the same on top_snapshots.scn with a capture at the tone, bin and DAC point | PASS at P=2 and P=3 |
| `make tb-top-commit-replace`, `tb-top-snapshot-offset`, `tb-top-restart-generation`, `tb-top-loss-settings` | PASS at P=2 and P=3 |
| the six domain reset tests above | PASS at P=2 and P=3 |

## Not covered

The reset runs of tracking.scn check the ports and the words that the model
can follow, so nothing is compared with the model after a syn, ctrl or osc
reset there. The domain reset tests above check those resets against the
specification's rules instead, within the limits listed there. Commit requests are placed between the cutoffs
that give the model's landing, except in the two exact-request cases, so
their timing is checked to the window only. Mode switches are found within
the write's round trip plus 1 us. The release run reads 256 snapshot entries per capture, not the whole buffer.
The CRC-to-commit delay is not measured here (the specification derives it
from the model). CLIP_COUNT is not compared with the model. The PLL model
drops its lock as soon as ref_clk stops, so the synthesis reset follows a
reference stop within about 30 ns, and the reference monitor's detection
after 64 osc clocks is never the first cause of a restart at the top level.
The scenario test sets the capture's format from time 0, so a scenario that
writes offset binary (fixed_word.scn, not in CI) trips the reset monitor at
power-up.
