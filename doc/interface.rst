Comb synthesizer interfaces
===========================

The card is controlled over Gigabit Ethernet with a small UDP register
protocol. Registers are 32 bits wide, addressed by word, and live in the
control clock domain (ctrl, 62.5 MHz) unless the table says otherwise.

Ethernet
--------

The MAC answers ARP requests for its IP address, ICMP echo requests, and UDP
datagrams to port 4660. The PHY is held in reset (phy_reset_n low) for 10 ms
after configuration, and no later domain reset resets it again. Frames to
other addresses or ports are dropped. So are IPv4 frames that carry header
options, are fragments, fail the header checksum, give an IP or UDP length
beyond the end of the frame or are sent to the broadcast MAC, while the length
of the preamble is not checked. The defaults are MAC 02:12:34:56:78:9a and IP
192.0.2.10, set by top-level parameters.

Register protocol
~~~~~~~~~~~~~~~~~

A request datagram starts with a 12-byte header in network byte order,
followed by data words for a write. The reply goes from port 4660 to the
sender's MAC, IP and port and carries the same header with the reply bit set,
the status, and the data words for a read.

=======  =====  ==============================================================
Offset   Bytes  Field
=======  =====  ==============================================================
0        2      sequence number, echoed
2        1      opcode: 1 read, 2 write; the reply sets bit 7
3        1      status in the reply (0 in a request)
4        4      first word address
8        2      word count N, 1 to 256
10       2      reserved, 0
12       4*N    data words, big-endian (write request, read reply)
=======  =====  ==============================================================

The card serves one request at a time, in order of arrival, and holds up to
4 KB of received frames. A frame that does not fit is dropped whole, so a
host should keep no more than two full-size requests in flight. A request
takes about 1.6 us plus 0.2 us per word. The reply echoes the request header
with bit 7 of the opcode set and the status filled in, the IP identification
of the request, TTL 64 and a UDP checksum of 0. The card does not check the
UDP checksum of a request. A read may carry extra payload bytes, which are
ignored. A write must be exactly 12 + 4N bytes long.

A count above 1 is a block transfer at consecutive addresses. Words are
applied and read in address order, one at a time, so a block that runs over a
register with a side effect (COMMIT, CLIP_COUNT) triggers it once per word.

When several statuses apply, the first in the table below is given. A
request with any status other than 0 has no effect.

==========  ==================================================================
Status      Meaning
==========  ==================================================================
0           done
1           unknown opcode, nothing done
2           count 0, count above 256, or a write whose length does not match N
3           an address in the block is not mapped; nothing is written and a
            read returns no data
4           the control domain is in reset, or was reset during the block;
            nothing is done, and words applied before the reset are undone
            by it (except a CLIP_COUNT clear already sent)
==========  ==================================================================

Register map
------------

==========  ================  ======  ======  ========================================
Address     Name              Access  Reset   Fields and effect
==========  ================  ======  ======  ========================================
0x0000      ID                R       see     0x434D4253
0x0001      BUILD             R       see     [7:0] P, [15:8] register map version (2)
0x0002      OUT_CONTROL       RW      0       [1:0] mode: 0 comb, 1 single tone,
                                              2 test pattern, 3 mute; [2] offset
                                              binary; [5:4] pattern: 0 ramp,
                                              1 alternating, 2 fixed word,
                                              3 mid-scale
0x0003      OUT_GAIN          RW      4096    [15:0] G (see Output stage in the specification)
0x0004      TEST_WORD         RW      0       [13:0] I word, [29:16] Q word
0x0005      CLIP_COUNT        R, W    0       samples with I or Q limited; any
                                              write clears it
0x0006      STATUS            R       --      [0] PLL locked, [1] reference present,
                                              [2] output muted, [3] link up. [2] is 1
                                              during a reference loss or a dac_slow
                                              reset, for output frames 0 to 10 after
                                              a synthesis reset, in mute mode and
                                              in test pattern 3, and 0 otherwise,
                                              also in comb mode with no tone running
0x0007      FRAME_COUNT       R       0       first frame of the superframe the tone
                                              stage is computing
0x0008      COMMIT            W       --      [23:0] target frame, [31] timed;
                                              a write starts a commit
0x0009      COMMIT_STATUS     R       0       [0] busy, [1] last commit was late,
                                              [15:8] generation of the last commit
0x000A      COMMIT_FRAME      R       0       frame at which the last commit landed
0x000B      SCRATCH           RW      0       no effect
0x0010      SINGLE_FREQ       RW      0       single-tone F
0x0011      SINGLE_AMP        RW      0       [15:0] A
0x0012      SINGLE_IQ         RW      0       [31:16] delta, [15:0] gamma
0x0020      SYNC_CONTROL      RW      0       [0] sync enable
0x0021      SYNC_DELAY        RW      0       [15:0] control clocks
0x0022      WINDOW_LENGTH     RW      354     [15:0] control clocks; a smaller value
                                              is stored as 354
