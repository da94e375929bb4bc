Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, and a second time later by reading the plan against the requirements.
Each row below is a failing case that a review showed, the fix that the design
carries, and the test or run that covers it. A row whose check does not exist
yet says so, and the README lists it among the open items.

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
     - Top-level scenario comb.scn gives the same 210,431 DAC words at
       P = 2 and P = 3. ``make tb-unit-tone`` requires identical beats at
       both P, with commits at every frame phase. Model test
       ``test_engine_formula_matches_frame_rule`` (P = 2 and 3, every c).
       Model test ``test_every_phase_gives_one_event_inside_its_guard`` and
       scenario window_phase.scn for windows at every frame phase, which
       the top-level system test matches word for word at P = 2 and 3.
   * - 2
     - Bin read-modify-write forwarded only from the previous tone. Tones 5
       and 7 in bin 40 with tone 6 elsewhere lose tone 5, and a crossing tone
       followed by a tone in its second bin is missed the same way.
     - serious
     - Forwarding from every write in flight, both bins of each tone against
       both bins of the new one, and a read-out that cannot collide with the
       next frame's first accesses (Bin assembler).
     - ``make tb-unit-bins``: scenario bins.scn (tones 1, 2 and 3 apart in
       one bin, k j k, k j j' k, crossing tones followed by tones in their
       second bins, superframes back to back) and 53 directed frames, every
       beat compared with the model. The Murphi model formal/bins.m checks
       the forwarding cycle by cycle.
   * - 3
     - A retune could move weight between bins within one frame. A 1/16-bin
       step on a tone at 0.57 bin mid-crossing gave -10 dBc and 17 degrees.
     - serious
     - Weight never moves within one frame. Steps of at most 1/32 bin are
       ordinary, a host change to a crossing or fading tone waits, larger
       changes fade out, switch with the phase carried and fade in.
     - model/measure/phase_continuity.py (every retune kind) and
       crossing_transient.py (-49.9 dBc). The same retunes bit-exact on the
       DAC pins in the top-level scenario comb.scn at P = 2 and 3; changes
       held by a crossing or a fade in ``make tb-unit-tone``.
   * - 4
     - A frame that failed its CRC still changed integrators, and the offset
       then walked toward the bad value.
     - serious
     - Loop updates run only on a validated word buffer (Tracking loops,
       Staging).
     - Model test ``test_bad_crc_changes_no_integrator``, ``make
       tb-unit-track`` (bad CRC, then a good frame), and link_errors.scn
       word for word on the DAC and link pins at P = 2 and 3.
   * - 5
     - Link time plus commit-to-DAC latency exceeds a 125 kHz frame, so a
       correction cannot reach the resonator in the next discard window.
     - serious
     - 16-bit inbound words halve the inbound frame to 2.86 us, loop updates
       are computed as the words arrive, and the guard is the measured 641
       samples. The commit still lands 7.74 to 8.24 us after the CRC, and
       at the DAC about 15.5 us (row 19), so the requirement is missed and
       listed.
     - Latency measured on the top-level testbench (7.74 us commit to DAC at
       P = 2, 10.29 us at P = 3). Open.
   * - 6
     - One outbound frame per commit. A host commit 1 us after a tracking
       commit queues a second frame and the backlog grows.
     - moderate
     - Exactly one outbound frame per flux-ramp period, also after a
       discarded inbound frame. Host commits land at the window.
     - ``make tb-unit-track`` (send pulses), and link_errors.scn with every
       outbound frame compared on the link pins at P = 2 and 3 (one frame per
       sync, also after a bad CRC).
   * - 7
     - Sine tables without interpolation give a fixed 0.022 degree error on
       tones on the 2^12 frequency grid, twice the phase bar.
     - moderate
     - First-order interpolation of both lookups (Tone stage, Sine lookup).
     - model/measure/grid_phase.py: equal-amplitude tones on the 2^12 grid
       within 0.004 degree, and the fault without interpolation caught at
       0.022 degree. A full 128-tone grid comb misses (see row 15).
   * - 8
     - One PLL cannot make the P=3 clocks: four outputs are taken.
     - moderate
     - A second EHXPLLL makes syn at P=3. The pinout does not change.
     - ``make synth-p3``: two EHXPLLL at P = 3.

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
     - Model test ``test_boundary_inside_the_next_frame``, ``make
       tb-unit-track``, and link_errors.scn (cutoffs inside the next inbound
       frame, good and bad CRC) word for word at P = 2 and 3.
   * - 10
     - A far retune keeps the tracking offset, so the tone lands 200 kHz off
       its commanded frequency, and error words measured during the fade
       steer it further.
     - serious
     - The loop is frozen from the first fade-out frame until two flux-ramp
       periods after the fade-in, and the integrator and offset are cleared at
       the switch (Tracking loops, Far retune).
     - Model test ``test_far_retune_clears_and_freezes_the_loop``, and
       far_retune.scn word for word at P = 2 and 3 (the tone lands on exactly
       the commanded centre). Rows 18 and 28 list what remains.
   * - 11
     - A frequency step spreads over the filter's twelve frames and only half
       of it has happened at the nominal instant, so with a one-frame window
       the rest spills into data the demodulator keeps.
     - serious
     - A settling guard G on both sides of the commit frame inside the
       window, and a minimum window of one frame plus 2G (Sync window and
       commit events).
     - model/measure/settling.py: G = 641 samples, 161 control clocks.
       window_phase.scn word for word at P = 2 and 3.
   * - 12
     - With the link down and the sync running, a host commit could wait for
       a tracking commit that never comes.
     - moderate
     - Every window produces one commit event, which applies pending host
       changes. Only the offsets depend on a good CRC.
     - Model test ``test_host_commits_land_at_windows_with_the_link_down``,
       and link_down.scn word for word at P = 2 and 3.
   * - 13
     - A Kaiser-windowed sinc prototype (beta 8, cutoff one bin) is only
       -53 dB at 1.375 bin, where the image of a tone at the crossing
       threshold lands after the two-bin hop.
     - serious
     - Least-squares prototype with Lawson reweighting, below -83.7 dB from
       1.375 bin (Polyphase filter).
     - model/measure/spurs.py at 0.5625 and 0.625 bin (-64.7 and -65.8 dBc);
       its ``--fault kaiser`` is caught.
   * - 14
     - A fixed shift of the bins into the 18-bit inverse FFT, sized for 128
       tones at full amplitude in phase, left a lone tone 9 bits, and its
       rounding gave bin-centre tones a fixed phase error of 0.07 degree.
     - serious
     - A frame exponent from the sum of the parts' magnitudes (block
       floating point), brought to a common scale inside the filter
       (Bin assembler, Polyphase filter).
     - Model tests ``test_exponent_and_scaling_at_thresholds`` and the
       bin-centre phase test (0.003 degree, 0.061 with e forced to 7);
       ``make tb-unit-bins`` and ``tb-unit-ifft`` carry the exponent.
   * - 15
     - A loud comb (e = 7) that repeats every frame turned the rounding of Xs
       into a fixed error on each tone's own frequency: spurs at -58.9 dBc
       and 0.082 degree on a bin-centre comb.
     - serious
     - Dithered rounding of the read-out, a function of the frame number and
       beat only (Bin assembler).
     - model/measure/spurs.py (all cases pass, worst -60.5 dBc). The
       grid-phase error of a 128-tone comb fell to 0.030 degree and still
       misses the 0.01 degree bar, listed as open.
   * - 16
     - The tone headroom bound rounded 1.58114 down, so a legal tone
       (A = 65535, gamma = -32768) exceeded the stated bound of 103,620.
     - moderate
     - Bound restated as 2*sqrt((a+1)^2 + (b+1)^2) <= 103,623, with every
       later bound following (Headroom). No register wrapped.
     - model/measure/headroom.py on the worst cases, 21 nodes within bound.
   * - 17
     - Two validated inbound frames between commit events staged a change of
       2^20, which the tone stage would have taken as a far retune.
     - serious
     - The loop's slew limit counts from the offset of the latest commit
       event (Tracking loops).
     - Model test ``test_two_frames_between_events_make_one_ordinary_step``,
       ``make tb-unit-track``, and two_frames.scn word for word at P = 2 and
       3.

