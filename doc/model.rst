Reference model
===============

The model in ``model/`` computes the comb path exactly as the Comb
synthesizer specification defines it, in integer Python with NumPy, and is
the reference for every DAC word. It works frame by frame and knows nothing
about P, so one run serves both grades. The RTL is never consulted to build
it.

The tone stage (``model/comb.py``) is stepped one frame at a time over all
128 tones at once, because each frame starts from the state that the previous
one left: host change rule, far retune, crossing rule, sine lookups, u and v,
and the weights. Everything after it has no state that feeds back, so the bin
assembler, the inverse FFT, the polyphase filter and the output stage each run
over all frames in one vectorized pass. A 128-tone run of 600 frames takes
under a second, and writing its vectors about two more.

The inverse FFT follows the specification's radix-4 decimation-in-frequency
flow graph node by node, with the rotations and roundings where the
specification puts them. ``numpy.fft`` appears only in the tests. The constant
tables come from ``model/tables.py``, and the prototype from the ROM file that
``model/prototype.py`` writes, so the model and the RTL read the same
coefficients.

Block floating point is carried as one exponent per frame. The bin assembler
sums \|Re\| + \|Im\| of every part of the frame's beats into S, picks e from S,
and shifts X by e into Xs. The exponent rides with the frame through the
inverse FFT untouched (``Result.exponent`` holds it). The filter takes the
largest e of its 12 frames as E, brings the other frames down to E before the
products and shifts the sum by 17 - E, so y is on a fixed scale of about A/2
for a lone tone at a bin centre. For example, a lone tone at A = 8192 has S
near 8192 to 11,585, so e = -3, and its bin holds about 65,536 rather than the
64 that a fixed shift by 7 would leave. The rounding ``rs`` of the
specification is ``comb.round_shift``.

Frames before frame 0 are taken as zero with e = -8 in the filter. The
hardware holds stale data there, which is why the comb is muted for output
frames 0 to 10 and why a testbench compares filter output only where ``live``
is 1.

Control domain
--------------

``model/control.py`` adds the control domain around the comb path: the
flux-ramp sync window, the tracking loops, commit events, the demodulator
link and reference loss. Time is counted in control clocks (16 ns) from the
start of frame 0, and a frame is exactly 32 of them. The model handles events
in time order and steps the tone stage one frame at a time between them. Every
event at or before a frame's start is handled before that frame is computed,
so nothing depends on P. ``model/link.py`` holds the framing and the CRC-32.

A scenario gives each inbound frame by the clock of its CRC event. The model
puts its header 174 clocks earlier, which is when the link has received the
first 64 of the frame's 2144 bits at 12 bits per clock, and latches the
freeze, the gains and the loop enables there. The loop update itself is
computed when the frame is validated, 8 clocks after the CRC event. That
gives the same integrators and targets as the hardware, which computes each
word as it arrives, because frames never overlap and the validated state
changes only between frames.

A commit event carries a copy of the validated table (t and updated for every
tone) to the tone stage, apart from the host table. The tone stage keeps each
tone's centre (the host frequency it last applied), its committed offset c
and the offset o it applied. In the landing frame ``ToneStage.step`` moves c
towards t by at most 2^19 for every tone with updated = 1 that does not fade,
and a running tone that does not fade then always runs at centre + c.

Rules
~~~~~

The specification's clock rules are constants at the top of
``model/control.py`` (GUARD_CLOCKS, MINIMUM_WINDOW, HEADER_LEAD,
VALIDATE_CLOCKS, STATUS_LAG, SETTLED_EDGES, HOST_COPY_CLOCKS,
HOST_RELEASE_CLOCKS). Where the specification leaves a case open, the model
fixes it as below.

================================  =============================================
Case                              Rule in the model
================================  =============================================
events on one clock               handled in this order: register writes,
                                  reference, link state, status (a switch
                                  that becomes known), sync edge, CRC event,
                                  validation, COMMIT write, window opening,
                                  cutoff, copy offer, outbound frame, timer
edge counted for the freeze       an edge at clock T or later counts, and the
                                  header at h counts edges up to h - 1