0x0030      LINK_STATUS       R       0       [0] aligned, [1] up. While the forwarded
                                              link clock is stopped, [0] keeps its
                                              last value and [1] is 0
0x0031      LINK_CRC_ERRORS   R, W    0       inbound frames with a bad CRC; any
                                              write clears it
0x0032      LINK_ALIGN_LOST   R, W    0       losses of alignment; any write
                                              clears it
0x0033      LINK_FRAMES       R       0       good inbound frames
0x0040      SNAP_CONTROL      RW      0       [1:0] point: 0 tone, 1 bin, 2 DAC;
                                              [5:4] trigger: 0 software, 1 sync,
                                              2 CRC error, 3 clip; writing [8] = 1
                                              arms, writing [9] = 1 with [8] = 0
                                              aborts; [9:8] read as 0
0x0041      SNAP_SELECT       RW      0       [6:0] first tone, [15:8] tone count
0x0042      SNAP_STATUS       R       0       [0] armed, [1] done, [2] capturing,
                                              [30:16] entries of the finished capture
0x0043      SNAP_FRAME        R       0       first frame of the finished capture
                                              (tone and bin points)
0x1000+8t   TONE_FREQ(t)      RW      0       F, 32-bit two's complement
0x1001+8t   TONE_PHASE(t)     RW      0       initial phase
0x1002+8t   TONE_AMP(t)       RW      0       [15:0] A
0x1003+8t   TONE_IQ(t)        RW      0       [31:16] delta, [15:0] gamma
0x1004+8t   TONE_CONTROL(t)   RW      0       [0] enable, [1] loop enable
0x1005+8t   TONE_LOOP(t)      RW      0       [15:0] Kp, [31:16] Ki, both signed
0x1006+8t   TONE_LIMIT(t)     RW      0       [26:0] offset limit L
0x10000+2e  SNAP_DATA(e)      R       --      entry e of the capture buffer, two
                                              words (see below)
==========  ================  ======  ======  ========================================

Writes to read-only registers (ID, BUILD, STATUS, FRAME_COUNT, COMMIT_STATUS,
COMMIT_FRAME, LINK_STATUS, LINK_FRAMES, SNAP_STATUS, SNAP_FRAME, SNAP_DATA)
and to the reserved tone word 0x1007+8t are ignored with status 0. COMMIT
and the reserved tone word read as 0. Unused bits of a register read as 0.
Any address not in the table answers with status 3, and so does a block that
runs out of the range it starts in.

Tone registers t = 0 to 127 write the shadow table and read it back. They
reach the tones only through a commit, which also copies the loop settings
(TONE_LOOP, TONE_LIMIT and the loop enable) to the tracking loops. Output
settings, the single-tone settings included, take effect in the DAC slow
clock domain within 1 us of the write, at a sample boundary, and both words
of a sample always use one setting. A write made during a dac_slow reset or
a reference loss is in force from the first word that the DAC latches after
it.

The minimum window of 354 control clocks is one frame plus twice the settling
guard of 161 clocks (see Sync window and commit events in the specification).
It is a parameter of the register file, and BUILD does not report it.

Snapshot read-out
~~~~~~~~~~~~~~~~~

A capture is set up in SNAP_SELECT and SNAP_CONTROL and started by a write
with the arm bit. SNAP_STATUS then shows armed until the trigger comes,
capturing until the buffer is full, and done afterwards. The point, trigger
and tone range are taken at the arm, so later writes to SNAP_CONTROL or
SNAP_SELECT without the arm bit change only what the registers read. The
specification (section Snapshots) says which value lands in which entry.

Entry e is read as two words. Word 0x10000+2e holds bits 31 to 0 of the
36-bit entry, and word 0x10001+2e holds bits 35 to 32 in [3:0] and, at the
bin point, the exponent e of the entry's frame in [12:8] (5-bit signed). A
block read of 256 words returns 128 entries. Until a capture is done, every
SNAP_DATA word reads as 0 with status 0.

=================  =============================================================
Point              Entry bits
=================  =============================================================
tone, bin          [35:18] real part, [17:0] imaginary part, 18-bit signed
DAC                [31:18] I word, [13:0] Q word, as sent on the pins (offset
                   binary when OUT_CONTROL[2] is set), other bits 0
=================  =============================================================

For example, a tone-point entry with u = (-3, 5) is 0xFFFF40005, so word 0
reads 0xFFF40005 and word 1 reads 0x0000000F.

Where requests meet
-------------------

=========================================  ====================================
Case                                       Outcome
=========================================  ====================================
shadow write while a commit copies         the copy takes the shadow as it is
                                           word by word, so a write during a
                                           copy may or may not be in it; write
                                           before COMMIT and wait for busy = 0
COMMIT while busy                          the request is held and the last one
                                           wins; it starts when busy clears
