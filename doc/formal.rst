Protocol models
===============

Two blocks have ordering rules as their main job, and we check both with small
Murphi models run by rumur. The first is the commit protocol between the
control and synthesis domains (``tone_shadow`` and ``tone_commit_control``).
The second is the read-modify-write pipeline of the bin assembler
(``bin_assembler`` and ``bin_bank``). Each model follows the RTL as it is
written, with only the stalls and bypasses that the RTL has, and is cut down
to the smallest size at which requests still collide.

``make model`` checks both, then checks a copy of each with a planted fault
and expects it to fail. It needs the Debian package ``rumur`` and installs
nothing. The target fails if rumur is missing, if a model reports any error,
if a run takes longer than five minutes, or if a planted fault is missed or
reported as the wrong kind of error. It is not part of CI, and it writes to
``build/formal``.

Commit model
------------

The commit model is a message model. Every level that crosses between ctrl
and syn (request, engaged, done and active_bank) reaches the other side at a
time of its own, and the receiving state machine reacts to the change at
once. A change that the receiver's state does not expect is an error. The
held buses travel with the level that qualifies them.

The ctrl side has the host, which writes COMMIT as immediate or timed whenever
no request waits in the copier, the copier of ``tone_shadow`` and the request
logic of ``tone_commit_control``. The request bus carries ``request_serial``,
a bit that ctrl flips with every request it raises and that no reset touches.
The syn side has the commit state machine with ``request_finished``, the
superframe sequencing with ``current_bank``, ``active_bank`` and
``active_generation``, the result bus, and the tone reads.
Each tone read takes the entry of every frame of the superframe from the bank
of that frame and applies the host change rule, with a choice of frames in
which the last tone is not free. The copy writes each entry with the number of
its commit, so a tone can tell which table it has applied.

``active_bank`` and ``active_generation`` change together at the last tone
read of the landing superframe, and a syn reset loads ``generation`` and every
frame generation from ``active_generation``. ``request_finished`` is set at
that same step, when syn also stores the serial of the request as
``finished_serial``, and it is cleared when syn sees the request fall. If a
syn reset ends while syn still sees a request with the flag set and with that
serial, syn answers it at once from the result bus. engaged and done then rise
together, and syn goes to DONE without a second landing. A request with the
other serial is taken as a new one even when syn never saw the previous
request fall.

========================  =====================================================
Size                      Value
========================  =====================================================
P                         2
Tones                     2, read one per step, copied one per step
Host-table banks          2
Frame numbers             8, so 4 superframes (the 24-bit target, scaled)
Generations               4
Busy run of a tone        at most 2 frames
Resets                    one of each domain per run, at any point
========================  =====================================================

Eight frame numbers are the fewest that give the three outcomes of a timed
commit at P = 2 (on time, waiting and late). Within one run we allow one reset
of each domain, which covers either reset alone in mid-traffic and both
together.

Bin assembler model
-------------------

The bin assembler model is cycle by cycle. One step is one syn clock, in which
a beat (any home bin, with or without an upward crossing, or a silent tone),
an idle clock between frames, or a reset arrives. The model has the frame and
read-out counters, both sets of banks of one parity with their memory, touched
flags and stages S0 to S3, the read-out delay line, the slot picking with
``held_a``, and the frame sum pipeline up to ``frame_shift``.

=========================  ====================================================
Size                       Value
=========================  ====================================================
Bins                       8, so 4 pair words and 2 addresses per bank
Beats per frame            4, equal to the read-out length as at full size
Pipeline                   as built: read at S0, write from S2, forwards from
                           the two operations ahead, read-out forwarded too
Frames                     back to back or with idle gaps, resets anywhere
=========================  ====================================================