Third review
------------

The tracking, link, sync-window, reference-loss, snapshot and reset parts of
the plan changed when they were built, so they were reviewed again from the
requirements, the specification and the interface document alone. Open rows
are listed in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - A host step of at most 2^19 and a committed offset step of at most
       2^19 can land on one tone in one frame, a step of up to 1/16 bin,
       which row 3 showed to move weight mid-crossing. The specification's
       sentence on the far-retune test also read as if it compared the new
       centre with the applied frequency, offset included.
     - serious
     - Open. The suggested fix clamps the offset step to 2^19 - \|D\| in a
       frame that takes a host step. The far-retune test compares the change
       of centre (the model's and RTL's rule), and the sentence is to say so.
     - Open.
   * - 19
     - Measured at the DAC, where the demodulator's window is, an error word
       takes effect 15.3 to 15.8 us after its CRC at 125 kHz, and the floor
       of this architecture is about 10.3 us (validation, guard and the
       commit-to-DAC latency), not the 0.24 us miss stated at the tone stage.
     - serious
     - Open, listed with this arithmetic. The requirement is kept.
     - Latency measured on the top-level testbench (7.71 us commit to DAC at
       P = 2).
   * - 20
     - A demodulator that discards less than 5.66 us gets a window raised to
       354 clocks, so up to 4.1 us of the step's settling falls into data it
       keeps.
     - serious
     - Open, listed. A smaller slew per event would shorten the settling.
     - Open.
   * - 21
     - With SYNC_DELAY = 146 at 125 kHz, a sync edge that the synchronizer
       sees one clock early falls into the open window and is ignored.
     - moderate
     - The bound is SYNC_DELAY + max(WINDOW_LENGTH, 354) <= period - 1, which
       is 145 at 125 kHz.
     - Specification text.
   * - 22
     - A timed event that is held in the tone path when the synthesis
       restarts (reference loss or syn reset) names a frame of the old run and
       waits up to seconds on the new frame numbers, blocking every event.
     - serious
     - An event without a host table that is held across a syn reset, or
       names a frame 64 or more ahead, is voided (Tone control). An event
       that also carries a host table is not voided yet, which stays open.
     - refloss.scn with the loss between a cutoff and its landing, matched
       at P = 2 and 3 (it failed before the fix).
   * - 23
     - A clip count that steps by two would break a gray-coded crossing.
     - none
     - The count is not gray-coded. It returns on the response bus of the
       ctrl to dac_slow handshake, and the crossing table now says so.
     - Output-stage bench at P = 2 and 3.
   * - 24
     - A reset of one side of a crossing can break gray counters, toggles
       and held buses: an eth reset while ctrl captures a write, a ctrl reset
       with the outbound send toggle set, sample FIFO pointers reset on one
       side. The crossing table also missed PLL lock, output-muted and the
       commit answer.
     - moderate
     - Partly holds: the tracking grid needs two agreeing frame-count changes
       before it trusts the count, and the link FIFO pointers are never
       reset. The rest is open.
     - Reset runs of the top-level system test (``make tb-top-release``).
   * - 25
     - The two ECLKSYNCB cells resynchronize STOP on their own, so after a
       restart bank 7 can start one edge-clock period after bank 6, which
       splits every word between two samples.
     - serious
     - Open. One edge clock for both banks through ECLKBRIDGECS, or STOP
       registered on the PLL output as a timed path.
     - Open. The ECP5 model test shows the sequence with zero skew only.
   * - 26
     - A ctrl reset returns OUT_GAIN to 4096 and the mode to comb, so a comb
       run at low gain or muted comes back clipped at full scale.
     - moderate
     - Open. Mute the output stage on a ctrl reset until OUT_CONTROL is
       written.
     - Open.
   * - 27
     - If the PLL output stops altogether the DAC keeps its last word, a
       carrier at the LO frequency, and the output is not muted.
     - moderate
     - Open, stated in the specification as an assumption (Reference loss).
     - Open.
   * - 28
     - A far retune that becomes known in ctrl just after a frame was
       validated drops the whole validated table, and a filling frame can
       copy a tone's old integrator before its clear.
     - moderate
     - Open. Clear only the switched tone's flag and integrator on both
       sides.
     - Open.
   * - 29
     - A COMMIT written just before a cutoff lets the event take the old
       request while the copier rewrites its bank.
     - moderate
     - With the sync enabled the copier restarts on a COMMIT only through a
       withdrawal, which drops the waiting request also against a cutoff in
       the same clock, and it copies only if commit_ready is still high a
       clock later. Otherwise the event took the request, and the new
       COMMIT waits for that landing (Tracking unit, port rules).
     - ``make tb-top-commit-replace`` (a COMMIT in the copy and in the wait
       of the one before, each matched with the model word for word). The
       tracking unit's assertion that no host bank is written while its
       commit lands runs in every top-level simulation. No test aims a
       COMMIT at the clock of a cutoff.
