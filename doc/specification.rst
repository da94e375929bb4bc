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
==========  ======  ===========================================================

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
in frame f. With D = T(f).freq - freq taken as a 32-bit signed difference:

====================================  ========================================
Case                                  Action in frame f
====================================  ========================================
T(f).en = 0                           en = 0, gen = G(f)
en = 0 or gen invalid, T(f).en = 1    start: en = 1, phi = T(f).phase,
                                      freq = T(f).freq, home = bin(freq),
                                      a, b, delta from T(f), gen = G(f)
\|D\| <= 2^19 (ordinary step)          freq, a, b, delta from T(f), gen = G(f)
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
between the lanes. Beat t of the output carries x[d] on lane a and x[d+128]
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
syn without a commit_done. Table writes are ignored during the ctrl reset. The
tracking commit inside the sync window (see Tracking) is the third kind and
is not built yet.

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

Unit boundaries
---------------

Units pass frames as streams of beats on the synthesis clock. Each stream
below exists once per engine e (0 to P-1), and engine e always carries frame
S+e of superframe S. A unit must accept a new frame every 128 clocks without
gaps. The tone path reads tone t's state and host-table entries on clock t of its
superframe (clock 0 is the first after syn_rst falls), writes the state back
at clock 4 + 4P and registers u, v and tone_first at clock 22 + 4P (30 at
P = 2, 34 at P = 3). The top level counts superframes from the first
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
=====================  =======================================================

Tracking loops
--------------

Each tone has a proportional-integral loop on the control clock that steers
its applied frequency from the error words of the demodulator link. The
applied frequency is the host's centre plus the loop's offset o. Positive
error words raise the frequency.