Fewer than 8 bins would break the word layout, because bins 0 and M/2 share
word 0 and must both be even. We keep the data small in three ways. One pair
word, chosen at the start, carries numbers, all other words carry a mark, and
only the two banks of the watched word's parity are kept. A watched word that
takes another word's data therefore shows it at the read-out. Each of the 4
start states watches another word, so every bin is checked. Sums are kept
modulo 4, with u worth 1 and v worth 2, which still shows any single part that
is lost, counted twice or put in the wrong slot. The frame sum S carries the
frame that each beat came from instead of its magnitude.

Properties
----------

=============  ================================================================
Kind           Commit model
=============  ================================================================
ownership      ctrl never copies into a bank that a frame of the current
               superframe selects, that is active or current, or that a
               waiting commit names. The active and current banks always
               hold the tables of their commits.
data           a tone that applies a change takes the table in force for that
               frame, and a free tone never keeps an older one
order          a commit lands in the superframe and at the frame the rule
               gives, with the right late flag, and only for the request that
               ctrl holds. The acknowledgement belongs to that request. The
               generation on the result bus, at each landing and at the
               acknowledgement, equals the number of host commits whose
               switch has become permanent, counting that commit, modulo 4.
               A commit that lands again after a syn reset reports the
               generation of its first landing, and no commit lands again
               once its switch is permanent.
message        no crossing level changes in a state that does not expect it
deadlock       from every state, a state with no commit in progress can be
               reached (rumur liveness)
=============  ================================================================

=============  ================================================================
Kind           Bin assembler model
=============  ================================================================
ownership      an accumulation and a read-out never use the same bank
data           every read-out bin equals the exact sum of the frame's parts
               (modulo 4)
order          read-out beats come in order, each frame once, at its fixed
               latency, and each frame is scaled by the exponent of its own
               beats and of no others
deadlock       no frame stays unread past its latency
=============  ================================================================

The count of permanent commits is a reference counter of its own. The model
steps it whenever a landing superframe has been read, and no reset touches
it, so the generation check does not rest on ``generation`` or
``active_generation``.

Reading an undefined field is an error in rumur. The models leave every idle
field undefined, which keeps the states down and also shows that no modelled
step uses a field that holds nothing.

Results
-------

=========================  ==============  ============  ========
Run                        States          Time          Result
=========================  ==============  ============  ========
commit, P = 2              4,315,945       48 to 56 s    no error
bins                       2,118,237       65 to 73 s    no error
commit, P = 3, by hand     8,088,357       186 to 189 s  no error
=========================  ==============  ============  ========

The first two rows come from two runs of ``make model``, which also passed on
every planted fault below. Times are for the 15-core build machine. The P = 3
run is the same model with P = 3, 12 frame numbers and 8 busy masks, checked
twice with ``formal/check_model.sh``. ``make model`` leaves it out.

Neither model found a violation in the RTL under the timing assumptions
below. The checks settled the points below. The specification states the
first four (Tone control, Resets). The fifth is a margin that the RTL
comments overstate, and the sixth is a case that no run covers.

1. The RTL waits for a timed target up to 2^23 frames ahead of the next
   superframe and treats anything else as late. The model uses that rule.
2. A request counts only from the clock at which the syn side has taken it,
   and its landing decision settles three syn clocks later. A request taken in
   the last four clocks of a superframe (tone index 124 to 127) therefore
   counts from the next superframe, and a timed one whose target lies in the
   next superframe lands late, although it reached the synthesis domain before
   that superframe began. A short simulation of ``tone_commit_control`` at
   P = 2 agrees (taken at tone 123, it lands in the next superframe, and taken
   at tone 125 or 127, in the one after).
3. A syn reset before the landing superframe has been read restarts the comb
   from the old bank, because ``active_bank`` and ``active_generation``
   switch only with the acknowledgement. The request, still held by ctrl,
   then lands a second time with the generation of its first landing, and
   COMMIT_FRAME reports that second landing.
