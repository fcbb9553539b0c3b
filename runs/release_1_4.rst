Release 1.4 (S23 to S29, T51 to T56)
====================================

Release 1.4 mends five RTL defects (:doc:`bench_1_4`) and gives both
levels a new layout. In runs S29 and T56, one uninterrupted ``make
signoff`` from a clean clone of ``e565d45``, both levels give SIGNOFF PASS,
every own check and every planted-fault target passes, and ``signoff run
--release`` passes on both levels in the same clone. The RTL, constraints
and layout scripts are those of ``608a269`` (S27 and T54), in which every
step passed but the planted-fault target ``equiv-top-final-bad`` (below).
The commits between mend that target (``6c599d8``) and add the four-state
runs of the testbench (:doc:`bench_four_state`). The outlines, macros,
floorplan and grid are those of release 1.3.

.. list-table::
   :header-rows: 1

   * - runs
     - commit
     - result
   * - S23, T51
     - ``bdfeedd``
     - the mended RTL laid out in the working tree: stripe setup +0.638 ns,
       hold +0.062 ns, top +0.698 ns, +0.065 ns (sign-off, slack and
       electrical only); the top's crossing check failed (below)
   * - S24, T52
     - ``c8e9ba3``
     - the reset bypass as a kit mux: stripe +0.502 ns, +0.062 ns, top
       +0.701 ns, +0.077 ns, crossings pass at both levels
   * - S25
     - ``c8e9ba3``
     - ``make signoff`` in a clean clone, stopped during the stripe's
       sign-off: the CI run of the same RTL found the placed stripe's chain 3
       failing the floorplan check (below)
   * - S26, T53
     - ``608a269``
     - the scan stitching fixed in the working tree: stripe setup +0.246 ns
       before and +0.367 ns after one ECO round, top +0.795 ns, +0.079 ns;
       own checks of shift clocks and scan shift passed on them
   * - S27, T54
     - ``608a269``
     - one uninterrupted ``make signoff`` from a clean clone (142
       minutes): both levels SIGNOFF PASS; every step passed but
       ``equiv-top-final-bad``; ``signoff run --release`` PASS on both
       levels
   * - S28, T55
     - ``6c599d8``
     - one ``make signoff`` from a clean clone, from 14:06: both levels
       SIGNOFF PASS with the layouts of S27 and T54 (equal DEFs), the
       hand-off views, the five equivalence runs, every own check and the
       planted-fault targets of the SRAM model, floorplan, flat timing and
       shift clocks passed; it was stopped at 16:10 in
       ``check-scan-shift-bad`` to end the session, so the remaining
       planted-fault targets, ``equiv-top-final-bad`` among them, did not
       run in it
   * - S29, T56
     - ``e565d45``
     - one uninterrupted ``make signoff`` from a clean clone (156
       minutes): both levels SIGNOFF PASS, every step passed;
       ``signoff run --release`` PASS on both levels

The crossing check of T51
-------------------------

::

    fail reset/rst_n: rst_n reaches u_sequencer.u_flight_gate.u_cell.GATE, which is no flip-flop,
    rst_n reaches u_sequencer.u_frame_gate.u_cell.GATE, which is no flip-flop,
    rst_n reaches u_write_pipe.u_conv_gate.u_cell.GATE, which is no flip-flop

The top group's reset synchronizer ends in ``test_mode ? rst_n : stage2``,
and these gates' enables hold ``!rst_n`` so that their registers take their
reset values. Synthesis merged the two into an ``a21oi`` whose ``rst_n``
input is blocked by ``stage2`` rather than by ``test_mode``. The logic is
right (in func the output equals ``stage2``), but the port's reset has a
structural path past the synchronizer, and release 1.3's synthesis of the
same source had not made it. The bypass is now an instance of
``sg13g2_mux2_2`` in ``tnr_reset_sync``, at both levels, which synthesis
keeps. S24 and T52 pass the crossing check, and so do S27 and T54.

The stripe's chain 3 (S24, S25)
-------------------------------

The CI run of ``e1ad7c8`` (the RTL of S24) failed its flow step::

    FAIL  chain 3                  901 flops, does not reach scan_out[3]
    pass  chain 3 end              ends on u_tail.res_residual[5]$_DFF_PN0_

The stitching had ended chain 3 on a tail output register, whose Q also
drives the stripe's ``res_residual[5]`` output, so the scan output shared
its net with a functional output and the check's trace found two ports.
The chain order follows placement, which the RTL change had moved. The
stitching now ends each chain on the last flop in its order that neither is
a synchronizer's first stage nor drives an output port, and moves that flop
to the end. In S26 and S27 chain 3 ends on ``u_tail.residual11[4]``. The
change moved the stripe's placement, and its setup came out at +0.246 ns
against the 0.25 ns margin, so ``make signoff`` ran one ECO round
(369 cells new or resized, 674 nets touched, 107 long nets named in its
log), after which the stripe kept +0.367 ns and +0.106 ns.

The release run (S27, T54)
--------------------------

