Runs
====

Every layout run that decided something, failed ones included. Slacks are
func mode at the slow corner (1.08 V, 125 C) with 5% derates and the
specification's uncertainty, from the flow's own timing of the saved stage
(ideal clocks before the tree, estimated parasitics before extraction).
Hold is the fast corner's. Area is the placed standard-cell area without
macros. The records beside this file give the paths and the fixes.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - S1
     - stripe
     - ``14a2679``
     - placed
     - -0.093
     - -0.093
     - (before tree)
     - -
     - -
     - 369,343 (56.7%)
   * - S1
     - stripe
     - ``14a2679``
     - clock tree
     - +0.602
     - 0
     - +0.100
     - -
     - -
     -
   * - S1
     - stripe
     - ``14a2679``
     - global route
     - +0.682
     - 0
     - +0.098
     - 96 tracks
     - -
     -
   * - S1
     - stripe
     - ``14a2679``
     - routed, extracted
     - +0.403
     - 0
     - +0.054
     - -
     - 0
     -
   * - T1
     - top
     - ``1659884``
     - placed
     - -1.08
     - -82.5
     - (before tree)
     - -
     - -
     -
   * - T2
     - top
     - ``c0a8cc9``
     - placed
     - -0.837
     - -27.7
     - (before tree)
     - -
     - -
     -
   * - T3
     - top
     - ``c99f9ba``
     - placed
     - -0.676
     - -0.895
     - (before tree)
     - -
     - -
     - 592,949 (synthesis)
   * - S2
     - stripe
     - ``247346f``
     - placed
     - +0.331
     - 0
     - (before tree)
     - -
     - -
     - 369,546 (56.7%)
   * - S2
     - stripe
     - ``247346f``
     - global route
     - +1.021
     - 0
     - +0.090
     - 100 tracks
     - -
     -
   * - T4
     - top
     - ``247346f``
     - placed
     - +0.942
     - 0
     - (before tree)
     - -
     - -
     -
   * - T4
     - top
     - ``247346f``
     - clock tree
     - +0.755
     - 0
     - +0.100
     - -
     - -
     -
   * - T4
     - top
     - ``247346f``
     - global route
     - +0.507
     - 0
     - +0.072
     - 2,133 tracks
     - -
     -
   * - T5
     - top
     - ``3c82fb2``
     - placed
     - +0.992
     - 0
     - (before tree)
     - -
     - -
     -
   * - T5
     - top
     - ``3c82fb2``
     - clock tree
     - +0.539
     - 0
     - +0.101
     - -
     - -
     -
   * - T5
     - top
     - ``3c82fb2``
     - global route
     - +0.476
     - 0
     - +0.111
     - 4 tracks
     - -
     -
   * - S3
     - stripe
     - ``247346f``
     - routed, extracted
     - +0.571
     - 0
     - +0.067
     - 100 tracks (global)
     - 0
     - 369,546 (56.7%)
   * - T6
     - top
     - ``090b2d9``
     - routed, extracted
     - +0.726
     - 0
     - +0.090
     - 10 tracks (global)
     - 0
     -
   * - S4
     - stripe
     - ``17cd36d``
     - routed, extracted
     - +0.273
     - 0
     - +0.064
     - -
     - 0
     -
   * - T7
     - top
     - ``17cd36d``
     - routed, extracted
     - +0.720
     - 0
     - +0.097
     - -
     - 0
     -
   * - S5
     - stripe
     - ``67301ba``
     - ECO on S4
     - +0.352 (sign-off)
     - 0
     - +0.066 (sign-off)
     - -
     - 0
     -
   * - T8
     - top
     - ``67301ba``
     - routed, extracted
     - +0.476 (sign-off)
     - 0
     - -0.012 (removal, capture, fast)
     - -
     - 0
     -
   * - T9
     - top
     - ``0720201``
     - ECO on T8, capture mode
     - +0.476 (sign-off)
     - 0
     - +0.0065 (sign-off)
     - -
     - 0
     -
   * - T10
     - top
     - ``2f359d4``
     - routed (trial of the 20 um grid at 4,600 x 1,704 um)
     - +0.829
     - 0
     - +0.095
     - -
     - -
     -
   * - S6
     - stripe
     - ``d825ac4``
     - RTL freeze outline; two ECO rounds; whole sign-off PASS
     - +0.264 (sign-off)
     - 0
     - +0.076 (sign-off)
     - 157 tracks at global route
     - 0
     - 384,611 (56.2%)
   * - T11
     - top
     - ``2f359d4``
     - 4,600 x 1,696 um, 20 um grid; whole sign-off FAIL (DRC)
     - +0.783 (sign-off)
     - 0
     - +0.021 (sign-off)
     - -
     - 8 (TM2.bR)
     - 471,354
   * - T12
     - top
     - ``b5963bd``
     - T11 with the TopMetal2 keep-out; whole sign-off PASS
     - +0.777 (sign-off)
     - 0
     - +0.018 (sign-off)
     - 3 tracks at global route
     - 0
     - 471,060
   * - T13
     - top
     - ``4aeb2c3``
     - T12 with delay cells behind the TAP and scan inputs; whole sign-off PASS
     - +0.771 (sign-off)
     - 0
     - +0.068 (sign-off)
     - 1 track at global route
     - 0
     - 471,082
   * - S7, T14
     - both
     - ``4aeb2c3``
     - one uninterrupted ``make signoff`` from a clean clone; SIGNOFF PASS at both levels, every own check passes
     - +0.264, +0.771 (sign-off)
     - 0
     - +0.076, +0.068 (sign-off)
     - as S6 and T13
     - 0
     - identical to S6 and T13
   * - S8
     - stripe
     - ``be4313e``
     - the first RTL of the S3 change; whole sign-off OPEN on the register check (39 registers behind the tail's unpacked valid pipeline); stopped before the top
     - +0.405 (sign-off)
     - 0
     - +0.071 (sign-off)
     - not read
     - 0
     -
   * - S9, T15
     - both
     - ``373dd48``
     - the final RTL of the S3 change, one uninterrupted ``make signoff`` from a clean clone; the top after three ECO rounds; SIGNOFF PASS at both levels, every own check passes
     - +0.405, +0.691 (sign-off)
     - 0
     - +0.071, +0.079 (sign-off)
     - 212 and 1 tracks at global route
     - 0
     - 409,984 (57.9%), 489,768
   * - S10, T16
     - both
     - ``ceeaf8d``
     - the same build inputs as S9 and T15, one uninterrupted ``make signoff`` from a clean clone; both levels SIGNOFF PASS, every own check passes, one bad-input target's message match failed
     - +0.405, +0.691 (sign-off)
     - 0
     - +0.071, +0.079 (sign-off)
     - as S9 and T15
     - 0
     - identical to S9 and T15
   * - S9, T15 release
     - both
     - ``373dd48``
     - ``signoff run --release`` on the S9 and T15 layouts: stripe PASS (29 checks); top FAIL on mutants, 24 of 30 by the main bench alone
     - as S9 and T15
     - 0
     - as S9 and T15
     - as S9 and T15
     - 0
     - as S9 and T15
   * - S10, T16 release
     - both
     - ``cb5c95a``
     - ``signoff run --release`` on the S10 and T16 layouts: FAIL at both levels on gatesim (the tap run on the final netlists), and the top's mutants 25 of 30
     - as S9 and T15
     - 0
     - as S9 and T15
     - as S9 and T15
     - 0
     - as S9 and T15
   * - S11, T17
     - both
     - ``a3a0a37``
     - release 1.0: the same build inputs, one uninterrupted ``make signoff`` from a clean clone (111 minutes); both levels SIGNOFF PASS, every own check passes; ``signoff run --release`` PASS at both levels
     - +0.405, +0.691 (sign-off)
     - 0
     - +0.071, +0.079 (sign-off)
     - as S9 and T15
     - 0
     - identical to S9 and T15
   * - S12, T18
     - both
     - ``338db52``
     - release 1.1 trial: the stripe with clock gates routed, through its ECO rounds and views; stopped by a machine restart in the stripe's sign-off
     - -
     - -
     - -
     - 0
     - -
     - stripe 365,397 (54.82%)
   * - S13, T19
     - both
     - ``45f5b21``
     - clean clone, grid with full-height links: stripe SIGNOFF PASS; top every check but mutants (25 of 30, FAIL); every own check passes
     - +0.358, +0.296 (sign-off)
     - 0
     - +0.098, +0.073 (sign-off)
     - 0
     - 0
     - stripe 365,397 (54.82%), top 458,911
   * - S14, T20
     - both
     - ``434b594``
     - release 1.1: one uninterrupted ``make signoff`` from a clean clone; stripe SIGNOFF PASS, top OPEN on its listed mutant score; ``signoff run --release`` on both levels
     - as S13 and T19
     - 0
     - as S13 and T19
     - 0
     - 0
     - as S13 and T19
   * - T17 rebuilt
     - both
     - ``a3a0a37``
     - release 1.0 rebuilt from a clean clone, the stripe through its ECO round and views, the top routed; the top's sign-off before its ECO rounds (worst into ``u_stripe3/pw_full[8]``)
     - +0.691 (sign-off)
     - 0
     - -0.052 (sign-off)
     - 0 at global route
     - 0
     - 459,061
   * - T21
     - top
     - ``f5db5ac``
     - release 1.1's flow on S14's views, routed: T20's DEF before its ECO round, byte for byte (worst into ``u_stripe3/cmd_raw_slot0[1]``)
     - +0.188 (sign-off)
     - 0
     - +0.068 (sign-off)
     - 4 at global route
     - 0
     - 458,911
   * - T22
     - top
     - ``f5db5ac``
     - T21 with the grid of release 1.0, routed
     - +0.476 (sign-off)
     - 0
     - +0.058 (sign-off)
     - 3 at global route
     - 0
     - 458,911
   * - T23
     - top
     - ``f5db5ac``
     - T21 with the TopMetal2 straps back at 20 um, routed
     - -0.005 (sign-off)
     - -0.005
     - +0.060 (sign-off)
     - 1 at global route
     - 0
     - 458,911
   * - T24
     - top
     - ``f5db5ac``
     - T21 on the stripe views of the rebuilt T17, routed
     - +0.354 (sign-off)
     - 0
     - +0.002 (sign-off)
     - 4 at global route
     - 0
     - 459,061
   * - T25
     - top
     - ``f5db5ac``
     - T21 with placement keeping none of its own repair buffers, routed
     - +0.699 (sign-off)
     - 0
     - -0.052 (sign-off, removal in capture)
     - 8 at global route
     - 0
     - 458,087
   * - T26
     - top
     - ``f5db5ac``
     - T21 with a setup repair margin of 0.3 ns, routed
     - +0.395 (sign-off)
     - 0
     - -0.240 (sign-off, removal in capture)
     - 4 at global route
     - 0
     - 457,697
   * - T27
     - top
     - ``f5db5ac``
     - T25 with a delay cell at ``rst_n``, routed
     - -0.112 (sign-off)
     - -0.169
     - +0.004 (sign-off)
     - 4 at global route
     - 0
     - 458,087
   * - T28
     - top
     - ``f75a0ab``
     - slow-corner wire estimates fitted to sign-off's extraction, routed; sign-off's timing, grid, power and IR checks pass before any ECO round
     - +0.785 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 2 at global route
     - 0
     - 461,044
   * - T29
     - top
     - ``f75a0ab``
     - T28 on the stripe views of the rebuilt T17, routed
     - +0.787 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 1 at global route
     - 0
     - 459,896
   * - T30
     - top
     - ``d328878``
     - T28 with the TopMetal2 straps at 20 um, routed; removal of ``rst_n`` in capture missed
     - +0.721 (sign-off)
     - 0
     - -0.027 (sign-off, removal in capture)
     - 5 at global route
     - 0
     - 461,044
   * - T31
     - top
     - ``d328878``
     - T28 with the grid of release 1.0, routed
     - +0.815 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0 at global route
     - 0
     - 461,044
   * - T32
     - top
     - ``d328878``
     - T28 with a larger delay cell at ``rst_n`` after the tree, routed (candidate, not committed)
     - +0.783 (sign-off)
     - 0
     - +0.012 (sign-off)
     - 7 at global route
     - 0
     - 461,044
   * - T33
     - top
     - ``d328878``
     - T32 with the TopMetal2 straps at 20 um, routed
     - +0.732 (sign-off)
     - 0
     - +0.040 (sign-off)
     - 2 at global route
     - 0
     - 461,044
   * - S15, T34
     - both
     - ``5ccf4a4``
     - release 1.2: one uninterrupted ``make signoff`` from a clean clone; SIGNOFF PASS at both levels; ``signoff run --release`` passes on both; the top before its ECO rounds as T28
     - stripe +0.358, top +0.785 (sign-off, final)
     - 0
     - stripe +0.098, top +0.090 (sign-off, final; top +0.020 before its rounds)
     - as S14 and T28
     - 0
     - as S14 and T28
   * - T35
     - top
     - ``ceb63a4``
     - T34's build with the top's repair held to sizing and buffering (``SKIP_PIN_SWAP``), routed, no ECO round
     - +0.672 (sign-off, slack and electrical checks)
     - 0
     - +0.061 (sign-off, capture, fast)
     - 3 at global route
     - not run
     - 503,231
   * - S16, T36
     - both
     - ``ceb63a4``
     - one uninterrupted ``make signoff`` from a clean clone; SIGNOFF PASS at both levels; the routed top proves in functional mode; the top needs no ECO round
     - stripe +0.358, top +0.672 (sign-off, final)
     - 0
     - stripe +0.098, top +0.061 (sign-off, final)
     - as S14; top 3 at global route
     - 0
     - as S14; top 503,231
   * - S17, T37
     - both
     - ``58a817d``
     - one uninterrupted ``make signoff`` from a clean clone, beside three other sign-off runs: the top's sign-off failed on its mutants check, whose read of the RTL stopped part way; every other step passed; ``signoff run --release`` passes on both; layouts identical to S16 and T36
     - stripe +0.358, top +0.672 (sign-off, final)
     - 0
     - stripe +0.098, top +0.061 (sign-off, final)
     - as S16 and T36
     - 0
     - as S16 and T36
   * - S18, T38
     - both
     - ``58a817d``
     - release 1.2: one uninterrupted ``make signoff`` from a clean clone, ending in PASS at every level and every own check; layouts identical to S16 and T36
     - stripe +0.358, top +0.672 (sign-off, final)
     - 0
     - stripe +0.098, top +0.061 (sign-off, final)
     - as S16 and T36
     - 0
     - as S16 and T36
   * - T39
     - top
     - ``adc7a12``
     - release 1.3's clock-gated RTL, routed, no ECO round
     - +0.405 (sign-off)
     - 0
     - -0.109 (sign-off, capture, ``rst_n`` removal)
     - not recorded
     - not run
     - not recorded
   * - T40
     - top
     - not committed
     - T39 with the ``rst_n`` removal timed in the layout against CLK, routed
     - +0.766 (sign-off)
     - 0
     - +0.030 (sign-off, capture, ``trst_n`` removal)
     - not recorded
     - not run
     - not recorded
   * - T41
     - top
     - ``9820609``
     - both reset ports timed against SCLK, routed
     - +0.767 (sign-off)
     - 0
     - +0.084 (sign-off)
     - 2 at global route
     - not run
     - 468,387
   * - T42
     - top
     - ``442678a``
     - BIST controller's state at the head of its chain, routed
     - +0.330 (sign-off)
     - 0
     - +0.069 (sign-off)
     - 1 at global route
     - not run
     - not recorded
   * - S19, T43
     - both
     - ``476bb4b``
     - one uninterrupted ``make signoff`` from a clean clone: stripe SIGNOFF PASS; top SIGNOFF OPEN (gate-level bist run from seed2), flat setup -0.003 ns, three bad-input targets failed on renamed registers; layouts as S18 and T42
     - stripe +0.358, top +0.330 (sign-off, final)
     - 0
     - stripe +0.098, top +0.069 (sign-off, final)
     - as S18 and T42
     - 0
     - stripe 386,112; top 450,697 (sign-off)
   * - T44
     - top
     - not committed
     - T42 with setup repair to 0.3 ns, routed
     - +0.655 (sign-off)
     - 0
     - +0.059 (sign-off)
     - not recorded
     - not run
     - not recorded
   * - T45
     - top
     - not committed
     - T44 with the controller's arming flag and start synchronizer at the head of the chain, routed
     - +0.459 (sign-off)
     - 0
     - +0.047 (sign-off, capture, ``in_data[11]``)
     - not recorded
     - not run
     - not recorded
   * - T46
     - top
     - not committed
     - T45 with capture's port holds timed in the layout, routed
     - +0.490 (sign-off)
     - 0
     - +0.075 (sign-off); clock slew 202 ps at the offset SRAM's capture flops
     - not recorded
     - not run
     - not recorded
   * - T47
     - top
     - ``f3cef5f``
     - T46 with each SRAM's clock pin on the nearest leaf of its capture flops, routed
     - +0.490 (sign-off)
     - 0
     - +0.081 (sign-off)
     - 1 at global route
     - not run
     - 466,237
   * - S20, T48
     - both
     - ``07959ff``
     - one uninterrupted ``make signoff`` from a clean clone (103 minutes): stripe SIGNOFF PASS; top SIGNOFF OPEN (gate-level bist run from seed2); ``check-scan-shift`` failed on its chain trace, passed when rerun with ``8958ef4``; every other step passed; the top's layout as T47
     - stripe +0.358, top +0.490 (sign-off, final)
     - 0
     - stripe +0.098, top +0.081 (sign-off, final)
     - as S18 and T47
     - 0
     - stripe 386,112; top 466,237
   * - T49
     - top
     - ``48dfa3e``
     - T48 with the chains in placement order (no flop heads a chain) and the capture port lists in one place, routed
     - +0.558 (sign-off)
     - 0
     - +0.080 (sign-off)
     - not recorded
     - not run
     - 462,126
   * - S21, T49
     - both
     - ``51e087a``
     - one uninterrupted ``make signoff`` from a clean clone with the new bench: stripe and top SIGNOFF PASS; ``make handoff`` failed (the capture constraints sourced a file that their copies could not find); every other step passed; stripe ``--release`` PASS; the top's layout as T49
     - stripe +0.358, top +0.558 (sign-off, final)
     - 0
     - stripe +0.098, top +0.080 (sign-off, final)
     - as S18 and T49
     - 0
     - stripe 386,112; top 462,126
   * - S22, T50
     - both
     - ``2b69b43``
     - one uninterrupted ``make signoff`` from a clean clone (108 minutes): stripe and top SIGNOFF PASS; every step passed; ``signoff run --release`` PASS on both levels; the top's layout as T49 (equal DEF)
     - stripe +0.358, top +0.558 (sign-off, final)
     - 0
     - stripe +0.098, top +0.080 (sign-off, final)
     - as S18 and T49
     - 0
     - stripe 386,112; top 462,126
   * - S23, T51
     - both
     - ``bdfeedd``
     - release 1.4's mended RTL, routed in the working tree; the top's crossing check failed on the reset bypass folded into three clock-gate enables
     - stripe +0.638, top +0.698 (sign-off)
     - 0
     - stripe +0.062, top +0.065 (sign-off)
     - not recorded
     - not run
     - not recorded
   * - S24, T52
     - both
     - ``c8e9ba3``
     - the reset bypass as a kit mux, routed; crossings pass at both levels
     - stripe +0.502, top +0.701 (sign-off)
     - 0
     - stripe +0.062, top +0.077 (sign-off)
     - not recorded
     - not run
     - stripe 383,361; top 450,557
   * - S25
     - stripe
     - ``c8e9ba3``
     - ``make signoff`` from a clean clone, stopped in the stripe's sign-off once CI found S24's placed chain 3 failing the floorplan check
     - as S24
     - 0
     - as S24
     - as S24
     - not run
     - as S24
   * - S26, T53
     - both
     - ``608a269``
     - scan chains that end on no flop driving an output port, routed; the stripe with one ECO round
     - stripe +0.246 before and +0.367 after the ECO round, top +0.795 (sign-off)
     - 0
     - stripe +0.106, top +0.079 (sign-off)
     - stripe 232 tracks on 223 gcell edges after repair
     - not run
     - stripe 386,594; top 465,922
   * - S27, T54
     - both
     - ``608a269``
     - release 1.4: one uninterrupted ``make signoff`` from a clean clone (142 minutes): stripe and top SIGNOFF PASS; every step passed but ``equiv-top-final-bad`` (its planted register renamed, mended in ``6c599d8``); ``signoff run --release`` PASS on both levels; layouts as S26 and T53 (equal DEFs)
     - stripe +0.367, top +0.795 (sign-off, final)
     - 0
     - stripe +0.106, top +0.079 (sign-off, final)
     - as S26
     - 0
     - stripe 386,594; top 465,922
   * - S28, T55
     - both
     - ``6c599d8``
     - ``make signoff`` from a clean clone: stripe and top SIGNOFF PASS, every step through ``check-throughput`` and four planted-fault targets passed; stopped in ``check-scan-shift-bad`` to end the session; layouts as S27 and T54 (equal DEFs)
     - stripe +0.367, top +0.795 (sign-off, final)
     - 0
     - stripe +0.106, top +0.079 (sign-off, final)
     - as S26
     - not run
     - stripe 386,594; top 465,922
   * - S29, T56
     - both
     - ``e565d45``
     - release 1.4: one uninterrupted ``make signoff`` from a clean clone (156 minutes): stripe and top SIGNOFF PASS, every step passed, the four-state runs of the testbench among them; ``signoff run --release`` PASS on both levels; sign-off figures as S27 and T54
     - stripe +0.367, top +0.795 (sign-off, final)
     - 0
     - stripe +0.106, top +0.079 (sign-off, final)
     - as S26
     - 0
     - stripe 386,594; top 465,922

Records: :doc:`stripe_first_pass` (S1), :doc:`top_placement` (T1 to T3),
:doc:`capture_registers` (S2, T4), :doc:`top_band` (T5), :doc:`first_gds` (S3, T6), :doc:`stripe_signoff_1` (sign-off of S3). S4 and T7 are the same flow after that run's fixes, and :doc:`eco_and_top_signoff` gives S5, T7's sign-off and T8, and
:doc:`freeze_and_top_grid` gives T9, T10 and the runs at the RTL freeze
outline (S6, T11 to T14), which come from ``make signoff`` in a clean clone.
:doc:`full_precision` gives S8 to S10, T15 and T16, after the S3 change,
:doc:`power_window` the power over the steady frame, :doc:`flat_timing_reference`
the flat check's port reference, and :doc:`release_1_0` the release runs (S11, T17 and the release bars).
:doc:`area_recovery` and :doc:`top_grid_links` give the causes and fixes of
release 1.1, and :doc:`release_1_1` its runs (S12 to S14, T18 to T20) and
release bars. :doc:`bench_time` gives where the bench's run time goes and
the clock changes that brought the twelve runs from 76 s down.
:doc:`top_setup_margin` gives the top's setup margin at its cause and the
fix (the rebuilt T17, T21 to T33), :doc:`equivalence_1_2` the
equivalence runs of both routed levels and of the top's units, and
:doc:`top_repair_logic` why the routed top of T34 did not prove and the
repair setting that followed (T35), and :doc:`release_1_2` the release runs
of 1.2 (S15 to S18, T34 and T36 to T38) and their bars. :doc:`clock_gates_top`
gives release 1.3's clock gates in the top, their layouts (T39 to T47) and
the figures before and after, :doc:`bench_1_3` the bench changes that let
it sign off, and :doc:`release_1_3` its release runs. :doc:`bench_1_4` gives
release 1.4's mends and the bench cases that show them, and
:doc:`release_1_4` its runs (S23 to S29, T51 to T56).
:doc:`bench_four_state` gives the runs of the testbench in four states and
the faults that only they show.
Pictures: ``tnr_stripe_final.png``
(routed, S27), ``tnr_top_final.png`` (routed, T54), ``tnr_stripe_placed.png`` (S2), ``tnr_top_placed.png`` (T5),
``tnr_stripe_global_route.png`` (S9) and ``tnr_top_global_route.png`` (T15), the last two as guide use per
gcell with the overloaded gcells in red.
