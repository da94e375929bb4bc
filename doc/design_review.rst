Design review
=============

The plan was reviewed before design work by engineers who had no part in it,
and again later by reading the plan against the requirements. Each row below
is a failing case that the review showed, the fix that the design carries,
and the test or run that covers it. A row whose check does not exist yet says
so, and the README lists it among the open items.

Severity: serious means wrong output or a missed requirement in normal use,
moderate means a limit case or a resource that does not fit.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Commits on superframe boundaries. A window opening inside frame 6
       commits at frame 8 at P=2 and frame 9 at P=3, so the grades differ in
       every later word, and a 1 us window often holds no P=3 boundary.
     - serious
     - Commits, crossings, far retunes and the restart land on frame
       boundaries. Engine e uses the old frequency before commit frame c and
       the new one from c on (Tone stage, State advance).
     - Model test of the engine phase formula for P = 2 and 3 and every c.
       Tone-stage unit testbench at P = 2 and 3 on the same vectors.
       One-frame windows at every frame phase: not built (sync window).
   * - 2
     - Bin read-modify-write forwarded only from the previous tone. Tones 5
       and 7 in bin 40 with tone 6 elsewhere lose tone 5, and a crossing tone
       followed by a tone in its second bin is missed the same way.
     - serious
     - Forwarding from every write in flight, both bins of each tone against
       both bins of the new one, and a read-out that cannot collide with the
       next frame's first accesses (Bin assembler).
     - Bin-assembler unit testbench on the scenario of review bin cases
       (tones 1, 2 and 3 apart in one bin, k j k, k j j' k, crossing tone
       then a tone in its second bin, superframes back to back).
   * - 3
     - A retune could move weight between bins within one frame. A 1/16-bin
       step on a tone at 0.57 bin mid-crossing gave -10 dBc and 17 degrees.
     - serious
     - Weight never moves within one frame. Steps of at most 1/32 bin are
       ordinary, a host change to a crossing or fading tone waits, larger
       changes fade out, switch with the phase carried and fade in.
     - Model phase-continuity and transient bars for every retune kind; the
       same cases bit-exact in the top-level testbench.
   * - 4
     - A frame that failed its CRC still changed integrators, and the offset
       then walked toward the bad value.
     - serious
     - Loop updates run only on a validated word buffer (Tracking loops,
       Staging).
     - Not built (tracking loops). Planned: top-level test with a corrupted
       word in a bad frame, then a good frame.
   * - 5
     - Link time plus commit-to-DAC latency exceeds a 125 kHz frame, so a
       correction cannot reach the resonator in the next discard window.
     - serious
     - 16-bit inbound words halve the inbound frame to 2.86 us. The commit
       lands in the window within one flux-ramp frame of its CRC and the
       sync delay absorbs the fixed latency.
     - Not built (link). Latency table to be filled from the top-level
       testbench.
   * - 6
     - One outbound frame per commit. A host commit 1 us after a tracking
       commit queues a second frame and the backlog grows.
     - moderate
     - Exactly one outbound frame per flux-ramp period, also after a
       discarded inbound frame. Host commits land at the window.
     - Not built (link).
   * - 7
     - Sine tables without interpolation give a fixed 0.022 degree error on
       tones on the 2^12 frequency grid, twice the phase bar.
     - moderate
     - First-order interpolation of both lookups (Tone stage, Sine lookup).
     - Model measurement of phase error on the 2^12 grid.
   * - 8
     - One PLL cannot make the P=3 clocks: four outputs are taken.
     - moderate
     - A second EHXPLLL makes syn at P=3. The pinout does not change.
     - P=3 synthesis of the top level.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - With one staging table, frame n+1 overwrites half the validated words
       of frame n before the commit, so unchecked words can be committed and
       checked ones lost.
     - serious
     - Two word buffers, one filling and one validated. Updates run only on
       a validated buffer from the newest validated loop state, and a bad CRC
       drops only the filling buffer (Tracking loops, Staging).
     - Not built (tracking loops). Planned: model and top-level case with the
       commit boundary inside the next inbound frame, with good and bad CRC.
   * - 10
     - A far retune keeps the tracking offset, so the tone lands 200 kHz off
       its commanded frequency, and error words measured during the fade
       steer it further.
     - serious
     - The loop is frozen from the first fade-out frame until two flux-ramp
       periods after the fade-in, and the integrator and offset are cleared at
       the switch (Tracking loops, Far retune).
     - Not built (tracking loops). Planned: model case with a tracking offset
       and a far retune, checking the tone at the commanded centre.
   * - 11
     - A frequency step spreads over the filter's twelve frames and only half
       of it has happened at the nominal instant, so with a one-frame window
       the rest spills into data the demodulator keeps.
     - serious
     - A settling guard G on both sides of the commit frame inside the
       window, and a minimum window of one frame plus 2G (Sync window and
       commit events).
     - Planned: model settling measurement deriving G with its bar. Window
       logic not built.
   * - 12
     - With the link down and the sync running, a host commit could wait for
       a tracking commit that never comes.
     - moderate
     - Every window produces one commit event, which applies pending host
       changes. Only the offsets depend on a good CRC.
     - Not built (sync window). Planned: top-level case with the link down.
   * - 13
     - A Kaiser-windowed sinc prototype (beta 8, cutoff one bin) is only
       -53 dB at 1.375 bin, where the image of a tone at the crossing
       threshold lands after the two-bin hop.
     - serious
     - Least-squares prototype with Lawson reweighting, below -83.7 dB from
       1.375 bin (Polyphase filter).
     - Model spur measurements at 0.5625 and 0.625 bin.
