Comb synthesizer specification
==============================

The card makes up to 128 tones in the 250 MS/s complex band of a dual 14-bit
I/Q DAC. Every tone is computed once per frame of a 256-bin, twice-oversampled
polyphase synthesis bank and written into its bin, or into two neighbouring
bins while it crosses between them. An inverse FFT and a 1535-tap polyphase
filter turn each frame of bins into 128 output samples. All arithmetic is
defined frame by frame, so the output words do not depend on P, the number of
samples the hardware handles per synthesis clock. Grade 8 runs P=2 at 125 MHz
and grade 7 runs P=3 at 83.333 MHz, and both must give the same words.

The integer model in ``model/`` implements this document and is the reference
for every DAC word. Where this text and the model disagree, that is a defect
in one of them and is fixed, never waived.

Main figures
------------

=============================  ===============================================
Quantity                       Value
=============================  ===============================================
Output rate fs                 250 MS/s complex, band -125 MHz to +125 MHz
Bins M                         256, spaced fs/M = 976.5625 kHz
Hop R                          128 samples, one frame every 512 ns
Prototype filter               1535 taps at positions 1 to 1535, centred on 768
Samples per synthesis clock P  2 at grade 8 (125 MHz), 3 at grade 7 (83.333 MHz)
Superframe                     P frames in exactly 128 synthesis clocks
Commit grain                   one frame at both grades
Tone frequency word F          32-bit two's complement, LSB fs/2^32 = 0.0582 Hz
Tone phase                     32 bits, LSB 2^-32 turn
I/Q phase correction delta     16-bit signed, LSB 2^-16 turn (0.0055 degree)
I/Q gain correction gamma      16-bit signed, LSB 2^-16
Amplitude A                    16-bit unsigned
Crossing threshold             0.5625 bin (1/16 bin past the bin edge)
Crossfade and fade length      16 frames (8.192 us)
Ordinary step limit            1/32 bin (2^19 LSB of F)
DAC words                      14 bits, I and Q
=============================  ===============================================

One bin is 2^24 LSB of F. Bin b has its centre at F = b * 2^24, with b taken
modulo 256, so bin 128 is also bin -128 and holds both band edges.

Frames and sample numbering
---------------------------

Frames are numbered from 0, the first frame computed after the synthesis
domain leaves reset. Frame m is the set of tone values taken at output sample
m*R. Output sample n = p*R + r (0 <= r < R) belongs to output frame p and is
built from the inverse transforms of frames p-11 to p.

The P engines of each unit run in lockstep on one superframe, frames S to
S+P-1 with S a multiple of P. Engine e always handles frame S+e. A superframe
takes exactly 128 synthesis clocks at both grades, which is what keeps the
tone stage at one tone per clock.

Frame 0 begins with the synthesis clock edge at which syn_rst falls. On the
control clock, frame 0 starts at the control clock edge nearest to it. That
edge begins control clock 0, and frame b starts at control clock 32b.
When the synthesis edge lies exactly halfway between two control edges,
clock 0 starts at the earlier one at P=2 and at the later one at P=3. The
control domain's frame grid (see Sync window and commit events) follows this
definition, and the top-level testbench finds frame 0 the same way. For
example, at power-up in the testbench syn_rst falls 8 ns after a control
edge at P=2, halfway, so that edge starts clock 0. At P=3 it falls 12 ns
after one, and clock 0 starts at the next edge, 4 ns later.

The grid resolves whole control clocks, while the DAC words follow the
synthesis clock. At P=2 every other synthesis edge is a control edge and the
reset synchronizer has a fixed length, so syn_rst falls halfway into a
control clock at every start in the testbench. At P=3 the two clocks share
an edge only every 48 ns. After a restart syn_rst falls 4 ns before, on, or
4 ns after the edge that starts clock 0, depending on the phase of the
release against the synthesis clock, and at power-up it may also fall
halfway. The DAC words of a run that starts after a reference loss can
therefore lie up to three samples from where the first run's timing puts
them.

The output stage is muted for output frames 0 to 10, because the filter
memories still hold data from before the reset. Frame 11 is the first with a
full history.

Tone stage
----------

Each tone has a persistent state that the tone stage reads once per
superframe and writes back once. For every frame f it applies, in this order,
the host change rule, the crossing rule, the output arithmetic and the state
advance below. The hardware evaluates the P frames of a superframe in its P
engines, and the result must equal P applications of the frame rule.

Tone state
~~~~~~~~~~

==========  ======  ===========================================================
Field       Bits    Meaning
==========  ======  ===========================================================
en          1       tone is running
phi         32      phase at the start of the frame
freq        32      applied frequency F used for this frame
home        8       home bin, modulo 256
a, b        16, 16  applied amplitude terms, see below
delta       16      applied I/Q phase correction
cross       5       0 when not crossing, else crossfade frame 1 to 16
dir         1       crossing direction, 0 up (home+1), 1 down (home-1)
fade        2       0 none, 1 fading out, 2 fading in
fcount      5       fade frame 1 to 16
gen         8       generation of the host table last applied, or invalid
offset      29      loop offset that the latest commit event gave the tone
==========  ======  ===========================================================

The offset always equals the committed offset of Tracking loops, because
both change only for a tone that does not fade and both are cleared at a
far-retune switch, so the tone stage keeps one field.

After a reset of the synthesis domain every tone has ``en`` = 0 and ``gen``
invalid, so every tone applies the active host table at frame 0 as a fresh
start. This is how the comb restarts from its programmed initial phases.

Host table and generation
~~~~~~~~~~~~~~~~~~~~~~~~~

The host writes a shadow table (see Tone control). A commit copies it into
the host table that the tone stage reads and makes that copy active from a
chosen frame on. Each commit increments an 8-bit generation G. For frame f,
T(f) denotes the table active at f and G(f) its generation. An entry holds
``en``, ``freq``, ``phase`` (the initial phase), ``a``, ``b`` and ``delta``.
The amplitude terms are formed once per commit from the host's A and gamma:

.. code-block:: text

   a = (A * (65536 + gamma) + 65536) >> 17
   b = (A * (65536 - gamma) + 65536) >> 17

so gI = 1 + gamma/65536, gQ = 1 - gamma/65536, a = A*gI/2 and b = A*gQ/2,
each rounded to nearest. All shifts in this document are arithmetic shifts
right (floor division by the power of two).

Host change rule
~~~~~~~~~~~~~~~~

A tone is *free* in frame f when ``cross`` = 0 and ``fade`` = 0 at the start
of f. If the tone is free and ``gen`` differs from G(f), the change is applied
in frame f. With D = T(f).freq + offset - freq taken as a 32-bit signed
difference:

====================================  ========================================
Case                                  Action in frame f
====================================  ========================================
T(f).en = 0                           en = 0, gen = G(f)
en = 0 or gen invalid, T(f).en = 1    start: en = 1, phi = T(f).phase,
                                      freq = T(f).freq + offset,
                                      home = bin(freq), a, b, delta from
                                      T(f), gen = G(f)
\|D\| <= 2^19 (ordinary step)         freq = T(f).freq + offset, a, b,
                                      delta from T(f), gen = G(f)
\|D\| > 2^19 (far retune)              fade = 1, fcount = 1, nothing else
====================================  ========================================

where bin(F) = ((F + 2^23) >> 24) mod 256. A tone that is not free keeps its
pending change until the first frame in which it is free, and then applies
the table that is active in that frame, so a later commit overrides an
earlier one that never got applied. During a far retune nothing is applied
until the fade-in has ended.

Far retune
~~~~~~~~~~

Fade-out frames are fcount = 1 to 16 with fade = 1. The frame after fade-out
frame 16 is the switch frame. At its start the tone takes T of that frame
exactly as a start would, except that ``phi`` is carried over, and it becomes
fade-in frame 1 (fade = 2, fcount = 1). If that table disables the tone, the
tone stops (en = 0, fade = 0) instead. Fade-in frames run to fcount = 16, and
the next frame is free. Neither crossings nor host changes start while
fade is not 0.

Crossing rule
~~~~~~~~~~~~~

After the host change rule, a running tone that is free starts a crossing in
frame f when its offset from the home bin's centre exceeds 0.5625 bin:

.. code-block:: text

   offset = (freq - sext8(home) * 2^24) as 32-bit signed
   offset >  9437184  ->  cross = 1, dir = up
   offset < -9437184  ->  cross = 1, dir = down

Frame f is then crossfade frame 1. The crossfade runs to frame 16 whatever the
frequency does meanwhile, and in the frame after crossfade frame 16 the home
bin is home+1 (up) or home-1 (down) and cross = 0. A reversal mid-crossing
therefore completes the crossing and the tone stays in the new bin unless it
is again more than 0.5625 bin from that bin's centre.

Weight table
~~~~~~~~~~~~

Crossfades and fades use one 16-entry table of 16-bit unsigned weights,
alpha(j) = floor(65536 * (1 - cos(pi*j/17)) / 2 + 0.5) for j = 1 to 16:

.. code-block:: text

   558 2213 4908 8552 13021 18162 23801 29745
   35791 41735 47374 52515 56984 60628 63323 64978

Sine lookup
~~~~~~~~~~~

Both lookups share a quarter-wave table of 2048 17-bit unsigned words,

.. code-block:: text

   Q[i] = min(131071, floor(131072 * sin(2*pi*(i + 0.5)/8192) + 0.5)),  i = 0..2047

The half-step offset makes the table its own mirror, so Q[2047-i] is the
cosine at the centre of entry i. A 32-bit phase theta is split into the
quadrant qd = theta[31:30], the index i = theta[29:19] and the fraction
fr = theta[18:0]. First-order interpolation about the entry centre gives

.. code-block:: text

   s0 = Q[i]                 c0 = Q[2047 - i]
   d  = (fr >> 3) - 32768                            16-bit signed
   t  = (d * 51472 + 2^17) >> 18                     angle, LSB 2^-24 rad
   s1 = s0 + ((t * c0 + 2^23) >> 24)
   c1 = c0 - ((t * s0 + 2^23) >> 24)

   qd = 0: (C, S) = ( c1,  s1)      qd = 1: (C, S) = (-s1,  c1)
   qd = 2: (C, S) = (-c1, -s1)      qd = 3: (C, S) = ( s1, -c1)

