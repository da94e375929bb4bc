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
over all frames in one vectorized pass. A 128-tone run of 400 frames takes
well under a second.

The inverse FFT follows the specification's radix-4 decimation-in-frequency
flow graph node by node, with the rotations and roundings where the
specification puts them. ``numpy.fft`` appears only in the tests. The constant
tables come from ``model/tables.py``, and the prototype from the ROM file that
``model/prototype.py`` writes, so the model and the RTL read the same
coefficients.

Frames before frame 0 are taken as zero in the filter. The hardware holds
stale data there, which is why the comb is muted for output frames 0 to 10 and
why a testbench compares filter output only where ``live`` is 1.

Headroom checks
---------------

Every run checks the bounds of the specification's Headroom section at every
node and raises ``HeadroomError`` naming the node, with the frame and index of
the worst value. The names below are the ones the exception carries.

======================  =======================================================
Node                    Check
======================  =======================================================
tone u, tone v          each component of every tone
tone \|u\|+\|v\|        per tone, before weighting
tone parts              per tone, magnitudes of all its home and other parts
U, V                    each component of every accumulator
X                       sum over bins of \|X[k]\|, per frame
Xs                      sum over bins of \|Xs[k]\|, per frame
IFFT stage s sum        magnitude of every node y_k[n] of stage s
IFFT stage s rotation   magnitude of every rotated node of stages 1 to 3
IFFT output             each component fits 18 bits
filter accumulator      each component of acc
y                       each component of the filter output
output product          each component of y * G
======================  =======================================================

The accumulator bound is taken as the exact largest sum of \|h[i*128 + r]\|
from the ROM times 103,900, which is a little tighter than the rounded figure
of 1.8136 * 65536 in the specification.

``tests/cases/headroom.scn`` drives the worst case through the whole path.
It reaches 103,619.6 of the 103,622 allowed per tone and 103,621.5 at the
largest IFFT node, so the bounds are tight and the check is live.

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
``mode comb|mute``                        output mode (default comb)
``mode pattern ramp|alternating``         test pattern
``mode pattern fixed I Q``                fixed words, -8192 to 16383 each
``tone T [FIELD VALUE ...]``              writes fields of shadow entry T
``commit FRAME``                          timed commit of the whole shadow
                                          table, landing at frame FRAME
========================================  =====================================

The tone fields are ``freq`` (32-bit, signed or unsigned), ``phase``,
``amp`` (0 to 65535), ``delta`` and ``gamma`` (-32768 to 32767) and
``enable`` (0 or 1). Fields that a line leaves out keep their shadow value,
and the shadow starts at zero.

``gain``, ``format`` and ``mode`` must come before the first commit and hold
for the whole run. Commit frames must rise and lie inside the run. An unknown
command, a missing or extra argument or a value out of range stops the parser
with the file name and line number. Later commands (sync edges, link frames,
reference loss) will be added to the same table of commands.

For example, a tone at the centre of bin 3 that steps up by 1/32 bin:

.. code-block:: text

   frames 60
   tone 0 freq 0x03000000 amp 20000 enable 1
   commit 30
   tone 0 freq 0x03080000
   commit 50

Note that a tone always starts in its nearest bin, and one ordinary step is at
most 1/32 bin, so a crossing needs three steps from 0.49 bin. The bin and comb
cases are built that way.

Commit spacing. The top-level testbench loads the shadow table over Ethernet
between commits, so ``model.vectors`` rejects a scenario whose first commit
lands before frame 30 or whose commits are less than 20 frames apart. The
model itself has no such limit, and the unit tests commit at any frame.

Golden vectors
--------------

.. code-block:: text

   python3 -m model.vectors tests/cases/comb.scn build/model/comb

writes the files below. Each starts with ``#`` and the column names, then has
one beat per line as signed decimal integers separated by spaces. The
command fails with a message on a scenario error, a headroom violation or a
spacing violation.

============  ======================  ==============================================
File          One line per            Columns
============  ======================  ==============================================
host.txt      host operation          ``write ADDR DATA`` or ``commit FRAME``
table.txt     commit and tone         frame t en freq phase a b delta
tone.txt      frame and tone          f t home other other_valid, then u and v of
                                      the home bin and u and v of the other bin
                                      (re, im each)