S27 and T54 ran from 11:43 to 14:05 in a clean clone of ``608a269`` with
``SIGNOFF_JOBS=4``, beside working runs and the bars::

    SIGNOFF PASS tnr_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tnr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    FAIL  equiv-top-final-bad

Every other step passed: the layouts, the ECO check of each level, both
sign-offs, the hand-off views, the five equivalence runs, every own check
and every other planted-fault target. ``equiv-top-final-bad`` plants an
inverted input on one register of the routed top and must find it::

    no instance u_offset.clear_addr[3]$_DFF_PP0_ in .../eqcheck_final_bad/layout.v

The register is now ``u_offset.clear_addr[3]$_DFF_PN0_``, since the reset
bypass cell changed how synthesis names the flops behind it. With the name
mended (``6c599d8``, tools only), the target run on the same build gave::

    diagnosis: suspect: u_offset.clear_addr[3]$_DFF_PN0_ (sg13g2_sdfrbpq_1) net at its data, should be the golden's _811_[3]
    Verdict: NOT-EQUIVALENT (exit 1)

The release bars, in the same clone::

    SIGNOFF PASS tnr_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tnr_top: 31 passed; not applicable: frozen, rebuilt, faults

The release run (S29, T56)
--------------------------

S29 and T56 ran from 03:49 to 06:25 in a clean clone of ``e565d45`` with
``SIGNOFF_JOBS=4``, beside one CI run and, from the end of each level's
sign-off step, that level's release bars::

    SIGNOFF PASS tnr_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tnr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  bench-x 15 of 15 runs
    PASS  every level and every own check

The release bars, in the same clone::

    SIGNOFF PASS tnr_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tnr_top: 31 passed; not applicable: frozen, rebuilt, faults

The figures that ``runs/signoff.csv`` keeps for each level (slacks, cells,
area, power, drop and wire length among them) came out as in S27 and T54,
so the ``--record`` runs left the file unchanged. The own checks gave the
same figures too (flat timing +0.367 and +0.076 ns, hold buffers 0.65% and
3.36%, channels 30.24, 29.76 and 30.24 um, 0 of 20,085 samples unknown in
the four-state reset check). The top's release bars caught 27 of 30
mutants and 18 of 20 in control logic, with coverage of 97.4% of lines and
94.65% of branches. Sign-off counted 66 s (stripe) and 68 s (top) for the
twelve bench runs under the load of the run.

Figures against release 1.3 (S22, T50), from sign-off and the own checks:

.. list-table::
   :header-rows: 1

   * - figure
     - S22, T50
     - S27, T54
   * - stripe setup, hold
     - +0.358, +0.098 ns
     - +0.367, +0.106 ns (one ECO round)
   * - top setup, hold (no ECO round)
     - +0.558, +0.080 ns
     - +0.795, +0.079 ns (``u_offset`` read data, bit 63)
   * - flat timing, setup and hold
     - +0.356, +0.073 ns
     - +0.367 ns (func, slow), +0.076 ns (func, fast)
   * - stripe cells and area, routed
     - 20,161, 386,112 um2
     - 20,010, 386,594 um2
   * - top cells and area, routed
     - 22,090, 462,126 um2
     - 22,412, 465,922 um2
   * - top clock-tree cells, hold buffers
     - 2,537, 950
     - 2,723, 1,484
   * - hold buffers' share at global route
     - stripe 0.65%, top 2.37%
     - stripe 0.65%, top 3.36%
   * - stripe and top power, workload
     - 22.4, 110.9 mW
     - 23.3, 113.7 mW
   * - top static drop, VDD and VSS
     - 0.52%, 0.45%
     - 0.54%, 0.46%
   * - shift IR, worst slot, stripe and top
     - 0.097%, 0.307%
     - 0.099%, 0.308%
   * - shift clocks, least separation, slow, typical, fast
     - 18.59, 19.19, 19.42 ns
     - 19.03, 19.39, 19.57 ns
   * - coverage, top lines and branches
     - 97.0%, 94.3%
     - 97.9%, 95.0%
   * - mutants, top and stripe (all, control)
     - 27/30 19/20, 29/30 17/20
     - 27/30 19/20, 29/30 17/20

A release counts the main bench alone, so the top's release run caught 27
of 30 mutants and 18 of 20 in control logic (survivor 96 as before), with
coverage of 97.4% and 94.7%. With the extra benches, the new one
(``late_lines``, ``late_blanking``, ``bist_rows``) among them, the figures
are 97.9% and 95.0%.

The top's own power fell from 21.3 to 20.7 mW (clock tree 6.1 to 5.5 mW),
while its hold buffers rose from 950 to 1,484 cells (3.36% of the cell
area at global route, against the limit of 10%); where they were added was
not looked into. The
worst setup path of the top is now the offset memory's read of bit 63, the
new second offset field, at +0.795 ns. Sign-off counted 61 s (stripe) and
70 s (top) for the twelve bench runs under the load of the run; the bench's
time under the same load as release 1.3's is in :doc:`bench_1_4`.