with 51472 = round(2*pi*2^13). (C, S) approximates 131072 * e^(j*theta)
within 1.01 LSB. The Taylor error is below 0.01 LSB, the table rounding and
the rounding of the interpolation product are below 0.5 LSB each, and the
four entries clipped to 131071 are up to 0.99 LSB low. 1 LSB is 4.4e-4
degree of phase.

Output arithmetic
~~~~~~~~~~~~~~~~~

A running tone in frame f looks up (C1, S1) at theta = phi and (C2, S2) at
theta = phi + delta * 2^16 (modulo 2^32), then forms

.. code-block:: text

   p = ((a*C1 + 2^16) >> 17,  (a*S1 + 2^16) >> 17)
   q = ((b*C2 + 2^16) >> 17,  (b*S2 + 2^16) >> 17)
   u = p + q          v = p - q              (component-wise, 18-bit signed)

A tone that is not running has u = v = 0. The corrected tone is
I = A*gI*cos(phi) and Q = A*gQ*sin(phi + delta), which is exactly u at +f
plus conj(v) at -f. The bin assembler places conj(v) in the mirror bin.

Weighting. With c the weight for the frame and m = (c*w + 2^15) >> 16 for
each component w of u and of v:

=====================  ================  =========================  ==========
Frame                  c                 bin home                   other bin
=====================  ================  =========================  ==========
ordinary               none              u, v                       none
crossfade frame j      alpha(j)          u - m, v - m               m (u and v)
fade-out frame j       alpha(17 - j)     m (u and v)                none
fade-in frame j        alpha(j)          m (u and v)                none
=====================  ================  =========================  ==========

The other bin is home+1 for dir = up and home-1 for dir = down. Splitting by
subtraction keeps the two parts of a crossing tone summing exactly to u.

State advance
~~~~~~~~~~~~~

At the end of frame f: phi += freq * 128 (modulo 2^32), using the freq of
frame f. The crossing and fade counters advance and finish as described
above. A commit of a new frequency at frame c therefore leaves the phase of
frame c unchanged and uses the new frequency from frame c to c+1 on, which is
the rule phi_e = Phi + R*(min(e,c)*F_old + max(0,e-c)*F_new) of the
superframe engines.

Bin assembler
-------------

For each frame the bin assembler sums every tone's home-bin and other-bin
parts into two accumulators per bin, U[k] for the u parts and V[k] for the v
parts, exactly (25-bit signed, no rounding). Addition is exact, so the order
in which tones arrive does not matter.

The inverse FFT and the filter carry 18-bit data, which is what one
MULT18X18D takes. A fixed scale that leaves room for 128 tones at full
amplitude in phase would leave a lone tone about 9 bits, and its rounding
would then show as a fixed phase error of 0.07 degree, seven times the
phase bar. Each frame therefore gets its own exponent e (block floating
point). While a frame's beats arrive, the bin assembler sums the magnitudes
of all their parts,

.. code-block:: text

   S = sum over beats of |Re| + |Im| of u and v in the home bin,
       and in the other bin where it is valid                         25-bit unsigned
   e = the smallest integer in -8..8 with S <= 130048 * 2^e

S bounds the sum of \|Re X\| + \|Im X\| over the frame's bins, so e keeps every
node of the inverse FFT inside 18 bits. The read-out forms