bins.txt      frame and beat k        f k, Xs[k] re im, Xs[k+128] re im
ifft.txt      frame and index d       f d re im, in natural order of d
filter.txt    output sample n         n re im live
dac.txt       output sample n         n I Q clip
============  ======================  ==============================================

``host.txt`` starts with the output settings as register writes (OUT_CONTROL,
OUT_GAIN, and TEST_WORD for a fixed pattern), followed by the tone register
writes and commits in scenario order. DATA is the 32-bit register word, with
words of 2^31 and above written as negative numbers. A ``commit FRAME`` line
stands for a write of ``FRAME | 1 << 31`` to COMMIT, which the testbench
issues once the previous commit is no longer busy.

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
Hr/32. Hr is the prototype's gain at the tone's offset from the nearest bin
centre, computed from the quantized taps, so one tone at A = 65535 gives y of
about 2048. ``dac_scale`` applies the output gain.

The ideal changes a tone at its commit frame, with the phase carried on. The
model applies a change only when the tone is free, so after a far retune, or a
commit that lands during a crossing or fade, the two differ until the model
has caught up. Near the crossing threshold the model also holds the tone in
its old bin, where the gain differs from Hr by the passband deviation of the
prototype.

Tests
-----

``python3 -m unittest discover -s model/tests -t .`` runs the model's own
tests in about 4 s.

=====================  ========================================================
Test file              Checks
=====================  ========================================================
test_fft               IFFT against numpy.fft within 70 plus the twiddle error
                       (measured at most 11), exact rotations by 0 and 64
test_sine              lookup within 1.01 LSB of 131072*e^(j*theta), phase
                       error below 0.001 degree
test_lone_tone         1000 frames of one corrected tone at A = 65535 against
                       the ideal: the part along the ideal is within -80 dB of
                       it (measured -91.9 dB), the rest below -50 dB
                       (measured -53.9 dB)
test_tone_stage        crossing split sums exactly to u and v, engine phase
                       formula for P = 2 and 3 and every c, far retune, waiting
                       changes, stop and restart
test_headroom          worst case passes close to the bounds, overflowing
                       tone, bins, IFFT and filter inputs raise at the named node
test_output            gain, rounding, saturation, clip flag, mute of frames 0
                       to 10, patterns and format
test_scenario          grammar, ranges, unknown command with its line, register
                       writes
test_vectors           file layout, line counts, DAC alignment header, spacing
                       rule, failing command
=====================  ========================================================

The lone-tone residual is the rounding noise of the specified arithmetic, not
a model error. The shift by 7 after the bin assembler leaves a lone tone at
A = 65535 with 512 in its bin, and the IFFT rotations add white noise of a
similar size, which together sit near -54 dB in total power. Spread over a
long record this is far below the spur bar, but it is coherent for a tone
whose phase repeats every frame (an even bin centre), where it appears as a
fixed phase error. Over 24 random initial phases we saw up to 0.07 degree at
A = 65535 and 0.6 degree at A = 8192.

The sine bound is 1.01 LSB rather than 1 because the rounding of the
interpolation product (up to 0.5 LSB) adds to the table rounding (up to
0.5 LSB), and the four table entries clipped to 131071 are up to 0.99 LSB low.

Test cases
----------

=============  ======  ========================================================
Scenario       Frames  Contents
=============  ======  ========================================================
basic.scn      60      four tones with and without corrections, two ordinary
                       steps
bins.scn       120     all 128 tones running, with two tones 1, 2 and 3 apart
                       in one bin, the patterns k, j, k and k, j, j', k, six
                       crossings up and down into bins that already hold a
                       tone, tones 127 and 0 in one bin, mirror bins, and
                       bins 0 and 128
comb.scn       150     128-tone comb with corrections, steps of at most 1/32
                       bin, eight crossings, a whole-table commit, two far
                       retunes, a change held until a fade-in ends, stops and
                       restarts
headroom.scn   100     128 tones at A = 65535, gamma 32767, delta a quarter
                       turn, in phase in one bin, then spread over every even
                       bin by a far retune
=============  ======  ========================================================

With commits 20 frames apart and a crossing that starts at a commit, no
scenario can land a host change during a crossing or switch a far retune to a
disabled table. Those cases are covered by the model's own unit tests only.
