Comb synthesizer interfaces
===========================

The card is controlled over Gigabit Ethernet with a small UDP register
protocol. Registers are 32 bits wide, addressed by word, and live in the
control clock domain (ctrl, 62.5 MHz) unless the table says otherwise.

Ethernet
--------

The MAC answers ARP requests for its IP address, ICMP echo requests, and UDP
datagrams to port 4660. Frames to other addresses or ports are dropped. The
defaults are MAC 02:12:34:56:78:9a and IP 192.0.2.10, set by top-level
parameters.

Register protocol
~~~~~~~~~~~~~~~~~

A request datagram starts with a 12-byte header in network byte order,
followed by data words for a write. The reply goes to the sender's MAC, IP and
port and carries the same header with the reply bit set, the status, and the
data words for a read.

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

A count above 1 is a block transfer at consecutive addresses. Words are
applied and read in address order, one at a time, so a block that runs over a
register with a side effect (COMMIT, CLIP_COUNT) triggers it once per word.

==========  ==================================================================
Status      Meaning
==========  ==================================================================
0           done
1           unknown opcode, nothing done
2           count 0, count above 256, or a write whose length does not match N
3           an address in the block is not mapped; nothing is written and a
            read returns no data
4           the control domain is in reset; nothing is done
==========  ==================================================================

Register map
------------

=========  ===============  ======  =======  ========================================
Address    Name             Access  Reset    Fields and effect
=========  ===============  ======  =======  ========================================
0x0000     ID               R       see     0x434D4253
0x0001     BUILD            R       see     [7:0] P, [15:8] register map version (1)
0x0002     OUT_CONTROL      RW      0       [1:0] mode: 0 comb, 1 single tone,
                                            2 test pattern, 3 mute; [2] offset
                                            binary; [5:4] pattern: 0 ramp,
                                            1 alternating, 2 fixed word
0x0003     OUT_GAIN         RW      4096    [15:0] G, 4096 is unity
0x0004     TEST_WORD        RW      0       [13:0] I word, [29:16] Q word
0x0005     CLIP_COUNT       R, W    0       samples with I or Q limited; any
                                            write clears it
0x0006     STATUS           R       --      [0] PLL locked, [1] reference present,
                                            [2] output muted, [3] link up
0x0007     FRAME_COUNT      R       0       frame the tone stage is computing
0x0008     COMMIT           W       --      [23:0] target frame, [31] timed;
                                            a write starts a commit
0x0009     COMMIT_STATUS    R       0       [0] busy, [1] last commit was late,
                                            [15:8] generation of the last commit
0x000A     COMMIT_FRAME     R       0       frame at which the last commit landed
0x000B     SCRATCH          RW      0       no effect
0x1000+8t  TONE_FREQ(t)     RW      0       F, 32-bit two's complement
0x1001+8t  TONE_PHASE(t)    RW      0       initial phase
0x1002+8t  TONE_AMP(t)      RW      0       [15:0] A
0x1003+8t  TONE_IQ(t)       RW      0       [31:16] delta, [15:0] gamma
0x1004+8t  TONE_CONTROL(t)  RW      0       [0] enable
=========  ===============  ======  =======  ========================================

Tone registers t = 0 to 127 write the shadow table and read it back. They
reach the tones only through a commit. Addresses 0x1005+8t to 0x1007+8t are
reserved for the tracking loop settings and read as 0. Output settings take
effect in the DAC slow clock domain within 1 us of the write, at a sample
boundary, and both words of a sample always use one setting.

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
two writes to one register in one block    applied in address order
register access while ctrl is in reset     status 4, nothing done
=========================================  ====================================

Pins
----

The pin and bank plan is given in the top-level constraint file and repeated
here once it is fixed.