4. A syn reset after the switch has become permanent but before ctrl has
   taken done finds the request still held. syn answers it from the result
   bus, which still holds the first landing, and does not land it again, so
   the next commit counts on from it. Because engaged and done rise on one
   clock here, ctrl may see done first.
5. After a ctrl reset in mid-commit, syn ends the landing superframe, raises
   done, switches ``active_bank`` and drops engaged and done on the very next
   syn clock. ctrl must see the new bank before it sees engaged fall, or its
   next copy goes into the bank that has just become active. Two-flop
   synchronizers keep that order only while the routed skew between the
   ``active_bank`` crossing and the engaged and done crossings stays under one
   syn period (8 ns at P = 2). The release check of crossing delays must
   cover that skew.
6. The request serial is one bit. A run of ``make model`` allows one reset
   of each domain, and a run by hand with two of each found no error, but
   that model releases a ctrl reset only after syn has seen the request fall.
   The serial would be fooled if syn missed the fall of a finished request
   and of the next one, withdrawn by a ctrl reset, each time with its clock
   stopped after a syn reset, so that the third request carried the first
   one's serial. No run covers that sequence.

Timing assumptions
------------------

A message model has no clocks, so the few timing facts that the RTL relies on
are written into it as conditions on when a level may arrive.

* done rises a superframe or more after engaged, so ctrl sees engaged first.
  A request that syn answers at once after a syn reset is the exception.
  engaged and done then rise on one clock, and both orders are explored.
* engaged and done fall at least one syn clock after ``active_bank``
  switches, so ctrl sees the bank first (see point 5 above).
* A reset lasts 16 clocks of its domain, longer than the round trip through
  the synchronizers. We therefore release it only after both sides have
  caught up with the levels it changed.
* A request raised just before a ctrl reset is a short pulse, which syn may
  catch or miss. Both are explored.

Planted faults
--------------

Every variant below is the model with one constant changed. ``make model``
builds it, runs it and passes only if the run fails on the kind of property
given. The counterexamples of the two runs above are 9 to 35 steps long. The
search runs on several threads, so a trace is not always the shortest one.

==============================  ===========================================  =========
Variant                         Fault                                        Fails on
==============================  ===========================================  =========
commit ACK_AT_LANDING           done and the bank switch at the landing,     ownership
                                before the landing superframe has been read
commit SWITCH_AT_SUPERFRAME     every frame of the landing superframe takes  data
                                the new bank
commit READY_WITHOUT_DONE       ctrl is ready without looking at done        ownership
commit RESET_CLEARS_GENERATION  a syn reset sets the generation and every    order
                                frame generation to 0
commit FINISHED_LANDS_AGAIN     a request whose switch became permanent      order
                                before a syn reset lands again after it
commit ANSWER_WITHOUT_SERIAL    syn answers a request at once on             order
                                ``request_finished`` alone, without
                                comparing the serial
bins FORWARD_PREVIOUS_ONLY      forwarding from the previous write only      data
bins READOUT_FROM_RAM           read-out operations take no forward          data
bins TOUCHED_NOT_CLEARED        the first operation of a frame leaves the    data
                                touched flags set
bins SUM_ONE_CLOCK_LONGER       the frame sum pipeline one clock longer      order
==============================  ===========================================  =========

READY_WITHOUT_DONE fails only because the message model has no clocks. After
a request that syn answers at once, ctrl sees done before engaged, takes it,
and starts its next copy while it still shows the old bank, so it writes the
bank that has just become active. In the RTL engaged rises on the clock of
done and reaches ctrl at most one ctrl clock after it, before the request has
fallen, and the bank switched before the syn reset. The check of done in
``commit_ready`` is therefore redundant in time but needed for the protocol
to stand on its own.

RESET_CLEARS_GENERATION fails on the generation count. A commit becomes
permanent, a syn reset follows, and the next commit lands with generation 1
instead of 2. FINISHED_LANDS_AGAIN fails when a syn reset comes between the
last tone read of the landing superframe and ctrl taking done, and the held
request lands a second time.

