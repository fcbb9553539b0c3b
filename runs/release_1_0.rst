Release runs (S10 and T16, and the release bars)
================================================

Run S10 and T16 is one uninterrupted ``make signoff`` from a clean clone of
commit ``ceeaf8d`` with ``SIGNOFF_JOBS=4``, 121 minutes. Its build inputs
equal those of runs S9 and T15 (commit ``373dd48``), and every figure that
the README and the integration notes give came out the same:

.. list-table::
   :header-rows: 1

   * - figure
     - S9 and T15
     - S10 and T16
   * - stripe sign-off
     - PASS, setup +0.405 ns, hold +0.071 ns
     - PASS, setup +0.405 ns, hold +0.071 ns
   * - top sign-off
     - PASS, setup +0.691 ns, hold +0.079 ns
     - PASS, setup +0.691 ns, hold +0.079 ns
   * - IR drop, stripe and top
     - 0.056%, 0.998%
     - 0.056%, 0.998%
   * - power, stripe and top
     - 30.5 mW, 162.6 mW
     - 30.5 mW, 162.6 mW
   * - cell area, stripe and top
     - 409,984 um2, 489,768 um2
     - 409,984 um2, 489,768 um2
   * - utilization at placement (own check)
     - 57.0%
     - 57.0%
   * - own checks on the real inputs
     - all pass
     - all pass

The run ended in FAIL on one step, ``check-scan-shift-bad``. The check itself
failed on both planted netlists as it must, but the target also asked for
the message "chain 4 no length found", and with this netlist chain 4 gives a
wrong length instead::

    FAIL  scan-shift clock-select chain 4 length 180, netlist gives 900 shifts

Commit ``61bf077`` lets the target take either message. The target was not
run again after that change; ``grep`` of the new pattern over this run's log
matches.

Release bars
------------

``signoff run --release`` ran on the layouts of S9 and T15, each in a folder
of its own, with the bench of commit ``373dd48``:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
   * - ``tnr_stripe``
     - SIGNOFF PASS, 29 checks
   * - ``tnr_top``
     - SIGNOFF FAIL on mutants: 24 of 30 caught (at least 85%), since a release does not count the extra bench of the scan phase, which had caught the scan clock ring's mutants 21 and 27

Commit ``7c85e43`` puts the scan phase checks into the main bench's tap run.
The bench passes with them (12 runs, 25 s), but the top's release run has
not been repeated on that bench, so the top is not released.