.. code-block:: text

   i' = clamp(i + ((Ki * e) >> 4), -L, L)
   t  = clamp(i' + ((Kp * e) >> 4), -L, L)
   o' = oc + clamp(t - oc, -2^19, 2^19)

e is the tone's 16-bit signed error word, Kp and Ki are 16-bit signed gains
and L is the tone's offset limit (27 bits, at most 8 bins). oc is the offset
that the latest commit event took. The slew limit of 2^19 is 1/32 bin and
counts from oc rather than from the last update, so every commit is an
ordinary step even when two validated frames fall between commit events. A
tone whose loop is disabled, whose tone is off, or whose loop is frozen keeps
i and o. Kp, Ki, L and the loop enable are those of the host table active
when the CRC passes.

A loop update reaches a crossing tone at its commit frame as an ordinary
step, and the crossfade goes on. A fading tone ignores offset changes. An
ordinary host step of the centre keeps i and o, so the tone moves to the new
centre plus o. Whether a host change is a far retune is decided on the new
centre against the applied frequency.

Staging. The words of an inbound frame are written into one of two word
buffers as they arrive. Only when the frame's CRC has passed does its buffer
become the validated one, and only then are the 128 loop updates computed,
starting from the newest validated loop state (the staged table), in about
130 control clocks. A bad CRC, lost alignment or a lost link drops the buffer
that was filling and changes nothing else, so a corrupted word never reaches
an integrator, and a frame that arrives while the previous one waits for its
commit never overwrites validated words. The commit makes the staged offsets
current. If two validated frames fall between commits, the second builds on
the first.

Far retune. From the first fade-out frame of a far retune until two complete
flux-ramp periods after its fade-in has ended, the tone's loop is frozen and
its error words are ignored, because they measure a faint or absent tone.
Exactly, a frame whose CRC passes while the tone fades (a CRC on a frame
boundary belongs to the frame before) is ignored for that tone, and so is
every frame until the third synchronized sync edge after the fade-in has
ended. At the switch frame i and o are cleared, also in a commit event that
is still pending, so the tone appears at exactly the commanded centre and
starts tracking there. The tone stage reports the fade
state of every tone to the control domain with the applied frequencies (see
Demodulator link).

Sync window and commit events
-----------------------------

The flux-ramp sync input is synchronized into the control domain, and its
rising edge starts a delay of SYNC_DELAY control clocks, after which the
window is open for WINDOW_LENGTH control clocks (16 ns each). The demodulator
discards its data in the window, and SYNC_DELAY is set so that the window
seen at the DAC covers that stretch after the commit-to-DAC latency.

Every window produces exactly one commit event, with or without a validated
inbound frame. It lands at the first frame boundary b with b - G at or after
the window's start and b + G at or before its end, where G is the settling
guard. The event makes the staged loop offsets current (only those that a
good CRC validated since the last event) and applies a pending host commit.
With the sync running, host commits therefore land at the next window, and
one outbound frame reports every change. With the sync off, host commits are
timed or immediate as in Tone control.

Timing in control clocks. The sync edge counts two clocks after the pin,
when it leaves the synchronizer, and SYNC_DELAY and WINDOW_LENGTH are sampled
then. The window is [edge + 2 + SYNC_DELAY, edge + 2 + SYNC_DELAY +
max(WINDOW_LENGTH, 416)). A sync edge that arrives during the delay or an open
window is ignored. Frame b starts at control clock 32b after the synthesis
start. A commit event at frame b takes the staged offsets and any host
request as they stand at clock 32b - 192, its cutoff. A loop update is in the
staged table 130 clocks after its CRC has passed. The outbound frame leaves
32 clocks after the window closes. With the sync enabled, a COMMIT write only
requests, and the request lands at the first event whose cutoff is at or
after it. A later request replaces a waiting one. With the sync disabled
there are no commit events, loop updates stay staged, and outbound frames
leave every 500 clocks (8 us).

The settling guard comes from the prototype. The 1535-tap filter spreads a
frequency step over twelve frames and is symmetric, so only half the step
has happened at the nominal instant. G is the time from the nominal instant
after which the instantaneous frequency of a 1/32-bin step stays within 0.1 %
of its final value, and the same time before it. The measurement script
``model/measure/settling.py`` derives it as 641 samples (5.01 frames), and the
rule uses G = 6 frames (192 control clocks), which keeps the commit boundary
on the frame grid with margin. The shortest window is one frame plus 2G, 416
control clocks (6.66 us), and a shorter WINDOW_LENGTH is raised to it. At
125 kHz flux-ramp frames (500 control clocks) SYNC_DELAY must therefore stay
below 84 clocks, or every other sync edge falls into an open window and is
ignored.

Demodulator link
----------------

Each direction has three LVDS data pairs and a forwarded clock at 125 MHz,
double data rate, which carries one 6-bit symbol per clock. Lane 2 carries
bits 5 and 4 (rising edge first), lane 1 bits 3 and 2, lane 0 bits 1 and 0.
Symbols form a bit stream, most significant bit first. The transmitter sends
the clock from the 90 degree PLL output, so the edge sits in the middle of
the data eye.

Between frames the line carries the idle symbol 0x15. A frame is a 32-bit
start marker 0x1ACFFC1D, a 32-bit header, the payload and a 32-bit CRC, then
idle bits to the next symbol boundary.

=========  ==================================================================
Field      Contents
=========  ==================================================================
header     [31:16] frame count, [15:8] type (1 error words, 2 frequencies),
           [7:0] number of words (128)
payload    inbound: 128 error words of 16 bits (2,144 bits with framing,
           2.86 us); outbound: 128 applied frequencies of 32 bits (4,192
           bits, 5.59 us)
CRC        CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF,
           final inversion, not reflected, over header and payload
=========  ==================================================================

Alignment. After a reset or a loss, the receiver needs 64 consecutive idle
symbols before it accepts a marker. It also finds the half-clock offset of
the double-data-rate capture there, because 0x15 read one edge late is 0x2A.
Any symbol between frames that is neither idle nor the start of a marker
drops alignment, discards the frame in progress and is counted.

Loss. The link is lost when the forwarded clock stops for 1 us, seen through a
toggle synchronizer, or when no good frame arrives in four flux-ramp periods
while the sync runs (64 us with the sync off). Frames are dropped from the
loss until 256 control clocks after the link is back. A lost link holds every tone at
its applied frequency, and the hold is phase-continuous because the tones
keep running.

Outbound frames. Exactly one frame leaves per flux-ramp period, 32 control
clocks after the window closes, also when the inbound frame was discarded. Its
header carries the low 16 bits of the frame number of the latest commit and
its payload every tone's applied frequency after that commit. With the sync
off a frame leaves every 8 us.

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
apply. The comb keeps running underneath, so switching back restores it with
its phases intact.

Reference loss
--------------

A divide-by-16 toggle on the reference clock itself is synchronized into the
osc domain, which runs from OSCG (DIV 8, about 38 MHz) and so does not depend
on the reference. When no toggle arrives for 64 osc clocks (under 2 us even
at the oscillator's slow limit) the reference is declared lost. The output
stage is muted through a two-flop synchronizer within three more DAC slow
clocks, far inside the specification's 10 us, and the synthesis domain is
held in reset. This assumes the PLL keeps clocking while it drifts, which
holds for the first tens of microseconds after the reference stops. When the
PLL has relocked, the synthesis reset is released at the first flux-ramp sync
edge, and frame 0 starts 64 control clocks after that edge leaves the
synchronizer, whatever SYNC_CONTROL says. The comb restarts from its
programmed initial phases, and every loop is cleared.
The output stays muted until the filter is live at output frame 11.

Snapshots
---------

One 16K x 36-bit capture buffer can record the tone point (u of a chosen range
of tones, every frame), the bin point (Xs of every bin with the frame's
exponent e, every frame) or the
DAC point (the output words). A capture starts on a software, sync,
CRC-error or clip trigger after it has been armed, fills the buffer and
stops. The buffer is a dual-clock block RAM written in the synthesis or DAC
slow domain and read over Ethernet only after the synchronized done flag.
Arming during a capture aborts it and starts over.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously, at least 16 clocks long. No crossing port accepts a transfer
while the logic behind it is in reset.

============  ================================================================
Domain alone  Effect
============  ================================================================
syn           Frame counter to 0 and every tone restarts from the active host
              table at frame 0 with its initial phase. A commit whose landing
              superframe was not yet fully read is undone, lands again, and
              COMMIT_FRAME and the generation report that second landing. Output muted until
              output frame 11. A commit request that arrives during the reset
              waits and is handled after it, a timed one that has become late
              as immediate.
dac_slow      FIFO emptied and refilled to half, output mid-scale meanwhile,
              clip counter cleared. The comb continues underneath, so only
              the latency of the DAC words changes.
ctrl          Registers return to their reset values and are sent to the
              output stage, so gain, mode and format return to theirs. The
              shadow table reads as zero at once (a written flag per tone is
              cleared, with no sweep). The synthesis keeps the active tables
              and runs on. Ethernet requests get status 4 meanwhile, and a
              block during which the reset came gets status 4 with no data.
eth           MAC, ARP and UDP state cleared. A register access already passed
              to ctrl completes there, but its reply is lost.
rgmii_rx      The frame being received is dropped.
osc           The reference monitor restarts and holds the mute until it has
              seen the reference for 64 osc clocks.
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
dac_slow to ctrl, clips   gray-coded counter
syn to dac_slow           gray-coded dual-clock FIFO of samples
link_rx to ctrl           dual-clock block RAM word buffers, read after a
                          synchronized validated flag (not built)
ctrl to link_tx           dual-clock block RAM of frequencies, read after a
                          synchronized start flag (not built)
syn to ctrl, status       dual-clock block RAM, double-buffered per superframe
                          (not built)
syn, dac_slow to eth      snapshot buffer, read after a synchronized done flag
                          (not built)
osc to every domain       two-flop synchronizer on the mute and reset levels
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
tone path, state read to u and v        30          22 + 4P
bin assembler, first beat to read-out   138         Bin assembler
inverse FFT                             174         Inverse FFT
filter, last input beat to output       84 + 128    Polyphase filter, one
                                                    superframe of input
group delay of the prototype            384         768 samples at 2 per clock
sample FIFO, output stage and gearing   about 16    half-full FIFO start
total                                   about 954   7.6 us
======================================  ==========  ===========================

The transition of a step is centred on the DAC about 7.6 us after the start
of its commit superframe, of which 3.07 us is the prototype's group delay.
The rows are the units' stated latencies added up; the total has not yet
been measured on the top-level testbench. At P = 3 the same steps take a
different number of 12 ns clocks, and equalizing the two grades is left to
the grade-7 build.

At 125 kHz flux-ramp frames (8 us) the delay from a measured frame to the
resonator follows from these figures. Take t0 as the end of flux-ramp frame n,
which is also the sync edge of frame n + 1, and SYNC_DELAY = 80 clocks, near
the largest that 125 kHz allows:

==============================================  ===============
Event                                           Time after t0
==============================================  ===============
inbound frame for frame n complete, CRC passed  2.86 us
loop update in the staged table (130 clocks)    4.94 us
window of frame n + 1 opens, its cutoff          1.31 us, too early
window of frame n + 2 opens                     9.31 us
cutoff and commit frame (guard 3.07 us)         about 12.4 us
centre of the step at the DAC                   about 20 us
==============================================  ===============

A correction measured in frame n therefore reaches the resonator in frame
n + 3, two and a half flux-ramp frames later, because the shortest window
takes most of a period and the update misses the window that follows its
own frame. The sync delay absorbs the fixed part of the delay at the
demodulator.

This misses the requirement that an error word takes effect within one
flux-ramp frame: at 125 kHz the commit lands about 9.5 us after the CRC. The
requirement is kept and the miss is listed. The sum that must fit in 8 us is
the inbound frame (2.86 us), the loop update (2.08 us) and the guard on both
sides of the commit frame (2 x 3.07 us). Updating the loops as the words
arrive and using the measured guard of 5.01 frames (2.56 us) instead of six
would bring it to 7.98 us, which is not yet done.

Not yet built
-------------

The demodulator link, tracking loops, sync window, snapshots, single-tone
generator and reference monitor are specified above but not built. Their pins
exist at the top level, driven to a safe idle state, and the README lists
them.