frame across a restart            dropped unless its header comes at or after
                                  frame 0 of the current run
sync disabled                     no windows and no tracking commits. Loop
                                  updates stay validated, host commits are
                                  timed
link loss                         a frame whose CRC event comes from linkloss
                                  until 179 clocks after linkup is never
                                  sent. A good frame goes on only if link_up
                                  was 1 for the 256 clocks before its event
                                  (Demodulator link). Clock 0 is the end of
                                  the ctrl reset, and the clock stop and
                                  return are taken at linkloss + 66 and
                                  linkup + 6
outbound frame                    its count is the latest landing frame (host
                                  or event) of the current run, or 0 before
                                  any, and its payload is every tone's freq
                                  field in that frame. A tone that has not
                                  started reports 0
outbound, sync disabled           clock 32b of every frame b > 0 of the run
                                  that is a multiple of 16. Through a
                                  reference loss the old grid sends up to the
                                  restart's sync edge
reference loss                    the synthesis stops at the loss clock and
                                  every mode is muted from there. The model
                                  mutes at once, and the hardware must mute by
                                  625 clocks (10 us) after the loss. A commit
                                  event whose cutoff has passed is lost with
                                  the run
restart                           frame 0 of the new run starts 64 clocks after
                                  the first synchronized sync edge at or after
                                  relock, with or without SYNC_CONTROL. Every
                                  tone starts from the active host table, and
                                  every loop starts afresh. The mute holds
                                  until output frame 11 of the new run
single-tone mode                  switches take effect at sample 4t of the
                                  write at clock t. The phase is 0 at the
                                  first sample of every single-tone stretch.
                                  A limited word counts as a clip
================================  =============================================

A scenario's ``commit FRAME`` with the sync enabled is a COMMIT write at clock
32 * FRAME. The result of ``run_card()`` lists every event
(``events``: cutoff clock, frame, whether it carried a host request, and its
targets) and every validated frame (``validations``: clock, integrators,
targets and updated flags), which is what a unit testbench of the tracking
unit compares.

For example, tracking.scn syncs at clock 100 and every 500 after it, with
SYNC_DELAY 20. The first window opens at 122 and ends at 476, its cutoff is
at 127 and its event lands at frame 9, and its outbound frame leaves at 508.
The host table of ``commit 30`` is offered at 1216 and lands with the event
at frame 56 (cutoff 1631). The frame with its CRC event at 2300 is the first
whose header (2126) sees the loops enabled, and it commits at frame 87. An
error word of 1000 with Kp = 256 and Ki = 64 first gives i = 4000 and
t = 20000, and each later frame adds 4000 to both.

Headroom checks
---------------

Every run checks the bounds of the specification's Headroom section at every
node and raises ``HeadroomError`` naming the node, with the frame and index of
the worst value. The names below are the ones the exception carries.

======================  =======================================================
Node                    Check
======================  =======================================================
tone u, tone v          each component of every tone, at most 2^16 + 1
tone \|u\|+\|v\|        per tone before weighting, at most 103,620
tone parts              per tone, magnitudes of all its home and other parts,
                        at most 103,622
U, V                    each component of every accumulator, at most
                        128 * (2^16 + 2)
S                       per frame, at most 18,758,400
e                       S at most 130048 * 2^8, so that e exists, and e within
                        -8 to 8 at the filter input
Xs                      per frame, sum over bins of \|Re\| + \|Im\|, at most
                        130,304
IFFT stage s sum        magnitude of every node y_k[n] of stage s, below
                        130,400
IFFT stage s rotation   magnitude of every rotated node of stages 1 to 3,
                        below 130,400
filter x'               no aligned value larger than its input
filter accumulator      each component of acc, below 1.55e10
y                       each component of the filter output, below 3.03e7
output product          each component of y * G, below 2^41
======================  =======================================================