ANSWER_WITHOUT_SERIAL fails on the acknowledgement. ctrl takes done, and a
syn reset drops engaged and done before syn has seen the request fall. ctrl
then copies and raises the next request, which syn finds with
``request_finished`` still set and answers with the result of the previous
commit. The model allows this because it does not assume that the syn clock
runs while ctrl copies. At P = 2 both clocks come from the main PLL, but at
P = 3 syn has a second PLL, and nothing ties its clock to ctrl's.

Directed cases
--------------

None of the counterexamples shows a defect in the RTL. Each one is still a
short sequence that breaks its rule, so the unit testbenches should hold a
full-size version of each. Cases that the present directed frames of the bin
assembler testbench already contain are marked.

=========================  =====================================================
From                       Directed case
=========================  =====================================================
ACK_AT_LANDING             Timed commit to an odd frame (frame 2k+1 at P = 2,
                           3k+1 and 3k+2 at P = 3), with a second COMMIT of a
                           different table written while the first is busy.
                           Frame 2k must use the old table, and the second copy
                           must not write a word before the last tone read of
                           the landing superframe.
SWITCH_AT_SUPERFRAME       Timed commit to frame c inside a superframe, with
                           every tone free. Frames before c must use the old
                           table, and a tone busy in frame c-1 must apply the
                           new table at its first free frame.
READY_WITHOUT_DONE         Two commits back to back. COMMIT_STATUS and
                           COMMIT_FRAME after each must belong to that commit.
RESET_CLEARS_GENERATION    A commit whose landing superframe has been read, a
                           syn reset, then a second commit. The second must
                           report generation 2.
FINISHED_LANDS_AGAIN       A syn reset asserted after done has risen and
                           before ctrl has taken it. The commit must not land
                           again, COMMIT_FRAME and the generation keep their
                           values, and the next commit reports the generation
                           plus one.
ANSWER_WITHOUT_SERIAL      A syn reset asserted after ctrl has taken done and
                           before syn has seen the request fall, with the syn
                           clock stopped until ctrl has raised the next
                           request. That commit must land, and COMMIT_FRAME
                           and the generation must report its own landing.
FORWARD_PREVIOUS_ONLY      Tones alternating between bins 0 and 1 (k, j, k with
                           j in the other parity bank). Present as the pattern
                           41, 90, 41.
READOUT_FROM_RAM           Tone 127 in bin 0 or 128 and tone 126 in bin 1 or
                           255, so that read-out beat 0 reads words 0 and 1
                           one and two clocks after their last writes. Only
                           random frames cover this now.
TOUCHED_NOT_CLEARED        A bin used in frame n and empty in frame n+2. Present
                           as the one-bin frames 37 and 0.
SUM_ONE_CLOCK_LONGER       Back-to-back frames whose sums sit on different
                           exponent thresholds. Present as the threshold frames.
=========================  =====================================================

What the models leave out
-------------------------

The commit model follows host commits with the sync disabled, which
``tracking_commit`` passes straight to ``tone_commit_control``. It leaves out
``tracking_commit`` with the commit events of the sync window, and the frame
counter crossing. With the sync enabled a COMMIT in ``tone_shadow`` can
restart a copy and withdraw a waiting request, but both go to
``tracking_commit`` and not to ``tone_commit_control``, so the model leaves
them out too. The host may not write COMMIT again while an earlier request
still waits in the copier, so the rule that the last request wins is not
explored. The tone rule is cut to the generation compare, with crossings and
fades reduced to frames in which the last tone is not free. The model allows
one reset of each domain per run.

The bin assembler model leaves out the input registers, the dither, the
shift and the output registers, and all arithmetic on the values. It does
not check the exponent thresholds themselves, only that each frame gets the
exponent of its own beats. A beat arriving in the clock of a reset is not
modelled, because the reset drops it.
