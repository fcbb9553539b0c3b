Release 1.3 (S19, T43, S20, T48)
================================

Release 1.3 clock-gates the top's own logic (:doc:`clock_gates_top`). It
is not signed off: the top gives SIGNOFF OPEN, with the gate-level bist run
from seed2 in ``signoff/pending``, and release 1.2 (commit ``58a817d``)
stays the signed-off release. The outlines, macros, stripe and grid are
those of release 1.2, and the bench and its case data are held unchanged.

Two whole runs were made, each one uninterrupted ``make signoff`` from a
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

The run of 1.3 (S20, T48)
-------------------------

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
