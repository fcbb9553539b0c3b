Bench of release 1.4
====================

Release 1.4 mends five RTL defects found by running the top against the
specification. Each mend came with a bench case that fails on the RTL of
release 1.3 and passes on the new RTL. The "before" runs below used the
release 1.3 RTL of the units concerned, with the new cases and bench, built
with sign-off's own Verilator command. A sixth change, the reset
synchronizer's bypass cell, came from the crossing check of the first
layout (below).

BIST start that cuts a row
--------------------------

A context entry of the stripe's tail was marked valid at its pixel's step 0
and cleared only by a tail group or by reset. A BIST start that left a row
in ``ST_PIXEL`` or ``ST_TAIL`` left up to three entries valid, and the next
computed frame's first gate, blend and output steps sent them out and added
them into its block sums. The stripe's BIST clear pulse now clears every
entry.

The ``bist_frames`` run now also starts a BIST run with 35 words of row 2
out, and a new run ``bist_rows`` (an extra bench of the top) starts one as
row 2 begins and one in its last pixel. Each is followed by a frame that
is not computed, a weight set and computed frames that must match the model
exactly::

    before  bist_frames  frame 0.6 row 0 word 0: got 082d08a60792099c sof 0, expected 0ec50e7b0e880b4a sof 1   BENCH FAIL, 803 errors
    before  bist_rows    frame 0.3 row 0 word 0: got 09ff094b09380996 sof 1, expected 0b680b7d0bab0c79 sof 1   BENCH FAIL, 1684 errors
    after   both         BENCH PASS

With the row-start case the frame after the run had 643 words, the first
stale one carrying ``out_sof``, as reported. A start in the last pixel left
three stale words. No run starts BIST during the first two tail groups.

Frames that start while an update is owed
-----------------------------------------

A frame start that found a learning update owed marked the new frame bad
(``early_frame``) and dropped its state. Streams inside the input contract
reach that (a slow line near the end, lines in bursts, a blanking full of
weight packets, an AGC stall), and the decision followed the frame that had
just ended at the input rather than the update that was owed. Each offset
word now holds two offset fields, every frame reads the field of the last
update written before its start, and a frame that started while an update
was owed only clears the sums (specification, Offset learning). The model
has ``late_update()`` for such a frame.

Two new runs, ``late_lines`` (cases a and b: a slow line 12, lines in
groups of three) and ``late_blanking`` (cases c and d: 28 weight sets in the
blanking, a 3,000-cycle AGC stall; then a short frame cut after one line
while the update is owed), 1.44 million cycles in all, stand as an extra
bench of the top. Every word of each held frame differs from the same frame
with the update applied, so the exact comparison tests the held offsets::

    before  late_lines     held frames wrong in 1272 and 1894 words, prev_bad on the frames after, STATUS bit 4   BENCH FAIL, 3330 errors
    before  late_blanking  held frames wrong in 1217, 1280 and 640 words, frame D in 160                         BENCH FAIL, 5219 errors
    before  overflow       frame 5 (a short blanking) wrong in 485 words, prev_bad on frame 6                    BENCH FAIL, 567 errors
    after   all three      BENCH PASS

The overflow run compared frame 5's markers only before, since its pixels
were partly corrected with old offsets. It now compares every word.

BIST_STATUS across rst_n
------------------------

``rst_n`` cleared ``done`` and the fail map together, while the TAP's
synchronized ``done`` stays high for up to two TCK edges. The fail map now
has no reset and changes only in a run's tail. The bist run starts with five
one-background runs, each read back with ``rst_n`` falling 1, 39, 41, 79 and
90 ns before the capture edge::

    before  rst_n 1 ns before the BIST_STATUS capture: 00001, expected ffffd or 0 (the same at 39, 41 and 79 ns)   BENCH FAIL, 4 errors
    after   ffffd at 1 to 79 ns, 00000 at 90 ns                                                                  BENCH PASS

A copy of the map in the TAP, loaded when the synchronized ``done`` rises,
was weighed and not taken: with ``rst_n`` falling within a TCK period after
``done`` rises, the copy would take the cleared map.

Shift ring and the four-state reset check
-----------------------------------------

The shift-slot ring and ``scan_phase`` were set only by an SCLK edge with
``scan_en`` low, and SCLK is stopped in func and bist. ``scan_en`` low now
holds both at slot 0 asynchronously. The four-state reset check
(``make check-reset-x``) now keeps SCLK low from power-up on, and the
scan-phase run of ``tnr_scan_tb`` powers up with SCLK stopped and loads with
no capture before the first load::

    before  make check-reset-x   FAIL  reset-x rtl  4017 of 20085 samples unknown (scan_phase x from CLK cycle 8)
    before  scan_phase run       shift cycle 0: scan_phase 0, expected 1 (zero start); 1 in every cycle (all-ones start)
    after   make check-reset-x   PASS  reset-x rtl  0 of 20085 samples unknown
    after   scan_phase run       BENCH PASS from zeros, all ones, random starts and in four states

``make check-reset-x-bad`` still fails on its planted input (``out_valid``
unknown).

Reset bypass
------------

The crossing check of the first top layout of release 1.4 (T51) failed::

    fail reset/rst_n: rst_n reaches u_sequencer.u_flight_gate.u_cell.GATE, which is no flip-flop, rst_n reaches
    u_sequencer.u_frame_gate.u_cell.GATE, which is no flip-flop, rst_n reaches u_write_pipe.u_conv_gate.u_cell.GATE, ...

Synthesis had folded the top group's reset bypass (``test_mode ? rst_n :
stage2``) into the clock-gate enables, in a form where the port's ``rst_n``
is blocked by ``stage2`` rather than by ``test_mode``: correct logic, but a
structural path past the synchronizer in func. The bypass is now a kit mux
(``sg13g2_mux2_2``) in ``tnr_reset_sync``, at both levels, and the check
passes (S24, T52).

Bench time
----------

The main bench grew by about 146,000 cycles (the bist run's five short runs
and the cut in ``bist_frames``); the other new cases are extra benches.
Sign-off counted 61 s (stripe) and 70 s (top) for the twelve runs in S27
and T54, against 45 s and 44 s in S22 and T50. The top's runs of release
1.3 (``d156ad9``) and of release 1.4 (``608a269``) were run in turn with
``signoff run --only design,bench -j 4`` while the machine ran the other
release run (S28 below)::

    release 1.3   runs took 56 s      release 1.4   runs took 57 s
    release 1.3   runs took 53 s      release 1.4   runs took 57 s

The new bench costs about 5% more, as its cycles do. The rest of the rise
against S22 and T50 follows the machine's load.
