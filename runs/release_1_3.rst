Release 1.3 (S19, T43, S20, T48, S21, T49, S22, T50)
====================================================

Release 1.3 clock-gates the top's own logic (:doc:`clock_gates_top`). It
is signed off at commit ``2b69b43``: in runs S22 and T50, one
uninterrupted ``make signoff`` from a clean clone of that commit, both
levels give SIGNOFF PASS and every own check passes, and ``signoff run
--release`` passes on both levels in the same clone. The outlines, macros,
stripe and grid are those of release 1.2. The first two runs used release
1.2's bench and left the top at SIGNOFF OPEN, and the bench changes that
followed are in :doc:`bench_1_3`.

Four whole runs were made, each one uninterrupted ``make signoff`` from a
clean clone with ``SIGNOFF_JOBS=4``:

.. list-table::
   :header-rows: 1

   * - runs
     - commit
     - result
   * - S19, T43
     - ``476bb4b``
     - stripe SIGNOFF PASS; top SIGNOFF OPEN (gate-level bist run from
       seed2); failed ``check-flat-timing`` (setup -0.003 ns at
       ``scan_out[10]``), ``check-flat-timing-bad`` and the bad inputs of
       ``equiv-top-final`` and ``equiv-top-units``, which named registers
       that the gates had renamed
   * - S20, T48
     - ``07959ff``
     - stripe SIGNOFF PASS; top SIGNOFF OPEN (the same item); failed
       ``check-scan-shift``, whose chain trace did not follow an inverter
       pair; every other step passed
   * - S21, T49
     - ``51e087a``
     - both levels SIGNOFF PASS with the new bench; failed ``make
       handoff``, whose copies of the capture constraints could not find
       the port list file that they sourced; every other step passed
   * - S22, T50
     - ``2b69b43``
     - both levels SIGNOFF PASS; every step passed; ``signoff run
       --release`` PASS on both levels; the top's layout as T49

The release run (S22, T50)
--------------------------

S22 and T50 ran from 01:46 to 03:34, 108 minutes, in a clean clone
of ``2b69b43`` with ``SIGNOFF_JOBS=4``. The stripe's layout is again the
file of S14 with its two ECO rounds, and sign-off gives it the figures of
S18 and S20. The top's layout is T49's (the DEFs are equal, and so are the
scan chain lists), with the chains in placement order. It kept both margins
at its first timing check, so no ECO round ran::

    checks not passed: none
    margins kept: setup at least 0.25 ns, hold at least 0.05 ns
    pass  top ECO

The verdicts::

    SIGNOFF PASS tnr_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tnr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The gate-level check, which left the top open in S20 and T48, now passes
every run on both netlists from its three random starts and from all
ones::

    PASS  gatesim      24 of 24 items passed

Every step of ``make signoff`` passed, the hand-off views, the equivalence
runs and every own check with its bad input among them::

    PASS  every level and every own check

The release bars were run in the same clone, beside the lock, each level
once its sign-off step had passed::

    SIGNOFF PASS tnr_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tnr_top: 31 passed; not applicable: frozen, rebuilt, faults

A release counts the main bench alone, so the top's release run caught 27
of 30 mutants and 18 of 20 in control logic (19 of 20 in S22's working
run, with the extra benches).

Sign-off counted 45 s (stripe) and 44 s (top) for the twelve bench runs,
41 s in the stripe's release run and 48 s in the top's, against 42 s and
43 s in S20 and T48. Under the same load the new bench takes no longer
than the first (:doc:`bench_1_3`, Bench time).

Against S20 and T48 only the top moved, through its chain order. Its own
power rose from 20.7 to 21.3 mW (clock tree 5.5 to 6.1 mW), its routed
cells fell from 22,354 to 22,090 and its area from 466,237 to 462,126 um2,
with 2,537 clock tree cells against 2,682 and 950 hold buffers against
1,582. Setup before any ECO round rose from +0.490 to +0.558 ns, and hold
stayed at +0.080 ns (+0.081 ns). In flat timing the worst hold is now
+0.073 ns in capture at the fast corner (``in_data[10]`` into the parser),
against +0.081 ns, and setup is +0.356 ns as before. The README's tables
hold the rest, against release 1.2.

The first run of the clock gates (S20, T48)
-------------------------------------------

S20 and T48 ran from 20:36 to 22:19, 103 minutes. The stripe's layout is again the file
of S14 with its ECO rounds, and sign-off gives it the figures of S18. The
top kept both margins at its first timing check, so no ECO round ran::

    checks not passed: none
    margins kept: setup at least 0.25 ns, hold at least 0.05 ns
    pass  top ECO

The verdicts::

    SIGNOFF PASS tnr_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN tnr_top (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, faults, record

The top's open item::

    fail synth/test=bist,...: fails from seed2: BENCH FAIL: 1 errors, after: BIST of 1 backgrounds with a stuck bit done after 5827 cycles, fail map 0ffcb
    fail final/test=bist,...: fails from seed2: BENCH FAIL: 1 errors, after: BIST of 1 backgrounds with a stuck bit done after 5827 cycles, fail map 0ffcb

The scan shift check's chain trace reported chain 2 open, while its
simulation shifted every bit of every chain::

    chain 2: 1159 scan flops, 0 on the falling edge, 1159 shifts, 0 inversions, does not reach scan_out[2]
    FAIL  scan-shift untimed top netlist has 1 chain problems

Chain 2 ends on ``u_output.offer_sel``, whose output reaches ``scan_out[2]``
through an inverter that the logic shares, a buffer, a second inverter and
the port buffer. The trace followed buffers only. It now follows inverters
too and counts the port reached only with an even number of them (commit
``8958ef4``). In the clone of S20 and T48, with that commit taken in and
nothing else, ``make check-scan-shift`` and ``make check-scan-shift-bad``
were run again: both passed. The check
reports all 20 chains shifted untimed and at the slow and fast corners, and
its bad inputs (a flop left out of a chain, a late clock) fail as they
must::

    PASS  scan-shift fast all 20 chains
    FAIL  scan-shift skip-flop top flops 4635 in chains, netlist has 4636

The release bars (``signoff run --release``) were run in the same clone,
beside the lock: on the stripe it was started in the same clone at 22:23 and had passed the 27 checks that it had reached, with no failure and two not applicable, when this record was written; its mutants check (about 27 minutes in the run) had not ended, so the stripe's release verdict of this clone is not known. On the top it was not run, because the open item keeps it from passing.

Every other figure of the run is in the README's tables and in
:doc:`clock_gates_top`, Figures before and after.