The bounds that are implied by an earlier one (X within 26 bits, the IFFT
output within 18 bits, a tone's parts within 146,550 in \|Re\| + \|Im\|) are
not checked separately. The y check is implied too, by the accumulator
bound and E at most 8, and stays because the specification lists it.

``tests/cases/headroom.scn`` drives two worst cases through the whole path.
The first table puts 128 tones at A = 65535 with gamma at its limit, in phase,
and reaches 103,619.6 of the 103,622 allowed per tone (with e = 8). The second
puts S exactly on the threshold of e = 6 with every part on the real axis, so
Xs sums to 130,048 and the largest IFFT node is 130,049.2 of the 130,400
allowed. Note that full amplitude is not the worst case for the inverse FFT
any more, because the exponent rescales every frame. The worst case is a frame
whose S lands just on a threshold, with its parts on the axes (so that S is
the sum of their magnitudes) and adding in phase at one output index.

Scenarios
---------

A scenario is a plain-text file in ``tests/cases/`` with one command per line.
Everything after ``#`` is a comment. Numbers are decimal or ``0x`` hex, with
an optional minus sign. The commands are applied in file order, which is also
the order in which the top-level testbench issues them.

========================================  =====================================
Command                                   Effect
========================================  =====================================
``frames N``                              run length in output frames
``gain G``                                OUT_GAIN, 0 to 65535 (default 4096)
``format twos|offset``                    output format bit (default twos)
``mode comb|single|mute``                 starting output mode (default comb)
``mode comb|single|mute at TIME``         mode switch at control clock TIME
``mode pattern ramp|alternating``         test pattern
``mode pattern fixed I Q``                fixed words, -8192 to 16383 each
``tone T [FIELD VALUE ...]``              writes fields of shadow entry T
``commit FRAME``                          with the sync disabled, a timed
                                          commit landing at frame FRAME. With
                                          it enabled, a request written at
                                          clock 32 * FRAME
``set NAME VALUE [at TIME]``              register write, at clock 0 without
                                          ``at``
``sync TIME``                             flux-ramp sync rising edge at the pin
``link TIME KIND WORDS``                  inbound frame whose CRC completes at
                                          TIME. KIND is ``good``, ``badcrc`` or
                                          ``misaligned``
``linkloss TIME``, ``linkup TIME``        link clock stops, starts again
``refloss TIME``, ``relock TIME``         reference lost, PLL relocked
========================================  =====================================

``sync`` and ``link`` take ``every PERIOD count N`` after the first TIME
for N events PERIOD clocks apart. WORDS is either 128 error words or any
mix of ``all W`` and ``tone T W``, applied left to right on words that start
at 0. The registers of ``set`` are SYNC_CONTROL, SYNC_DELAY, WINDOW_LENGTH,
SINGLE_FREQ, SINGLE_AMP and SINGLE_IQ. Link frames must complete at least
211 clocks apart (a frame and 64 idle symbols). A timed commit after a
reference loss is refused, because frame numbers restart there, and so is
clearing SYNC_CONTROL while a request waits.

The tone fields are ``freq`` (32-bit, signed or unsigned), ``phase``,
``amp`` (0 to 65535), ``delta`` and ``gamma`` (-32768 to 32767),
``enable`` (0 or 1), and the loop fields ``kp`` and ``ki`` (-32768 to 32767),
``limit`` (0 to 2^27 - 1) and ``loop`` (0 or 1). The loop fields are written
to TONE_LOOP, TONE_LIMIT and bit 1 of TONE_CONTROL. Fields that a line leaves out keep their shadow value,
and the shadow starts at zero.

``gain``, ``format`` and the starting ``mode`` must come before the first
commit. A test pattern holds for the whole run. Commit frames must rise and lie inside the run. An unknown
command, a missing or extra argument or a value out of range stops the parser
with the file name and line number.

For example, a tone at the centre of bin 3 that steps up by 1/32 bin:

.. code-block:: text

   frames 75
   tone 0 freq 0x03000000 amp 20000 enable 1
   commit 30
   tone 0 freq 0x03080000
   commit 61

Note that a tone always starts in its nearest bin, and one ordinary step is at
most 1/32 bin, so a crossing needs three steps from 0.49 bin. The bin and comb
cases are built that way.

Unit testbenches commit much closer than the Ethernet path allows, so
``python3 -m model.vectors --no-spacing-check`` skips only the spacing rule
and marks host.txt as not meant for the top-level testbench. The tone_*.scn
scenarios are written for the tone-path unit testbench in that way. The
top-level testbench runs ``--frame-offset 1500``, which moves every commit
and the run length by 1,500 frames before the model runs, because the
read-out dither follows the frame number.

Commit spacing. The top-level testbench writes a commit's shadow words over
Ethernet only after the previous commit has landed, and then writes COMMIT.
``model.vectors`` therefore rejects a scenario unless its first commit lands
at frame 30 or later and every later commit lands at least 25 + 4R + ceil(W/2)
frames after the previous one, where W is the number of shadow words written
between the two. For example, a commit that follows a whole-table rewrite of
640 words needs 350 frames. The model itself has no such limit, and the unit
tests commit at any frame.

The testbench may shift every commit frame by one common offset B, because it
reads FRAME_COUNT before the first commit and cannot know in advance how long
the first table takes to load. The comb output is exactly zero before the
first commit (no tone runs, every frame has e = -8), so the shift only delays
the DAC stream by 128 * B samples, and the alignment at the first non-zero
word removes it. ``model.vectors`` checks that every DAC word before the first
commit is zero in comb mode and fails otherwise.

Golden vectors
--------------

.. code-block:: text

   python3 -m model.vectors tests/cases/comb.scn build/model/comb

writes the files below. Each starts with ``#`` and the column names, then has
one beat per line as signed decimal integers separated by spaces. The
command fails with a message on a scenario error, a headroom violation, a
spacing violation or a non-zero word before the first commit.

============  ======================  ==============================================
File          One line per            Columns
============  ======================  ==============================================
host.txt      host operation          ``write ADDR DATA`` or ``commit FRAME``
table.txt     commit and tone         frame t en freq phase a b delta
tone.txt      frame and tone          f t home other other_valid, then u and v of
                                      the home bin and u and v of the other bin
                                      (re, im each)
bins.txt      frame and beat k        f k e, Xs[k] re im, Xs[k+128] re im
ifft.txt      frame and index d       f d e re im, in natural order of d
filter.txt    output sample n         n re im live, y as 26-bit values
dac.txt       output sample n         n I Q clip
link_out.txt  outbound frame          time header crc, then the 128 applied
                                      frequencies
link_in.txt   inbound frame           time kind accepted header crc, then the
                                      128 error words
events.txt    event                   time, a name and its arguments
============  ======================  ==============================================

``host.txt`` starts with the output settings as register writes (OUT_CONTROL,
OUT_GAIN, and TEST_WORD for a fixed pattern), followed by the tone register
writes and commits in scenario order. DATA is the 32-bit register word, with
words of 2^31 and above written as negative numbers. A ``commit FRAME`` line
stands for a write of ``FRAME | 1 << 31`` to COMMIT, which the testbench
issues once the previous commit is no longer busy.

The column ``e`` of ``bins.txt`` and ``ifft.txt`` is the frame exponent,
repeated on every row of the frame. It is what the ``first`` beat of the
bins-to-IFFT and IFFT-to-filter streams carries.

In ``link_out.txt`` and ``link_in.txt`` the header and the CRC are the 32-bit
words taken as signed, and time is the control clock at which the frame
leaves or its CRC completes. ``kind`` is 0 good, 1 bad CRC, 2 misaligned. A
bad-CRC frame carries its true CRC with bit 0 inverted, and a misaligned one
its true CRC, for the testbench to send after a symbol that breaks alignment.
Inbound headers count the scenario's frames from 0. ``events.txt`` lists the
timed register writes (``write ADDR DATA``), sync edges, link and reference
events, and what the model derived from them: every window with its start,
end and commit frame (-1 if it had none), ``muted_by`` for each loss and
``restart`` with the clock of the new frame 0.

After a reference loss the frame files hold each synthesis run in turn, each
numbered from frame 0, and the samples of ``filter.txt`` simply continue. The
DAC words stay on one time axis, on which sample 4t belongs to control
clock t.

``table.txt`` holds what the tone stage reads from the host-table bank, with a
and b already formed from A and gamma, and the frame at which the commit
lands.

In ``tone.txt`` a tone that is not running has zeros in every column after t,
including home. The bin assembler adds nothing for it, so a testbench may
treat its bin fields as don't-care.

``dac.txt`` has a second header line ``# samples N first_nonzero K``. K is the
first sample whose I or Q word is not zero (-1 if there is none), and the
top-level testbench aligns its capture there. I and Q are the 14-bit words as
signed integers before the format bit, so the pins carry ``word & 0x3FFF``,
with bit 13 inverted in offset binary. ``clip`` is 1 on a sample in which I or
Q was limited, and CLIP_COUNT after sample n is the sum of the column up to n.
The test patterns are given on the same footing. The ramp's I word is the
sample index modulo 2^14, so only the steps between words are defined, and the
alternating pattern starts with 0x2AAA at sample 0.

Ideal synthesis
---------------

``model/ideal.py`` makes the floating-point comb that the measurement scripts
compare against. Every running tone is a continuous-phase complex
exponential with its corrections, I = A*gI*cos(phi) and
Q = A*gQ*sin(phi + delta), delayed by the filter's 768 samples and scaled by
Hr/2. Hr is the prototype's gain at the tone's offset from the nearest bin
centre, computed from the quantized taps, so one tone at A = 65535 gives y of
about 32768. ``dac_scale`` applies the output gain, y * G / 65536.

The ideal changes a tone at its commit frame, with the phase carried on. The
model applies a change only when the tone is free, so after a far retune, or a
commit that lands during a crossing or fade, the two differ until the model
has caught up. Near the crossing threshold the model also holds the tone in
its old bin, where the gain differs from Hr by the passband deviation of the
prototype.

Tests
-----

``python3 -m unittest discover -s model/tests -t .`` runs the model's own
tests in about 17 s.

=====================  ========================================================
Test file              Checks
=====================  ========================================================
test_fft               IFFT against numpy.fft within 70 plus the twiddle error
                       (measured at most 11), exact rotations by 0 and 64
test_sine              lookup within 1.01 LSB of 131072*e^(j*theta), phase
                       error below 0.001 degree
test_lone_tone         1000 frames of one corrected tone at A = 65535 against
                       the ideal: the part along the ideal is within -95 dB of
                       it (measured -104.6 dB), the rest below -60 dB
                       (measured -65.6 dB). Bin-centre phase within 0.005
                       degree at A = 65535 and 8192, and the same measurement
                       with e forced to 7 beyond 0.01 degree
test_exponent          rs rounding, e at S = 130048 * 2^e and one above for
                       every e, Xs = rs(X, e), invalid other bins left out of S
test_filter            12-frame alignment to E against the exact sum within
                       the rounding bound, on random frames with mixed
                       exponents and on a loud tone that stops beside a quiet
                       one
test_tone_stage        crossing split sums exactly to u and v, engine phase
                       formula for P = 2 and 3 and every c, far retune, waiting
                       changes, stop and restart
test_headroom          both worst cases close to the bounds, the chain of
                       bounds, and an overflow at each checked node raises
                       there
test_output            gain, rounding, saturation, clip flag, mute of frames 0
                       to 10, patterns and format
test_scenario          grammar, ranges, unknown command with its line, register
                       writes
test_control           CRC check value, loop equations and clamps, the guard
                       from the measured settling, window start, minimum
                       and commit frame at all 32 phases, an event for
                       every window, bad CRC hold, validation 8 clocks
                       after the CRC, a frame across a cutoff, two frames
                       between events, the latest frame's targets,
                       settings latched at the header, host requests
                       (offer, replacement, bank release), the slew and
                       fade rules of the tone stage, the freeze with its
                       six-frame lag and three edges, the switch clear,
                       mute and restart, single tone, outbound frames
                       without sync
test_vectors           file layout, line counts, exponent columns, 26-bit
                       filter values, DAC alignment header, spacing rule, zero
                       output before the first commit, failing command
=====================  ========================================================

An even bin centre repeats its phase every frame, so any rounding that
depends only on the phase turns into a fixed phase error there. With the
fixed shift by 7 a lone tone kept about 9 bits in its bin, and the test
measures up to 0.061 degree at A = 65535 and 0.37 degree at A = 8192 with e
forced to 7. With the frame exponent the same six tones (bins 2 and 100,
three initial phases) stay within 0.0011 degree at A = 65535 and 0.0027
degree at A = 8192. What is left is mostly the rounding of y and of the
inverse FFT rotations.

The alignment test compares y with the exact filter sum of x * 2^e. Its
bound per sample is 0.5 for the final rounding plus 0.5 * 2^E / 2^17 times
the sum of \|h\| over the taps whose frame was shifted. On the random frames
the largest error reaches 99.7% of that bound. When a loud tone stops, the
quiet tone beside it loses up to 8 bits for the 11 output frames in which a
loud frame is still under the filter, and from then on its output is
identical to a run without the loud tone.

The sine bound is 1.01 LSB rather than 1 because the rounding of the
interpolation product (up to 0.5 LSB) adds to the table rounding (up to
0.5 LSB), and the four table entries clipped to 131071 are up to 0.99 LSB low.

Test cases
----------

=============  ======  ========================================================
Scenario       Frames  Contents
=============  ======  ========================================================
basic.scn      78      four tones with and without corrections, two ordinary
                       steps
bins.scn       217     all 128 tones running, with two tones 1, 2 and 3 apart
                       in one bin, the patterns k, j, k and k, j, j', k, six
                       crossings up and down into bins that already hold a
                       tone, tones 127 and 0 in one bin, mirror bins, and
                       bins 0 and 128
comb.scn       1674    128-tone comb with corrections, steps of at most 1/32
                       bin, eight crossings, a whole-table commit, two far
                       retunes, stops and
                       restarts
headroom.scn   722     128 tones at A = 65535, gamma 32767, delta a quarter
                       turn, in phase in one bin, then the same tones on the
                       e = 6 threshold with every part real
far_retune     230     two tracked tones, a far retune of one while it carries
                       an offset (it lands on exactly 0x0A000000 and resumes
                       tracking at frame 197) and an ordinary step of the
                       other, which keeps its offset
link_down      200     host commits landing at windows while the link is down,
                       a frame dropped during the loss and one after linkup;
                       the first good frame is dropped after four silent sync
                       periods
link_errors    190     a bad CRC with -32768 on tone 0 that changes nothing,
                       and two cutoffs inside the next inbound frame, one
                       good and one with a bad CRC; the first good frame is
                       dropped after four silent sync periods
refloss        300     tracking, a reference loss at clock 3000, relock at
                       4000 and the restart at 4166
single_tone    150     single-tone mode in and out over a running comb, a
                       frequency change inside it, then mute
tracking       200     three tracked tones at 125 kHz syncs with good CRCs,
                       one of them slew-limited
window_phase   560     minimum windows at all 32 clock phases of a frame
=============  ======  ========================================================

Vectors of every case, written by ``python3 -m model.vectors``:

=============  ==========  ============  ========================  =========
Scenario       Exponents   First non-    Clipped samples           Run time
                           zero sample
=============  ==========  ============  ========================  =========
basic.scn      -8, -1      3841          0                         0.9 s
bins.scn       -8, 2       3841          0                         1.5 s
comb.scn       -8, 2, 3    3841          0                         3.1 s
headroom.scn   -8, 8, 6    3841          22,868 (at G = 4096)      1.3 s
=============  ==========  ============  ========================  =========

A held change can only be arranged with a commit of at most two shadow words,
because such a commit may land 31 frames after the previous one, which is the
last fade-in frame of a far retune that the previous commit started. comb.scn
does this twice. With commits at least 30 frames apart and a crossing that
starts at a commit, no scenario can land a host change during a crossing or
switch a far retune to a disabled table. Those cases are covered by the
model's own unit tests only.