COMMIT with SYNC_CONTROL[0] set            the copy starts at once and the
                                           request lands at the first commit
                                           event whose cutoff comes after the
                                           copy has finished; a later COMMIT
                                           replaces one that waits
two writes to one register in one block    applied in address order
register access while ctrl is in reset     status 4, nothing done
SNAP_DATA read while not done              0, status 0; the buffer is read only
                                           after the synchronized done flag
arm while armed, capturing or done         the capture in progress stops, the
                                           new settings are taken and the unit
                                           is armed again; the buffer contents
                                           are lost
abort while armed, capturing or done       the capture stops and nothing is
                                           armed; abort while idle has no effect
arm and abort in one write                 arm
trigger while capturing or done            ignored
WINDOW_LENGTH written below the minimum    the minimum is stored and read back
LINK_CRC_ERRORS cleared as an error comes  the order is free; the count is then
                                           0 or 1
=========================================  ====================================

Pins
----

Every port of the top level has exactly one pin on the LFE5U-85F in CABGA554.
An LVDS port is placed on the true pin (A) of a pair, and its complement is
the B pin of the same pair. Banks 1, 2, 3, 6 and 7 run at 2.5 V and bank 0 at
3.3 V. The 15 DAC pairs span two banks: data bits 0 to 6 are in bank 7, and
the DAC clock and bits 7 to 13 are in bank 6, each bank with its own edge
clock. The reference clock enters on the upper-left PLL input, the link
receive clock on PCLKT3_1 and the RGMII receive clock on PCLKT1_0.

Between frames the outbound link pairs carry the idle symbol, and the
forwarded link clock leaves from the 90 degree PLL output (specification,
Demodulator link). ``flow/pinplan.py`` checks the plan against the device database and writes
the constraint file from it.

The FPGA adds no delay on the RGMII pins. TXC leaves edge-aligned with TXD
and TX_CTL from the same kind of DDR output register (ODDRX1F), and RXD and
RX_CTL are captured on RXC as they arrive. The PHY must therefore add both
clock delays itself (RGMII-ID). mdc is held low and mdio is never driven, so
the PHY's straps must select that mode.

led[0] is high while the PLLs are locked and the reference is present, and
led[1] toggles every 2^26 synthesis clocks (0.54 s at P=2) while the
synthesis runs. led[2] is high while the RGMII receive clock is present, and
led[3] shows STATUS[2] (output muted).

===============  ===  ====  ============  =========
Port             Pin  Bank  I/O standard  Direction
===============  ===  ====  ============  =========
ref_clk          C2   7     LVDS          input
dac_data[0]      D4   7     LVDS          output
dac_data[1]      D2   7     LVDS          output
dac_data[2]      F2   7     LVDS          output
dac_data[3]      F5   7     LVDS          output
dac_data[4]      J6   7     LVDS          output
dac_data[5]      K5   7     LVDS          output
dac_data[6]      K4   7     LVDS          output
dac_clock        H3   6     LVDS          output
dac_data[7]      K2   6     LVDS          output
dac_data[8]      L2   6     LVDS          output
dac_data[9]      N1   6     LVDS          output
dac_data[10]     P4   6     LVDS          output
dac_data[11]     R4   6     LVDS          output
dac_data[12]     V4   6     LVDS          output
dac_data[13]     W4   6     LVDS          output
link_tx_data[0]  D23  2     LVDS          output
link_tx_clk      D25  2     LVDS          output
link_tx_data[1]  F25  2     LVDS          output
link_tx_data[2]  F22  2     LVDS          output
link_rx_clk      H24  3     LVDS          input
link_rx_data[0]  K25  3     LVDS          input
link_rx_data[1]  L25  3     LVDS          input
link_rx_data[2]  N26  3     LVDS          input
flux_sync        P21  3     LVCMOS25      input
rgmii_rx_clk     D13  1     LVCMOS25      input
rgmii_rxd[0]     C13  1     LVCMOS25      input
rgmii_rxd[1]     C14  1     LVCMOS25      input
rgmii_rxd[2]     B13  1     LVCMOS25      input
rgmii_rxd[3]     B14  1     LVCMOS25      input
rgmii_rx_ctl     A14  1     LVCMOS25      input
rgmii_tx_clk     A15  1     LVCMOS25      output
rgmii_txd[0]     D16  1     LVCMOS25      output
rgmii_txd[1]     E16  1     LVCMOS25      output
rgmii_txd[2]     B16  1     LVCMOS25      output
rgmii_txd[3]     C16  1     LVCMOS25      output
rgmii_tx_ctl     A16  1     LVCMOS25      output
phy_reset_n      A17  1     LVCMOS25      output
mdc              B17  1     LVCMOS25      output
mdio             C17  1     LVCMOS25      inout
led[0]           E8   0     LVCMOS33      output
led[1]           D8   0     LVCMOS33      output
led[2]           D9   0     LVCMOS33      output
led[3]           C9   0     LVCMOS33      output
===============  ===  ====  ============  =========