.. code-block:: text

   X[k]  = U[k] + conj(V[(256 - k) mod 256])
   Xs[k] = ds(Re X[k], e, d) + j*ds(Im X[k], e, d')         18-bit signed

   ds(v, s, d) = (v + (d mod 2^s)) >> s   for s > 0
   ds(v, s, d) = v * 2^(-s)               for s <= 0

and delivers Xs with e to the inverse FFT. Bins 0 and 128 are their own
mirrors. A lone tone at full amplitude gets e = 0 and keeps 17 bits, and a
quiet frame is shifted up, so the rounding that follows is always relative to
the frame's own size.

A loud comb takes e = 7 or 8 and leaves each tone about 9 bits in Xs. When the
comb repeats from frame to frame (tones on bin centres, for example) a plain
rounding would give every tone a fixed error on its own frequency, up to
0.08 degree of phase. The rounding is therefore dithered, which makes its
error unbiased and spreads it as noise. The dither of read-out beat k
(carrying bins k and k+128) of frame f is a function of f and k alone, so it
does not depend on P:

.. code-block:: text

   z = (((f mod 2^25) << 7) | k) xor 0x9E3779B9
   three times:  z ^= (z << 13) mod 2^32;  z ^= z >> 17;  z ^= (z << 5) mod 2^32

   bin k:      d = z[7:0] for Re,    d' = z[15:8] for Im
   bin k+128:  d = z[23:16] for Re,  d' = z[31:24] for Im

The polyphase filter below uses the plain rounding

.. code-block:: text

   rs(v, s) = (v + 2^(s-1)) >> s   for s > 0
   rs(v, 0) = v

The hardware accumulates X directly, which is the same exact sum: a beat adds
u to X[b] and conj(v) to X[-b] for its home bin and, where valid, for its
other bin, and bins 0 and 128 take u + conj(v) in one slot. Word w (0 to 127)
holds X[w] and X[-w], with word 0 holding X[0] and X[128], in 26-bit slots.
Two sets of banks alternate by frame, and each set has an even and an odd
bank, so the two bins of a crossing tone (always of opposite parity) never
meet in one bank. That is four banks of 64 words by 104 bits.

A word is read at stage 0 and the sum is written back from stage 2, so a
write lands two clocks after its read. The two operations ahead in the same
bank are forwarded from stages 3 and 4 to a new read of the same word, which
covers any two tones in one bin, a crossing tone followed by a tone in its
second bin, and the patterns k, j, k and k, j, j', k. A touched flag per word,
cleared by the first operation of a frame, replaces a clearing sweep and also
keeps stale contents out after a reset. The read-out of a frame reads both
banks of its set every clock and ends exactly when the next-but-one frame
reaches that set. A frame is the 128 clocks from its first beat, frames come
at least 128 clocks apart, and out_first follows in_first by 138 clocks.
S cannot exceed 130048 * 2^8 for any register contents (see Headroom), and
the hardware would take e = 8 if it did.

Inverse FFT
-----------

Each frame's 256 values Xs are transformed without scaling,
x[d] = sum_k Xs[k] * e^(+j*2*pi*k*d/256). The rounding is defined by a radix-4
decimation-in-frequency flow graph of four stages. At stage s (s = 1 to 4) the
data form 4^(s-1) independent blocks of length L = 256/4^(s-1). In a block
with inputs z[0..L-1], for n = 0..L/4-1 and k = 0..3:

.. code-block:: text

   y_k[n] = sum_{q=0..3} z[n + q*L/4] * j^(q*k)           exact
   out_k[n] = rot(y_k[n], n*k*4^(s-1))                     stages 1 to 3
   out_k[n] = y_k[n]                                        stage 4

The four outputs out_k form the sub-block for output digit k. After stage 4
the value for block digits (k1, k2, k3, k4), stage 1 first, is x[d] with
d = k1 + 4*k2 + 16*k3 + 64*k4. The rotation by twiddle index m uses

.. code-block:: text

   Wr = floor(65536*cos(2*pi*m/256) + 0.5)    Wi = floor(65536*sin(2*pi*m/256) + 0.5)
   rot(z, m) = ((Re z*Wr - Im z*Wi + 2^15) >> 16,  (Re z*Wi + Im z*Wr + 2^15) >> 16)

Rotations by m = 0 and m = 64 are exact with this rounding, so the hardware
may skip them. Any radix-2^2 or radix-4 pipeline gives the same words as long
as it rotates at exactly these points by these values. All nodes are 18-bit
signed (see Headroom). The frame's exponent e passes through unchanged.

The hardware is a radix-2^2 pipeline of eight radix-2 butterflies on two
lanes with delay commutators of 64, 32, 16, 8, 4, 2 and 1 between them. Each
rotation uses three multipliers on the 18-bit operands, with (a+b)/2 and the
dropped bit added back, which keeps the product exactly (sum + 2^15) >> 16.
Stage 3 needs one real rotation per clock on average and shares one rotator
between the lanes. That rotator only meets W^16, W^32, W^48, W^96 and W^144,
which have three distinct magnitudes, so it forms its constant products by
shifts and adds with the same rounding and uses no multiplier (12
MULT18X18D per engine). Beat t of the output carries x[d] on lane a and x[d+128]
on lane b, with d the 7-bit reversal of t, and out_first follows in_first by
174 clocks. Frames back to back, or separated by 5 clocks or more, are
handled; a gap of 1 to 4 clocks is not allowed, because the shared rotator
would still be working on the previous frame.

Polyphase filter
----------------

The prototype h[d], d = 0..1535, is a linear-phase low-pass filter with
h[0] = 0 and h[768 - i] = h[768 + i]. Its passband reaches 0.625 bin, where a
tone still carries weight, and its stopband starts at 1.375 bin, where the
image of a tone at 0.625 bin falls after the hop of two bins. The taps are
designed by weighted least squares with Lawson reweighting (40 passes), which
drives both bands close to equiripple, with the DC gain set to the hop, 128.
They are then quantized as h = floor(65536*g + 0.5) to 18-bit signed.
``model/prototype.py`` is the generator and writes ``rtl/pfb/prototype.hex``,
which both the model and the RTL read.

=======================================  =========================
Property of the quantized prototype      Value
=======================================  =========================
passband deviation, 0 to 0.625 bin       below -70 dB (0.003 dB)
stopband, 1.375 bin and beyond           below -83.7 dB
centre tap h[768]                        64125
largest sum of \|h[i*128 + r]\| over i    1.8136 * 65536
=======================================  =========================

A Kaiser-windowed sinc of the same length (beta 8, cutoff at one bin) only
reaches -53 dB at 1.375 bin, so it fails the spur bar for tones near the
crossing threshold. The group delay is 768 = 3M samples, a whole number of
FFT lengths, so the phase a tone gets does not depend on its bin. Output
sample n = p*R + r is

.. code-block:: text

   E   = max of e_{p-i} over i = 0..11
   x'  = rs(x_{p-i}[(i*128 + r) mod 256], E - e_{p-i})          I and Q
   acc = sum_{i=0..11} h[i*128 + r] * x'                         35-bit signed
   y   = rs(acc, 17 - E)                                         26-bit signed

This is 24 real products per sample. Frames before frame 0 count as zero
with e = -8. The 12 frames under the filter are brought to the largest exponent among them before the multiply,
so each product stays 18 by 18 bits. Only a frame next to a much louder one
loses bits this way, and it is small beside that neighbour. y has a fixed
scale, about A/2 for a lone tone of amplitude A at a bin centre.


Output stage
------------

The output stage works on the DAC slow clock, two samples per clock. For each
of I and Q:

.. code-block:: text

   w = (y * G + 2^15) >> 16        G = 16-bit unsigned gain, reset value 4096
   word = min(8191, max(-8192, w))

A sample in which I or Q was limited increments the clip counter once. The
word is sent as two's complement, or as offset binary (MSB inverted) when the
format bit is set. The mode register selects the comb, the single-tone
generator, a test pattern or mute. Mute sends mid-scale (0 in two's
complement, 0x2000 in offset binary). The comb is also muted for output
frames 0 to 10 after a synthesis reset.

Test patterns: a ramp (I counts up by one per sample from 0 at the first
sample in pattern mode, Q = ~I, both 14 bits), alternating words (I = 0x2AAA
and 0x1555 on alternate samples starting with 0x2AAA, Q the complement of I)
and a fixed pair of words from a register. The format bit applies to every
mode.

With A = 65535, gamma = delta = 0 and a tone at a bin centre, y has an
amplitude of about 32768 and w of about 2048, so a gain of 4 (G = 16384)
brings one tone to full scale. A comb of 128 such tones in random phase peaks
near 1.3 million in y and wants a gain near 0.1 (G about 400).

DAC gearing
~~~~~~~~~~~

Every dac_slow clock hands one pair of samples, 2m and 2m+1, to 15 ODDRX2F
cells, one per data bit and one for the DAC clock. A cell sends D0 and D1 in
the first 250 MHz edge-clock period and D2 and D3 in the second. With I of
sample 2m on D0, Q on D1 and sample 2m+1 on D2 and D3, each I word leaves on
a rising edge of the DAC clock and its Q word on the falling edge after it.
At P=3 the 3:2 gearbox starts only on an even filter beat, so that a pair
always begins on an even sample as at P=2, also after a dac_slow reset. A
lone sample left at the end of a stream has no partner and never leaves.

Bits 0 to 6 sit in bank 7 and the rest in bank 6, each bank with its own
ECLKSYNCB on the same PLL output, and dac_slow comes from one CLKDIVF on the
bank 6 edge clock. An ODDRX2F divides its edge clock by two on its own, so it
agrees with CLKDIVF on the word boundary only when both left reset while the
edge clock was stopped. A sequencer in the osc domain therefore stops both
edge clocks, resets CLKDIVF and all 15 cells together, releases them and then
restarts the edge clocks. It runs at power-up, on a dac_slow reset request
and whenever the reference is lost or a PLL is out of lock:

==========  ===================  ===========  =============  =======================
Step        osc clocks           Edge clocks  Gearing reset  dac_slow reset and mute
==========  ===================  ===========  =============  =======================
muting      8                    running      released       asserted
stopping    4                    stopped      released       asserted
halted      4 after the cause    stopped      asserted       asserted
releasing   4                    stopped      released       asserted
starting    4                    running      released       asserted
running     until a cause        running      released       released
==========  ===================  ===========  =============  =======================

Power-up starts in halted. Each output is registered a clock behind the
step, and a cause that appears while releasing or starting goes back to
halted through stopping.

The DAC keeps the last word it latched while its clock is stopped, which is
why the muting step gives mid-scale words about 200 ns (25 dac_slow clocks)
to reach it. In reset the data pins are low, which is full scale negative in
offset binary, but the DAC clock pin is low as well and makes no edge. The
output settings that ctrl holds reach dac_slow through the settings crossing
only after the reset, so a format or mode written while the reference was
away, or during any dac_slow reset, is not yet known when the edge clocks
restart. The output stage therefore stays in reset until the first transfer
after the reset has arrived, and the DAC clock pin stays low until the first
pair tagged with those settings. That pair and at least the next four leave
as mid-scale, so the first word that the DAC latches after a restart is
mid-scale in the format in force in ctrl.

The mute from the osc domain (mute_async) clears the register in front of the
ODDRX2F cells asynchronously and is released on a dac_slow edge through a
two-flop synchronizer. That register holds two's complement words, and the
format bit is applied after it, so a cleared word is mid-scale in either
format. Mute codes thus reach the pins within two dac_slow clocks of the
mute, at whatever frequency the PLL runs.

Note that each ECLKSYNCB resynchronizes its STOP input to its own edge clock.
Both STOP inputs come from one osc register, but if their routed delays
straddle an edge-clock edge, bank 7 starts one edge-clock period (one sample)
away from bank 6. The chance per restart is the routed skew between the two
STOP nets divided by 4 ns, and the release must bound that skew.

Headroom
--------

No node before the output stage can wrap for any register contents, which
includes 128 tones at full amplitude and any corrections, all in phase.

Tone stage. (C, S) has magnitude at most 131072 + 1, so \|p\| <= a + 1 and
\|q\| <= b + 1. Because \|u\|^2 + \|v\|^2 = 2(\|p\|^2 + \|q\|^2), every tone gives
\|u\| + \|v\| <= 2*sqrt((a + 1)^2 + (b + 1)^2). With gamma at its limit the larger
of a and b is 49,151 and the smaller 16,384 (A = 65535), so \|u\| + \|v\| <=
103,623. Each component of u and v is below 2^16 + 2 and fits 18 bits.
Splitting by a weight adds at most 1.42 for u and as much for v, so the parts
of one tone sum to at most 103,626.

Bins. U and V are at most 128 * (2^16 + 2) per component and fit 25 bits, X
fits 26 bits. Per tone, the parts sum to at most sqrt(2) * 103,626 < 146,560
in \|Re\| + \|Im\|, so S <= 128 * 146,560 = 18,759,680 < 130048 * 2^8, and e = 8
always suffices. The dithered rounding adds less than one LSB per component,
so the sum over k of \|Re Xs[k]\| + \|Im Xs[k]\| is at most 130,048 + 512 =
130,560.

Inverse FFT. Every node is a sum of inputs times factors of magnitude at most
1 + 2^-15, plus the rounding of at most three rotation stages (under 70 in
all), so every node is below 130,700 and fits 18 bits signed (limit 131,071).

Polyphase filter. x' is never larger than x. The largest sum of
\|h[i*128 + r]\| over i is 118,856 = 1.8136 * 65536 (at the worst r), so
\|acc\| < 118,856 * 130,700 < 1.5535e10 < 2^34 and, with E at most 8,
\|y\| < 1.5535e10 / 2^9 < 3.035e7 < 2^25. The output product y * G is below
2^41.

The model checks every one of these bounds on every node of every scenario it
runs. Under block floating point the loudest comb (all tones at A = 65535,
gamma at its limit, in phase) is no longer the worst case for the inverse
FFT, because it takes e = 8 and leaves nodes near 52,000. The worst case is S
exactly on an exponent threshold with the parts adding in phase, and the
headroom scenario drives both.

Tone control
------------

The host writes tone settings into a shadow table in the control domain. A
commit copies the whole shadow table into the inactive one of two host-table
banks, computing a and b on the way, and asks the synthesis domain to make
that bank active from a given frame. The synthesis domain switches banks at
the start of that frame and increments the generation. Tones then pull the
change at their first free frame, as the host change rule says. Only after
the superframe that contained the switch has been read completely does the
control domain receive the acknowledgement and may copy into the other bank.
A new commit requested before that acknowledgement waits, and the last
request wins.

Commit timing:

=================  =============================================================
Kind               Lands at
=================  =============================================================
timed              the frame whose number has the given low 24 bits, if the
                   request reaches the synthesis domain before the superframe
                   holding that frame has begun, otherwise as immediate with
                   the late flag set
immediate          the first frame of the next superframe that has not begun
=================  =============================================================

Timed commits make a scenario land on the same frame at both grades. The
synthesis side decides the landing four clocks before a superframe starts,
so a request taken in the last four clocks of a superframe (tones 124 to 127)
counts from the one after next, and a timed target in the very next
superframe then lands late. A timed target may lie up to 2^23 frames ahead. With d = (target - S_next) mod 2^24 for the next
superframe S_next, a timed request lands at S_next + d when d < P, is late
and lands at S_next when d >= 2^23, and waits otherwise. The request carries
the bank that ctrl filled, so handling it twice is harmless. A switch becomes
permanent only when its landing superframe has been read; a syn reset before
that undoes it, and the request, which ctrl still holds, lands again against
the restarted frame numbers. A ctrl reset drops a request that has not
landed and clears the commit status; a request that has landed completes in
syn without a commit_done. Table writes are ignored during the ctrl reset.
With the sync enabled, host commits land only with the commit events of the
sync windows (see Sync window and commit events), which are timed commits
that the control domain computes.

A request without a host table (commit_host = 0) comes from a commit event,
and its target is never more than five frames past S_next. Such a request is
voided when it is held across a syn reset or when 64 <= d < 2^23. It counts
as held across the reset when the synthesis side sees it in any clock of the
reset, which includes a request that arrives during the reset. A voided
request is answered a few clocks after the reset ends, or after the decision,
with commit_late set and commit_landed_frame = S_next, and commit_landed and
commit_done are pulsed as for a landing. It changes no offset, reads no
target bank and is not reported as a landing on the status stream. Requests
with a host table keep the rules above.

We void these requests because the frame numbers start again at 0 after a
restart. An old target would then look up to 2^23 frames ahead and hold
commit_ready low for seconds, which blocks every later event, and its targets
belong to loops that have been cleared. For example, when the reference is
lost at clock 2700, between the cutoff of frame 87 (clock 2623) and frame 87
itself (clock 2784), the event for frame 87 is voided just after frame 0 of
the restarted run, and the first window of that run commits at its frame 20
as usual.

Clock plan
----------

=========  ============================  ==============================================
Clock      Frequency                     Source and contents
=========  ============================  ==============================================
ref        125 MHz                       LVDS oscillator on the left PLL input
syn        125 MHz (P=2), 83.333 (P=3)   PLL, tone stage, bin assembler, IFFT, filter
dac_edge   250 MHz                       PLL through ECLKSYNCB in banks 6 and 7
dac_slow   125 MHz                       CLKDIVF of dac_edge, output stage
link_tx    125 MHz and 90 degree copy    PLL, link transmitter
link_rx    125 MHz                       forwarded by the demodulator card
eth        125 MHz                       PLL, MAC, UDP, RGMII transmit
rgmii_rx   125 MHz                       PHY receive clock, MAC receive
ctrl       62.5 MHz                      PLL, registers, tone control, loops
osc        about 38 MHz                  OSCG, reference monitor, reset sequencing
=========  ============================  ==============================================

The router does not time paths between clocks, so every crossing is one of:
a two-flop synchronizer on a single level, a gray-coded dual-clock FIFO, a
request-acknowledge handshake on a held bus, or a dual-clock block RAM whose
read side starts after a synchronized flag.

Floorplan
---------

Most of the design is placed freely by nextpnr. Two regions are fixed before
placement by flow/floorplan.py, because the units in them work against pins on
one edge of the die and, left free, were placed across the die from them
(a 6.4 ns route from the dac_slow reset synchronizer at the left edge to the
output stage's control crossing at column 100 failed dac_slow).

==========  ====================  ==================================================
Region      Tiles (x, y)          Contents
==========  ====================  ==================================================
dac_banks   1 to 34, 6 to 88      output stage with the single-tone generator, the
                                  dac_slow reset synchronizer, every flip-flop on
                                  dac_slow
link_banks  96 to 125, 6 to 80    link receiver and transmitter
==========  ====================  ==================================================

The DAC pins lie in column 0 from row 11 to row 80 (banks 6 and 7), and the
link pins in column 126 from row 14 to row 71 (banks 2 and 3). The script
stops the run when a region catches no cell or when any cell type would fill
more than 70% of the region's sites.

Synthesis merges flip-flops that compute the same value, also across engines.
A variable marked local_copy keeps one flop per instance (flow/synth.tcl sets
keep on its flops, and flow/check_copies.py fails the build when two instances
still share a bit). The bin assemblers' frame markers carry it, because one
shared marker in engine 1 drove the read-out control of engine 0 across the
die (9.3 ns on the synthesis clock).

Unit boundaries
---------------

Units pass frames as streams of beats on the synthesis clock. Each stream
below exists once per engine e (0 to P-1), and engine e always carries frame
S+e of superframe S. A unit must accept a new frame every 128 clocks without
gaps. The tone path reads tone t's offset and frame 0's host-table entry on clock t
of its superframe (clock 0 is the first after syn_rst falls), the rest of its
state on clock t + 1, writes the state back at clock 4 + 4P and registers u,
v and tone_first at clock 23 + 4P (31 at P = 2, 35 at P = 3). The host table
is kept in P copies, one per engine, and every host write goes to all of
them. Copy e (e >= 1) is read on clock t + 2 + 4e, when its engine needs the
entry, and always in the bank of the superframe's last frame. A frame that
still takes the bank a landing leaves (frame 1 of a superframe whose commit
lands at frame 2, at P = 3) takes frame 0's entry delayed instead, so the
bank that a landing leaves is read on clock t only and the copier may
rewrite it from the next superframe on, as before. The status of tone t leaves at clock t + 5 + 4P. The top level counts superframes from the first
tone_first after the reset and gives each bin assembler its frame number.
The tone stage always sends its frames back to back after the first,
and every unit keeps that spacing with a fixed latency, so the gaps of 1 to 4
clocks that the inverse FFT cannot take never occur. A unit's valid outputs
are low from the second clock of its reset.

=====================  =======================================================
Stream                 Beats per frame and contents
=====================  =======================================================
tone to bins           128 beats, tones 0 to 127 in order on consecutive
                       clocks. ``first`` marks tone 0 and carries the frame
                       number modulo 2^25 for the read-out dither. Each beat
                       has the home
                       bin (8 bits), the other bin (8 bits) with its valid
                       flag, and u and v for each bin (18-bit signed I and Q).
                       A tone that is not running sends zeros, home bin 0 and
                       no other bin.
bins to IFFT           128 beats on consecutive clocks, beat k (0 to 127)
                       carries Xs[k] and Xs[k+128]. ``first`` marks beat 0
                       and carries the frame exponent e (5-bit signed), which
                       holds for the whole frame.
IFFT to filter         128 beats on consecutive clocks, each with two values
                       x[d] and x[d+128] and their indices (8 bits), d from 0
                       to 127 exactly once per frame in any order. All
                       engines start their frames on the same clock.
                       ``first`` marks beat 0 and carries e.
filter to output       128 beats per superframe on consecutive clocks, beat j
                       of superframe W carrying samples 128*P*W + P*j + l in
                       lane l (26-bit signed I and Q), and ``live``, which
                       rises with the beat holding sample 1408 (the first of
                       output frame 11) and stays high until reset. Samples
                       below 1408 are zero.
tone status            once per superframe, tones 0 to 127 on consecutive
                       clocks, for each frame S+e of the superframe: the
                       fade state, the far-retune switch, the last fade-in
                       frame, whether a commit landed at that frame (or it
                       is frame 0) and the applied frequency. The tracking
                       unit and the link transmitter read it.
=====================  =======================================================

Tracking loops
--------------

Each tone has a proportional-integral loop on the control clock that steers
its applied frequency from the error words of the demodulator link. The
applied frequency is the host's centre plus the tone's committed offset c.
Positive error words raise the frequency. For every error word e of a tone
whose loop runs, the control domain computes

.. code-block:: text

   i' = clamp(i + ((Ki * e) >> 4), -L, L)
   t  = clamp(i' + ((Kp * e) >> 4), -L, L)

Kp and Ki are 16-bit signed gains, L is the tone's offset limit (27 bits, at
most 8 bins), i is the integrator of the newest validated frame and t is the
unslewed target (29-bit signed). The control domain never forms the offset
itself. A commit event hands t to the tone stage, which moves c by at most
one ordinary step:

.. code-block:: text

   c' = c + clamp(t - c, -2^19, 2^19)

The slew limit counts from c, so every commit is an ordinary step even when
two validated frames fall between events. A tone's loop runs when its enable
and loop enable are set and it is not frozen, all as they stand when the
frame's header arrives, and the gains and L are latched then too. A tone
whose loop does not run keeps i.

Validated table
~~~~~~~~~~~~~~~

The loop engine computes i' and t as the words arrive and writes them into a
filling side, starting from the newest validated i. The link's CRC event
makes the filling side the validated one 8 control clocks later, and from
then on it is visible to a cutoff. A bad CRC, a truncated frame, lost
alignment or a lost link drops the filling side, so a corrupted word never
reaches an integrator and every tone holds.

Every validated frame writes every tone's entry of the validated table: t
with updated = 1 for a tone whose loop ran, and updated = 0 for any other
tone. When two frames are validated between events, the second builds on
the first's integrators and its targets replace the first's, so a tone that
is frozen or disabled in the second frame commits nothing at that event. We
chose this over keeping the first frame's target because the filling side is
then always a whole table, and no entry written before a cutoff can carry a
stale target across it.

Commit at the tone stage
~~~~~~~~~~~~~~~~~~~~~~~~

An event with a validated table names one of four banks of the tone path's
offset-target table (4 banks of 128 entries, t and updated). In the event's
landing frame the tone stage first takes c' as above for every tone with
updated = 1 whose fade state is none at the start of the frame. It then
applies the offset rule: a running tone that does not fade steps its
frequency by c - o and sets o = c, where o is the offset it applied so far,
a stopped tone sets o = c, and a fading tone keeps both. The host change
rule, the far retune and the crossing rule follow. At the far-retune switch
c = o = 0, so the tone appears at exactly the commanded centre. An event
without a validated table changes no offset.

A committed step reaches a crossing tone at once as an ordinary step, and the
crossfade goes on. An ordinary host step of the centre keeps i and c, so the
tone moves to the new centre plus c. Whether a host change is a far retune
is decided on the change of centre: the new centre plus the tone's offset is
compared with the applied frequency, so the offset itself never makes a far
retune. A host step and a committed offset step can land in the same frame
and then add up to 2^20, which the README lists as open.

Freeze
~~~~~~

The tone stage reports every tone's fade state per frame on its status
stream, and the control domain takes it STATUS_LAG = 6 frames late: the
status of frame f is in force from control clock 32(f + 6) on. A tone is
frozen for an inbound frame whose header arrives at clock h, in frame fh,
when

* the status of frame fh - 6 shows it fading out or in, or
* fewer than three synchronized sync edges have come at clocks from
  32(fe + 7) to h - 1, where fe is the last fade-in frame of its latest
  fade-in with 32(fe + 7) <= h.

So a tone's error words are ignored from the first fade-out frame of a far
retune until two complete flux-ramp periods after its fade-in has ended,
because they measure a faint or absent tone.

The far-retune switch at frame s becomes known to the control domain at
clock 32(s + 6). The tone's i is cleared then, and the validated table is
dropped if it has updated = 1 for that tone. No frame in flight can update
the tone at that time, because it has been frozen since frame s - 10.

Sync window and commit events
-----------------------------

The flux-ramp sync input is synchronized into the control domain, and its
rising edge starts a delay of SYNC_DELAY control clocks, after which the
window is open for WINDOW_LENGTH control clocks (16 ns each). The demodulator
discards its data in the window, and SYNC_DELAY is set so that the window
seen at the DAC covers that stretch after the commit-to-DAC latency. Every
window produces exactly one commit event, with or without a validated
inbound frame and with the link up or down.

Clock rules
~~~~~~~~~~~

Times are control clocks on the control domain's frame grid, on which frame
b of the current synthesis run starts at clock 32b.

================================  ===========================================
Rule                              Value
================================  ===========================================
sync edge e                       2 clocks after the pin edge (two-flop
                                  synchronizer). SYNC_CONTROL, SYNC_DELAY and
                                  WINDOW_LENGTH are sampled at e
window                            [e + SYNC_DELAY, e + SYNC_DELAY +
                                  max(WINDOW_LENGTH, 354)). An edge during the
                                  delay or the window is ignored, and one at
                                  its end clock starts the next
commit frame b                    the first with 32b - G at or after the
                                  window start, G = 161
cutoff                            clock 32b - 161, always the last clock of a
                                  frame, six frames before b
validated table in the event      validated at or before the cutoff (CRC
                                  event at or before 32b - 169)
host request in the event         offered at or before the clock before the
                                  cutoff
outbound frame, sync enabled      32 clocks after the window ends
outbound frame, sync disabled     clock 32b of every frame b > 0 of the
                                  run that is a multiple of 16 (every 512
                                  clocks, 8.19 us)
================================  ===========================================

The settling guard G comes from the prototype. The 1535-tap filter spreads a
frequency step over twelve frames and is symmetric, so only half the step
has happened at the nominal instant. G is the time from the nominal instant
after which the instantaneous frequency of a 1/32-bin step stays within
0.1 % of its final value, and the same time before it. The measurement
script ``model/measure/settling.py`` derives it as 641 samples, which is
160.25 control clocks at 4 samples per clock, so G = 161 clocks (2.58 us).
The shortest window is one frame plus 2G, 354 control clocks (5.66 us), and
a shorter WINDOW_LENGTH is raised to it. The window always contains
32b + 161, because 32b - 161 lies less than one frame after its start. A
sync edge that the synchronizer passes one clock early must still find the
window closed, so SYNC_DELAY + max(WINDOW_LENGTH, 354) must be at most the
flux-ramp period minus one clock. At 125 kHz (500 clocks) SYNC_DELAY must
therefore be at most 145 with the shortest window, or an edge can fall into
an open window and be ignored. Events are
at least 11 frames (352 clocks) apart.

The event takes what it carries in the cutoff clock and goes to the tone
path as a timed commit at frame b, with commit_host set when it carries a
host request, and commit_offsets and commit_offset_bank set when it carries
a validated table. An event that carries neither is still sent and lands,
so the outbound frame always reports the latest event's frame. A window
that opens while the synthesis is held in reset, or whose cutoff falls in
that time, gives no event, and a waiting host request then waits for the
next window.

The request leaves two clocks after the cutoff (see Tracking unit below),
while the model hands the event over in the cutoff clock itself. A
testbench therefore allows the request those two clocks and checks what it
carries against the cutoff. The request is still on the tone path's ports
at least 127 control clocks before the landing superframe starts at P=2,
and 95 at P=3.

The control domain takes its frame grid from the tone path's frame count:
the clock in which FRAME_COUNT changes to S is clock 4 of frame S. It
accepts the grid once two changes one superframe apart agree, and follows a
change that misses the grid by more than one clock. After a reference loss
the grid is set by the restart instead, with frame 0 starting 64 clocks after
the first synchronized sync edge (see Reference loss). The loops start
afresh in that first clock of frame 0: every i is cleared, the filling side
and the validated table are dropped, and no tone is fading or frozen. An
inbound frame whose header arrives in that clock or later belongs to the new
run, and one whose header came earlier is dropped even when its CRC is good.
For example, a synchronized edge at clock 4102 starts frame 0 at 4166, so a
header at 4166 opens the first inbound frame of the new run and a header at
4165 is lost.

With the sync disabled the outbound frames follow the same grid, so they keep
their place whatever the reset sequence did. Through a reference loss the
old grid runs on, and its last free-running send may come in the clock of
the restart's sync edge e. The first of the new run is at e + 64 + 512. A
send that falls due in the two superframes after a ctrl reset, before the
grid is accepted again, is skipped. Sends are 512 clocks apart and a frame
takes 350 on the line, but a window's send that comes after SYNC_CONTROL is
cleared may fall less than a frame ahead of a free-running one. That one
then waits for the end of the frame on the line (see Transmitter), and the
model does not follow the wait.

Host commits
~~~~~~~~~~~~

With the sync enabled, a COMMIT write starts the copy of the shadow table
into the inactive host-table bank at once, and the copier offers the
request 256 clocks after the write (one tone per two clocks). The request
counts for the first event whose cutoff comes after the offer. A COMMIT
during a copy or while an offered request waits restarts the copy and
replaces the waiting request. From the cutoff that takes a request until
clock 32b + 128 of its landing frame b, the host bank is in use, so a COMMIT
in that time starts its copy at 32b + 128. The register file sees the
commit done at that clock. COMMIT_FRAME, the late flag and the generation
in COMMIT_STATUS change earlier, when the tone path acknowledges the landing
(see Tone control). The loop settings of the new bank apply to
headers from clock 32b on.

With the sync disabled, host commits go to the tone path at once as timed or
immediate commits, as in Tone control, and loop updates stay in the
validated table. The loop settings then switch at the timed frame, or when
the tone path reports the landing of an immediate or late commit.

Tracking unit
~~~~~~~~~~~~~

The module ``tracking`` holds the sync window, the commit events and their
arbiter, the loop engine and the freeze, all on the control clock, and the
writer of the status RAM on the synthesis clock. Its ports:

=========================================  =====  ========  ========================================
Port                                       Dir    Clock     Meaning
=========================================  =====  ========  ========================================
flux_sync                                  in     async     flux-ramp sync pin
sync_enable, sync_delay[15:0],             in     ctrl      SYNC_CONTROL[0], SYNC_DELAY and
window_length[15:0]                                         WINDOW_LENGTH
sync_tick, sync_enabled                    out    ctrl      one pulse per synchronized edge (clock
                                                            e), and sync_enable, for the link
send                                       out    ctrl      one-clock pulse: send an outbound frame
loop_write, loop_bank, loop_tone[6:0],     in     ctrl      loop settings from the commit copier,
loop_kp[15:0], loop_ki[15:0],                               with the host-table write of the same
loop_limit[26:0], loop_enable,                              tone and bank
tone_enable
rx_valid, rx_kind[1:0], rx_index[6:0],     in     ctrl      link events: 0 header, 1 word, 2 good
rx_value[15:0]                                              CRC, 3 frame dropped
host_commit_valid, host_commit_timed,      in     ctrl      host request from the copier, a
host_commit_frame[23:0]                                     one-clock pulse
host_commit_withdraw                       in     ctrl      pulse: the copier restarts and drops
                                                            its waiting request
host_commit_ready, host_commit_done,       out    ctrl      to the copier, with the meaning that the
host_commit_active_bank,                                    tone path's ports have for it
host_commit_late,
host_commit_landed_frame[31:0],
host_commit_generation[7:0]
commit_valid, commit_timed,                out    ctrl      request to the tone path
commit_frame[23:0], commit_host,
commit_offsets, commit_offset_bank[1:0]
commit_ready, commit_active_bank,          in     ctrl      the tone path's answer, and its frame
commit_landed, commit_done, commit_late,                    count
commit_landed_frame[31:0],
commit_generation[7:0], frame_count[31:0]
target_write, target_bank[1:0],            out    ctrl      offset-target table writes
target_tone[6:0], target_value[28:0],
target_updated
reference_lost                             in     ctrl      synchronized reference loss
syn_hold                                   out    ctrl      holds the synthesis in reset
status_late                                out    ctrl      pulse: a frame's status came too late
status_valid, status_tone[6:0],            in     syn       the tone path's status stream
status_frame[31:0],
status_fade[P-1:0][1:0],
status_switched[P-1:0],
status_fade_in_end[P-1:0]
=========================================  =====  ========  ========================================

Its timing, in control clocks, beyond the clock rules above:

=============================================  ==========================================
Case                                           Timing
=============================================  ==========================================
synchronized edge e                            sync_tick is high in clock e
error word in clock w                          its target_write is high in clock w + 6,
                                               with target_updated = 0 for a tone whose
                                               loop does not run
cutoff in clock c                              commit_valid in clock c + 2 when
                                               commit_ready is high in clock c + 1, else
                                               in the clock after commit_ready rises,
                                               with commit_timed = 1 and commit_frame = b
host request, sync enabled                     host_commit_ready is high unless a request
                                               is between its cutoff and its release. A
                                               loop_write of tone 0 starts a copy and
                                               cancels a waiting request.
                                               host_commit_withdraw cancels it at once,
                                               also against a cutoff in the same clock,
                                               and the copier restarts only if
                                               host_commit_ready is still high a clock
                                               later.
                                               host_commit_done is high in clock 32b + 128
host request, sync disabled                    host_commit_ready follows commit_ready.
                                               The request reaches the tone path in the
                                               second clock after host_commit_valid, and
                                               host_commit_done follows commit_done by one
                                               clock
outbound frame                                 send is high in clock end + 32, or with the
                                               sync disabled in the first clock of every
                                               frame b > 0 that is a multiple of 16
status of frame f                              must be in the RAM and announced to the
                                               control side by clock 32(f + 5) + 8. If not,
                                               status_late is high in clock 32(f + 6) and
                                               every loop is frozen for headers in frame
                                               f + 6
reference loss                                 syn_hold is high while reference_lost is
                                               high, and after it falls until clock
                                               e + 64 - SYN_START_CLOCKS of the next
                                               synchronized edge e. Frame 0 of the new run
                                               starts at e + 64
=============================================  ==========================================

SYN_START_CLOCKS (9 at P=2, 14 at P=3) is the number of control clocks from
the first clock with syn_hold low to control clock 0 of frame 0 (see Frames
and sample numbering), through the synthesis reset synchronizer. The grid
follows the frame count either way.
Windows give no event until the grid is first accepted, two superframes after
the synthesis or the control domain leaves reset.

The loop engine keeps i for both sides in one dual-port RAM (256 words of 28
bits) and the settings of both host banks in another (256 words of 59 bits).
The status RAM holds 16 frames of 16 words of 24 bits. The syn side writes a
frame's words within a few clocks of the status beats, and the control side
reads frame f during frame f + 5, while the writer reuses those words only 16
frames after f. Bank reuse of the offset-target table is safe by order: a
bank given to an event is written again only after a later event has landed.

The integrator and settings RAMs are never cleared. A run flag per tone and
settings bank, written with the settings and cleared by the control reset,
gates every loop, and a tone's i reads as zero until a validated frame has
written it. The unit therefore behaves the same whatever the RAMs held at
power-up, and after a control reset no loop runs until a host commit has
copied its settings again.

Demodulator link
----------------

Each direction has three LVDS data pairs and a forwarded clock at 125 MHz,
double data rate, which carries one 6-bit symbol per clock. Lane 2 carries
bits 5 and 4 of the symbol, lane 1 bits 3 and 2 and lane 0 bits 1 and 0, the
higher bit of each pair on the rising edge. Symbols form a bit stream with
bit 5 first. The transmitter sends the clock from the 90 degree PLL output
through an ODDRX1F, so the edge sits in the middle of the data eye, and the
receiver captures each lane with an IDDRX1F on the forwarded clock.

Frames
~~~~~~

Between frames the line carries the idle symbol 0x15. A frame is a 32-bit
start marker 0x1ACFFC1D, a 32-bit header, the payload and a 32-bit CRC, each
sent most significant bit first. An inbound frame may begin at any bit of a
symbol, and an outbound frame always begins at bit 5. The bits of a symbol
that lie before the marker or after the CRC are those of the idle symbol in
the same positions.

=========  ==================================================================
Field      Contents
=========  ==================================================================
header     [31:16] frame count, [15:8] type (1 error words, 2 frequencies),
           [7:0] number of words (128)
payload    inbound: 128 error words of 16 bits, 2,144 bits in all, which
           take 358 or 359 symbols (2.86 us); outbound: 128 applied
           frequencies of 32 bits, 4,192 bits in 699 symbols (5.59 us)
CRC        CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
           final inversion, not reflected, over header and payload
=========  ==================================================================

For example, an outbound frame for frame 153 starts with the symbols 0x06
0x2C 0x3F 0x3C 0x07 0x10 0x02 0x19, and its last symbol holds the last four
CRC bits followed by the idle bits 0 and 1.

Receiver
~~~~~~~~

Alignment. After link_rx_rst, and after the forwarded clock has stopped, the
receiver needs 64 consecutive symbols that read 0x15, or 64 that read 0x2A,
with each lane's rising and falling bit of one clock taken as a pair. 0x2A
means that the capture is one edge late, and from then on a symbol is made of
each lane's falling bit of one clock followed by its rising bit of the next.
The symbol after the 64th can start a frame.

Framing. Between frames, a symbol other than 0x15 must contain the first bit
of a marker. The receiver looks at that symbol and the six after it and takes
the smallest k (0 to 5) for which the marker begins k bits after bit 5 with
the k bits in front of it equal to those of 0x15. If there is no such k,
alignment is lost. The header must then read 0x0180 in bits [15:0] (type 1,
128 words), or alignment is lost as well. Nothing else is checked inside a
frame. After the CRC the rest of its symbol is ignored and the next symbol is
between frames, so a marker may follow without idle symbols. Alignment lost
in either of these ways is counted, and the receiver waits for 64 idle
symbols again.

Note that a frame cut short on the line is only noticed at its CRC. If the
sender stops after word 60 and later sends a new frame, the receiver takes
the new frame's bits as the rest of the old one, the CRC fails, and the new
frame's remaining bits then arrive between frames and cost the alignment, so
both frames are lost.

Loss. The forwarded clock is divided by 16 in its own domain, without a
reset, and the divided level reaches ctrl through a two-flop synchronizer.
When that level has not changed for 64 control clocks (1.02 us) the clock is
stopped. The receiver has no clock then and keeps its state, so
link_aligned keeps its last value. The clock is back at the next change,
and the receiver is then held unaligned for 16 control clocks so that it
realigns on the restarted line.
Seen from the pins, the stopped flag rises about 66 clocks after the last
clock edge and falls 4 to 8 clocks after the first edge of the restart,
depending on where the divider stood. The model takes 66 and 6, and it
treats a frame whose CRC event would come from the stop until one frame
length (179 clocks) after the restart as never sent. The receiver also needs
the 16 clocks above and 64 idle symbols, so a frame must start at least 60
clocks after the restart to be received.

Silence is measured with two counts, one of sync_tick pulses (counted
whether the sync is enabled or not) and one of control clocks. Both are
cleared in the clock after a frame passes its CRC, whether it goes on or
not, in the clock after a stopped clock is seen back, and by a ctrl reset.
The link is silent in every clock in which sync_enabled is set and four
ticks have been counted, or sync_enabled is clear and 4000 clocks (64 us)
have been counted. link_up is a register, 0 in clock c when the clock was
stopped or the link silent in clock c - 1. A frame whose CRC event comes in
clock T goes on to the loops only if link_up was 1 in every clock from
T - 257 to T - 1, that is for the 256 clocks before the event is decided,
and is dropped otherwise. After a ctrl reset the link counts as up and past
those 256 clocks, and the model takes clock 0 as the end of that reset.

For example, take sync edges that leave the synchronizer at clocks 102,
602, 1102 and 1602, with no good frame before them. The link is silent from
clock 1603, so a good frame whose CRC event comes at 1604 goes on and one at
1605 is dropped. A frame dropped at 1700 clears the counts, link_up is 1
again from 1702, and the next good frame goes on if its CRC event comes at
1959 or later. Note that a demodulator which starts sending only after four
sync periods therefore always loses its first good frame. A lost link holds
every tone at its applied frequency, and the hold is phase-continuous
because the tones keep running.

Events. The control domain receives one event per clock at most, in arrival
order.

=======  ===============================  ===========  ======================
rx_kind  Event                            rx_index     rx_value
=======  ===============================  ===========  ======================
0        header accepted                  0            frame count
1        error word                       word, 0-127  the word
2        CRC passed and link up           0            0
3        frame dropped                    0            1 CRC failed, 2 link
                                                       down or back for less
                                                       than 256 clocks,
                                                       3 truncated
=======  ===============================  ===========  ======================

Every frame that gave a kind 0 ends with exactly one kind 2 or 3, and no
event comes outside such a frame. A frame is truncated when it is still open
256 control clocks after its header, when the clock is found stopped or
link_rx is seen in reset while it is open, or when another header arrives
before its end. The ctrl side then closes it at once and discards the late
words and CRC result of that frame. The kind 2 or 3 of a complete frame
comes 7 to 8 control clocks (about 120 ns) after the end of the frame's last
symbol at the pins.

=================  ===========================================================
Counter            Counts
=================  ===========================================================
crc_errors         frames whose CRC failed, whether the link was up or not
align_lost         alignment lost on a symbol between frames or on a header,
                   not on a reset or a stopped clock
frames_good        kind 2 events
=================  ===========================================================

The counters are 32 bits wide, wrap and are cleared by a ctrl reset. A clear
pulse (clear_crc_errors, clear_align_lost) in the clock of a count leaves
the counter at 1.

Crossing. The link_rx side writes its events (header, word, CRC result and
alignment lost) into a 16-entry gray-coded dual-clock FIFO in LUT RAM, whose
pointers are never reset. The ctrl side reads one entry per clock and skips a
clock only when it closes a frame by itself, at most once per frame. Events
come at most once per 16-bit unit, three per eight link_rx clocks or 0.75 per
control clock, so the FIFO holds only what is written while the write
pointer passes its synchronizer and decoder (four control clocks, at most
four events) and never fills. The write side also checks this in
simulation. While ctrl is in reset the writer drops events, and while either
side is in reset the reader drains the FIFO.

Transmitter
~~~~~~~~~~~

The syn side fills a frequency buffer from the tone path's status stream. At
tone 0 of a superframe in which status_landed is set for some engine, the
last such engine e gives the landing frame S + e, and every beat of that
superframe stores status_freq[e] for its tone. The landing is published two
syn clocks after the beat of tone 127. A landing whose superframe is cut by a
syn reset is not published, and before the first landing after
configuration the frame number and every word are 0. The buffer is one block
RAM with four banks of 128 words. A new landing goes into a bank that is
neither published, granted to the transmitter nor still being stored by the
previous landing, so a frame never mixes two landings and the writer never
waits.

A send pulse asks for one frame. It crosses into link_tx as a toggle, and the
transmitter then raises a request to syn and receives the published bank and
its frame number on a held bus with the grant. The bank stays granted until
the frame has been read and the request has fallen. The frame carries the
landing that was published when the request reached syn, with the low 16
bits of S + e in its header and the 128 frequencies in tone order. On an idle
line the first symbol is at the pins about 12 link_tx clocks (100 ns) after
the pulse, depending on the phase of the synchronizers. A pulse during a
frame waits for the end of that frame, and further pulses meanwhile merge
with it. With the sync enabled, tracking sends at least 194 control clocks
after the start of the landing frame (see Sync window and commit events),
which leaves room for the landing's whole superframe of status beats at
either P. With the sync off, a frame sent less than a superframe and the
status latency after a landing may still carry the landing before it.

Ports
~~~~~

=======================  =========  ==========================================
link_receive port        Clock      Use
=======================  =========  ==========================================
link_rx_clk              --         forwarded clock pin (PCLKT3_1)
link_rx_data[2:0]        link_rx    data pins
link_rx_rst              link_rx    domain reset
ctrl_clk, ctrl_rst       --         control clock and its domain reset
rx_valid, rx_kind,       ctrl       events (table above)
rx_index, rx_value
link_aligned, link_up    ctrl       LINK_STATUS levels
crc_errors, align_lost,  ctrl       counters
frames_good
clear_crc_errors,        ctrl       counter clear pulses
clear_align_lost
sync_enabled, sync_tick  ctrl       SYNC_CONTROL[0] and one pulse per
                                    synchronized sync edge
=======================  =========  ==========================================

=======================  =========  ==========================================
link_transmit port       Clock      Use
=======================  =========  ==========================================
syn_clk, syn_rst         --         synthesis clock and its domain reset
status_valid,            syn        status stream of the tone path, one beat
status_tone,                        per clock in tone order
status_frame,
status_landed[P-1:0],
status_freq[P-1:0]
ctrl_clk, ctrl_rst       --         control clock and its domain reset
send                     ctrl       pulse, one frame
link_tx_clock,           --         link_tx clock and its 90 degree copy
link_tx_clock_shifted
link_tx_rst              link_tx    domain reset
link_tx_clk,             link_tx    forwarded clock and data pins
link_tx_data[2:0]
=======================  =========  ==========================================

Domain resets
~~~~~~~~~~~~~

A link_rx reset alone drops alignment without counting it, and the ctrl side
closes an open frame with kind 3. A link_tx reset alone sends idle symbols
while it lasts, cuts off a frame on the line, drops a waiting send and
releases the grant. A ctrl reset alone clears the counters, and events and
sends are ignored while it lasts. The rest of a frame that was open then has
no header and is ignored. A syn reset alone keeps the published landing, so
frames sent while syn is held after a reference loss still carry it.

Single-tone mode
----------------

The single-tone generator replaces the comb at a DAC sample boundary. It runs
on the DAC slow clock at two samples per clock with its own frequency F,
amplitude A, delta and gamma. Its phase starts at 0 when the mode is selected
and advances by F per sample. With a and b formed as for a tone and (C1, S1),
(C2, S2) from the same interpolated lookup at phi and phi + delta * 2^16:

.. code-block:: text

   I = sat14((a * C1 + 2^18) >> 19)      Q = sat14((b * S2 + 2^18) >> 19)

so A = 65535 with no correction is full scale. The output gain does not
apply. A sample in which I or Q was limited raises its clip flag. The comb
keeps running underneath, so switching back restores it with its phases
intact.

The settings of one DAC slow clock hold for both of its samples, so the pair
of a clock sits at phases phi and phi + F, and the next clock starts at
phi + 2F. The words of a clock leave the generator 16 DAC slow clocks after
its settings and enable entered (SINGLE_LATENCY in the RTL). While enable is
low, and in reset, the generator sends zero words with no clip flag.

Each sample needs a cosine at phi and a sine at phi + delta, and each of
these four lookups interpolates only the one table value its quadrant asks
for (c1 for the cosine in quadrants 0 and 2 and for the sine in quadrants 1
and 3, s1 otherwise). The four interpolation products are built in LUTs,
because the grade-7 build is short of multipliers. The four amplitude
products and the product A * gamma, from which a and b are formed, use five
MULT18X18D. Every lookup reads both Q[i] and Q[2047 - i], so the four
lookups take four copies of the quarter-wave table in eight block RAMs.

Reference loss
--------------

We watch the 125 MHz reference from the osc domain, which runs from OSCG
(310 MHz divided by 8, about 38 MHz) and does not depend on it. A
free-running divide-by-16 counter on the reference pin gives a toggle with an
edge every 64 ns, which reaches osc through a two-flop synchronizer. The
reference is declared lost when no toggle edge arrives for 64 osc clocks
(1.7 us at the nominal rate). It counts as present again once edges have
come for 64 osc clocks with no gap of 8 osc clocks or more, and the lost
level (reference_lost) also stays high while either PLL reports no lock. The
osc domain itself is reset only by configuration, so the monitor and the
mute never depend on a PLL clock.

On a loss three things happen:

* the mute is raised three osc clocks later and clears the words in front of
  the DAC gearing (see DAC gearing), so mid-scale reaches the pins about
  2 us after the last reference edge, well inside the specification's 10 us;
* the synthesis domain is held in reset, asynchronously;
* the gearing sequence stops the DAC clock with the DAC at mid-scale and
  keeps dac_slow in reset for as long as the reference is lost.

The control, Ethernet and link domains keep running, so the registers, the
tables and the link counters survive a loss. The control domain sees
reference_lost through a two-flop synchronizer.

When the reference is present and both PLLs are locked, reference_lost falls
and the gearing restarts the DAC clock with mid-scale words. The synthesis
domain stays in reset until the tracking unit lowers its hold (syn_hold), and
its reset synchronizer releases syn_rst 19 synthesis clocks later (one more
or less, because syn_hold comes from the control clock). The tracking unit
raises the hold as soon as it sees the loss, and lowers it at the first
flux-ramp sync edge after relock so that frame 0 starts 64 control clocks
after that edge leaves the synchronizer, whatever SYNC_CONTROL says. The
comb restarts from its programmed initial phases, every loop is cleared, and
the output stays muted until the filter is live at output frame 11.

We assume that the PLL keeps clocking while the reference is away, drifting
towards the slow end of its VCO range because its charge pump sees only
feedback edges, and that its outputs never give a runt pulse. If the outputs
stop altogether instead, the DAC clock stops with them before the mute can
reach the pins, and the DAC keeps the last comb word it latched. That is a
constant level until the clocks return and no burst, because the DAC gets no
clock edge. The control, Ethernet and link domains then pause with their
clocks, and the restart after relock is the same as above.

Checks
~~~~~~

The ECP5 model testbench (``make tb-ecp5``) runs the clocking and the output
stage on the primitive models at P=2 and P=3, and once with the PLL outputs
stopping. It sends the test ramp and requires at the pins:

=============================================  =================================
Check                                          Limit
=============================================  =================================
every captured pair                            mid-scale, or a ramp sample with
                                               Q = ~I one above the sample before
mute after the reference stops                 within 2.5 us
ramp after a dac_slow reset request            ends within 200 ns
DAC clock phases                               never shorter than 1.9 ns
syn_rst after syn_hold falls                   17.5 to 21 synthesis clocks
control domain                                 not reset by the loss or the
                                               relock
=============================================  =================================

Snapshots
---------

One 16K x 36-bit capture buffer can record the tone point (u of a chosen range
of tones, every frame), the bin point (Xs of every bin with the frame's
exponent e, every frame) or the DAC point (the output words). A capture is
armed by a write to SNAP_CONTROL, starts on a software, sync, CRC-error or
clip trigger, fills the buffer and stops. The host then reads the entries
through SNAP_DATA.

The buffer is 32 block RAMs of 512 x 36, each with its own write port on the
synthesis clock and a read port on the control clock. The control domain
arms the capture, judges the trigger and then raises a level (go) with the
point and tone range held beside it. The synthesis domain answers with its
own level (active), writes the buffer and raises done. Both levels cross
through two-flop synchronizers, and go only falls after active has risen, so
neither side misses a change. The buffer is read only while the synchronized
done flag is high. DAC words reach the synthesis domain through a gray-coded
FIFO of 16 entries, each holding the four samples of two DAC slow clocks.

Entries
~~~~~~~

The first captured frame F0 is the first frame of the first superframe that
reaches the tap after the trigger, so F0 is a multiple of P. SNAP_FRAME
reports it. Frame numbers count from the synthesis reset, as everywhere in
this document.

=====  ===================================================================
Point  Contents of entry n
=====  ===================================================================
tone   With c tones from tone f on and stride s = c rounded up to an odd
       number, entry j*s + i (0 <= i < c) holds u of tone f + i in frame
       F0 + j. The capture holds floor(16384 / s) frames.
bin    Entry 256j + 2k holds Xs[k] and entry 256j + 2k + 1 holds
       Xs[k + 128] of frame F0 + j, for 64 frames. The frame's exponent e
       is read with every entry of the frame.
DAC    Entry n holds the I and Q words of the n-th sample of the capture,
       as sent on the pins, for 16384 samples.
=====  ===================================================================

The tone range is c = SNAP_SELECT count, taken as 1 when it is 0 and cut
at tone 127. The u of a tone is the u of its home-bin part plus the u of its
other-bin part while it crosses, which is the whole u in ordinary and
crossing frames, the weighted u in fade frames and 0 for a tone that is not
running. For an even c, entry j*s + c of each frame is not written and keeps
what it held.

For example, with first tone 10 and count 4, c = 4 and s = 5. If the
trigger gives F0 = 600, entries 0 to 3 hold tones 10 to 13 of frame 600,
entry 4 is not written, entries 5 to 8 hold frame 601, and so on for 3276
frames (16380 entries). Tone 12 of frame 1000 is entry 400 * 5 + 2 = 2002,
read at words 0x10FA4 and 0x10FA5.

``model/snapshot.py`` gives the expected entries of each point from the
model's recorded tone beats, Xs and exponents, or DAC words, so that a
testbench can compare a capture with the model.

Triggers
~~~~~~~~

=========  ===============================================================
Trigger    Fires on
=========  ===============================================================
software   at once, in the clock after the arm
sync       the first synchronized sync edge after the arm
CRC error  an increment of LINK_CRC_ERRORS (a clear is not a trigger)
clip       an increment of CLIP_COUNT (a clear is not a trigger)
=========  ===============================================================

A trigger that comes while a capture runs or is done is ignored. The DAC
point starts with the words that are in the FIFO when the capture begins, so
its first samples may precede the trigger by up to 64 samples.

Buffer layout
~~~~~~~~~~~~~

Up to 2P entries arrive in one synthesis clock, and each of them must go to
a different block RAM. Block b takes its writes from lane b mod 8, and the
entries of one clock always fall in different lanes.

=====  ===========================  ===========================================
Point  Block and row of entry n     Why the entries of a clock never meet
=====  ===========================  ===========================================
tone   n mod 32, n / 32             the P entries are n, n + s and n + 2s, and
                                    s is odd, so they differ modulo 8
bin    {j[3:0], h}, {j[5:4], k}     the 2P entries are frames j to j + P - 1
                                    with h = 0 and 1, so j[1:0] and h differ
DAC    n mod 32, n / 32             the four entries are n to n + 3 with n a
                                    multiple of 4
=====  ===========================  ===========================================

Here n = 256j + 2k + h at the bin point. The unit's simulation assertion
checks that no two entries of a clock share a lane. It is not checked while
the synthesis domain is in reset, because the write sources hold their
power-up contents until the first reset clock.

Special cases
~~~~~~~~~~~~~

Arming during a capture, or after one, stops it and arms again with the new
settings, and the old contents are lost. An abort stops the capture and
leaves nothing armed. A reset of the synthesis domain during a capture, or
after one has finished, starts the capture again from the first superframe
after the reset, and SNAP_STATUS shows capturing until it is done again.
A read accepted just before done falls still returns the old entry, because
the control side reads the buffer at most 5 control clocks (80 ns) after the
synthesis side drops done, and the synthesis side writes no entry earlier
than 19 synthesis clocks after its reset begins (152 ns at P=2, 228 ns at
P=3). Note that a host read-out which spans such a restart gets zeros from
that point on, or entries of the new capture once it is done, and SNAP_STATUS
read afterwards does not show it. A ctrl reset stops any capture. A reset of
the DAC slow domain during a DAC capture leaves a gap in the samples. Because
the buffer is written on the synthesis clock, a DAC capture also waits while
the synthesis domain is held in reset after a reference loss.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously, at least 16 clocks long. No crossing port accepts a transfer
while the logic behind it is in reset.

============  ================================================================
Domain alone  Effect
============  ================================================================
syn           Frame counter to 0 and every tone restarts from the active host
              table at frame 0 with its initial phase. The generation goes on
              from that table's. A commit whose landing superframe was not yet
              fully read is undone, lands again, and COMMIT_FRAME and the
              generation report that second landing, so its generation is the
              same as at the first. A commit whose landing superframe was read
              just before the reset, but whose done ctrl had not yet seen, is
              answered at once and does not land again. Output muted until
              output frame 11. A commit request that arrives during the reset
              waits and is handled after it, a timed one that has become late
              as immediate. A snapshot capture in progress or done starts
              again after the reset.
dac_slow      The gearing start-up sequence runs, so the DAC clock stops for
              about 0.3 us. The output stage stays in reset until ctrl has
              sent its settings again (see DAC gearing). FIFO emptied and
              refilled to half, output mid-scale meanwhile, clip counter
              cleared. The comb continues
              underneath, so only the latency of the DAC words changes. A
              DAC snapshot continues with a gap.
ctrl          Registers return to their reset values and are sent to the
              output stage, so gain, mode and format return to theirs. The
              shadow table reads as zero at once (a written flag per tone is
              cleared, with no sweep). The synthesis keeps the active tables
              and runs on. Ethernet requests get status 4 meanwhile, and a
              block during which the reset came gets status 4 with no data.
              Any snapshot capture stops and the snapshot registers return
              to 0. The tracking unit clears every loop and its run flags,
              so no loop runs until a host commit has copied its settings
              again, forgets a waiting host request and makes no event until
              its frame grid is accepted again (two superframes).
eth           MAC, ARP and UDP state cleared, and the receive FIFO is
              emptied, so frames received but not yet handled are lost. A
              register access already passed to ctrl completes there, but its
              reply is lost.
rgmii_rx      The frame being received is dropped. Frames already received
              are kept.
link_rx       Alignment is dropped without counting, and ctrl closes an open
              inbound frame as dropped.
link_tx       Idle symbols while in reset. A frame on the line is cut off and
              a waiting send is dropped.
osc           Reset only by configuration. An osc reset alone restarts the
              reference monitor, which holds the mute until it has seen the
              reference for 64 osc clocks, restarts the gearing and holds syn
              until the tracking unit releases it. ctrl runs on.
============  ================================================================

A register access in the first clock after a domain's reset ends is accepted
normally.

Clock crossings
---------------

========================  ===================================================
Crossing                  Structure
========================  ===================================================
rgmii_rx to eth           gray-coded dual-clock FIFO of received frames
eth to ctrl               request-acknowledge handshake on a held bus, one
                          register access at a time
ctrl to syn, tables       dual-clock block RAM, two banks, read only after the
                          commit handshake has switched banks
ctrl to syn, commits      request-acknowledge handshake on a held bus
syn to ctrl, frame        gray-coded counter
ctrl to dac_slow          request-acknowledge handshake on a held bus
dac_slow to ctrl, clips   the count rides back on the response bus of the
                          ctrl to dac_slow handshake
syn to dac_slow           gray-coded dual-clock FIFO of samples
link_rx to ctrl, events   gray-coded dual-clock FIFO of 16 entries in LUT
                          RAM, pointers never reset
link_rx to ctrl, levels   two-flop synchronizers on aligned, the link_rx
                          reset and the link_rx_clk/16 toggle
ctrl to link_rx           two-flop synchronizers on the realign level and the
                          ctrl reset
ctrl to link_tx, send     toggle through a two-flop synchronizer
syn and link_tx,          request-acknowledge on a held bus (bank, frame
frequencies               number) and a dual-clock block RAM of four banks,
                          read only while granted
syn to ctrl, status       dual-clock block RAM of 16 frames, read after the
                          number of the last complete frame, passed on a held
                          bus with a toggle handshake, shows the frame
                          complete; a read is dropped when the writer is more
                          than 12 frames ahead
ctrl to syn, offset       dual-clock block RAM of four banks, read only in the
targets                   landing superframe of the request that names the
                          bank; a bank is rewritten only after a later request
                          has landed
ctrl to syn, snapshot     two-flop synchronizer on go, with point and tone
                          range held while go is high
syn to ctrl, snapshot     two-flop synchronizers on active and done; buffer,
                          entry count, first frame and exponents read only
                          while the synchronized done flag is high
dac_slow to syn,          gray-coded dual-clock FIFO of 16 entries of four
snapshot                  samples
ref_clk to osc            divide-by-16 toggle through a two-flop synchronizer
osc to dac_slow, mute     asynchronous clear of the output register, release
                          through two flops
osc to the gearing        STOP resynchronized in ECLKSYNCB; CLKDIVF and ODDRX2F
                          resets, and the clear of the DAC clock enable, change
                          only while the edge clocks are stopped
osc to every domain       reset synchronizers on the domain resets
osc to ctrl, loss         two-flop synchronizer
ctrl to syn, hold         level into the syn reset synchronizer
flux_sync to ctrl         two-flop synchronizer
========================  ===================================================

Latency
-------

The commit-to-DAC latency is the same for every commit at one grade, because
every unit has a fixed latency. At P = 2 (8 ns clocks), counted from the
first clock of the superframe that holds the commit frame:

======================================  ==========  ===========================
Step                                    Clocks      Source
======================================  ==========  ===========================
tone path, state read to u and v        31          23 + 4P
bin assembler, first beat to read-out   138         Bin assembler
inverse FFT                             174         Inverse FFT
filter, last input beat to output       84 + 128    Polyphase filter, one
                                                    superframe of input
group delay of the prototype            384         768 samples at 2 per clock
sample FIFO, output stage and gearing   about 16    half-full FIFO start
sum of the stated rows                  about 955   7.64 us
measured on the top-level testbench     967.5       7.74 us
======================================  ==========  ===========================

The transition of a step is centred on the DAC 7.74 us after the start of
its commit superframe at P = 2, of which 3.07 us is the prototype's group
delay. The top-level system test measures it on every scenario from the
alignment of the card's DAC words with the model's (tb/top/README.md,
Latency). At P = 3 it measures 10.29 us (7.22 us of pipeline at 12 ns per
clock plus the same group delay). The two grades therefore differ by
2.55 us, and the sync delay of each grade must absorb its own figure. Both
figures come from the system runs of tracking.scn and seven other scenarios
on commit 5602fd2, where every run gave the same value to within 1 ns.

At 125 kHz flux-ramp frames (8 us, 500 control clocks) the delay from a
measured frame to the resonator follows from these figures and the clock
rules of Sync window and commit events. Take t0 as the pin edge of the sync
that ends flux-ramp frame n, assume that the demodulator starts its inbound
frame for frame n at t0, and take SYNC_DELAY = 0. The rows marked model are
what ``model/control.py`` gives for every frame phase, and the last row adds
the commit-to-DAC latency measured above for a commit frame that opens its
superframe:

==============================================  ======================  ======
Event                                           Time after t0 (clocks)  Source
==============================================  ======================  ======
inbound frame for frame n complete, CRC event   2.86 us (179)           model
validated table ready for a cutoff              2.99 us (187)           model
cutoff of the window after t0, too early        0.03 to 0.53 us         model
                                                (2 to 33)
window after the next edge opens                8.03 us (502)           model
its cutoff                                      8.03 to 8.53 us         model
                                                (502 to 533)
commit frame starts                             10.61 to 11.10 us       model
                                                (663 to 694)
centre of the step at the DAC, P = 2            18.4 to 18.8 us         measured
==============================================  ======================  ======

A correction measured in frame n therefore reaches the resonator in frame
n + 3, because the window after t0 has cut off before the frame is
validated. The commit lands 484 to 515 clocks (7.74 to 8.24 us) after the
CRC event, depending on where the cutoff falls in its frame. This meets the
requirement that an error word takes effect within one flux-ramp frame when
the cutoff lies at most 16 clocks after the window opens, and misses it by
up to 0.24 us otherwise. The requirement is kept and the miss is listed. The
commit lands 502 + p + 161 clocks after t0, with p the cutoff's phase in its
frame (0 to 31), and the inbound frame with its validation takes 187 of
them. Note that the delay from the end of the
measured frame to the step at the DAC does not depend on when the
demodulator sends its frame, while the figure counted from the CRC does.

Counted at the DAC, where the demodulator's window lies, the same correction
takes effect about 15.5 us after its CRC event at P = 2, and no phase of the
sync can bring it below the sum of the validation, the guard before the
commit frame and the commit-to-DAC latency, about 10.4 us. This misses the
one-frame requirement by more than the figure at the tone stage, and the
README lists it with this arithmetic.
