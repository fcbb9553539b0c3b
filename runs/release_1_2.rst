Release 1.2 (S18, T38, and the release bars)
============================================

Release 1.2 is commit ``58a817d``. Its figures come from runs S18 and T38,
one uninterrupted ``make signoff`` from a clean clone of that commit with
``SIGNOFF_JOBS=4``, which ended in ``PASS  every level and every own
check``, and from ``signoff run --release`` on each level in the clone of
run S17 and T37, a checkout of the same commit beside the lock (``lock`` 2
of 2 items at both levels) whose layouts are identical to S18's and T38's.
``signoff/pending`` is empty.

The RTL, the outlines and the grid are those of release 1.1. The release
adds the bench's checks of capture mode and of a failing BIST
(``tests/cases/README.rst``, SRAM model and Mutants that survive), the
bench's run time cuts (:doc:`bench_time`), the top's fitted slow-corner
wire estimates (:doc:`top_setup_margin`), the top's repair held to sizing
and buffering (:doc:`top_repair_logic`), and the equivalence runs of both
routed levels in functional and capture mode and of the top's units
(:doc:`equivalence_1_2`), which ``make signoff`` runs.

Four whole runs were made for this release:

.. list-table::
   :header-rows: 1

   * - runs
     - commit
     - result
   * - S15, T34
     - ``5ccf4a4``
     - both levels SIGNOFF PASS; ended ``FAIL  equiv-top-final``
   * - S16, T36
     - ``ceb63a4``
     - PASS at every level and every own check (129 minutes)
   * - S17, T37
     - ``58a817d``
     - stripe SIGNOFF PASS; top SIGNOFF FAIL on its mutants check, whose
       read of the RTL stopped part way with three other sign-off runs on
       the machine; every other step passed
   * - S18, T38
     - ``58a817d``
     - PASS at every level and every own check (118 minutes)

The release run (S18, T38)
--------------------------

S18 and T38 took 118 minutes (13:45 to 15:43). For their first 45
minutes S16's and S17's runs were still ending beside them, and after that
nothing else ran. The stripe's layout is again the file of S14, with the
two ECO rounds of S14. The top kept both margins at its first timing
check, so no ECO round ran::

    checks not passed: none
    margins kept: setup at least 0.25 ns, hold at least 0.05 ns
    pass  top ECO

Sign-off gave setup +0.672 ns (func and bist, slow), the least of every
mode and corner, and hold +0.061 ns (the ``rst_n`` removal check in
capture, fast). The verdicts and the run's last line::

    SIGNOFF PASS tnr_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tnr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  every level and every own check

Every equivalence target proved, ``equiv-top-final`` included, and every
planted fault was found. The own checks gave the figures of the README.
Flat timing gave +0.048 ns of hold on the same ``rst_n`` removal check,
which passes (the check's limit is 0) but is 0.002 ns short of the
project's own hold margin, which the ECO rounds read from sign-off only.
Sign-off's bench check gave 38.5 s for the twelve runs at the stripe and
42.7 s at the top. The layouts are the files of S16 and T36.

Release bars
------------

Each level ran ``signoff run --release`` in the clone of S17 and T37, in a
folder of its own, on the same layouts::

    SIGNOFF PASS tnr_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tnr_top: 31 passed; not applicable: frozen, rebuilt, faults

The release counts the main bench alone for coverage and mutants: the
stripe catches 29 of 30 and 17 of 20, the top 26 of 30 and 18 of 20.

S16 and S17
-----------

S16 and T36 ran ``ceb63a4``, with the top's new repair setting and the
old bist run. They took 129 minutes and ended in PASS at every level and
every own check, with the figures of S18 and T38 except the top's control
mutants (17 of 20).

S17 and T37 ran ``58a817d`` beside S16, a CI run and, later, both release
bars. Every step passed except the top's sign-off, whose mutants check
could not read the RTL::

    mutants error run Yosys cannot read the RTL: 7. Executing OPT_CLEAN pass (remove unused cells and wires).

The read's log stops inside that pass with no message. The same script
read the same RTL in 5 s when run again by hand, so we started S18 at once
and kept the machine free of other sign-off runs. Why the read ended was
not found. Memory logged every 15 s during S18 stayed under 12 GB of the
machine's 47 GB, and no such log was kept during S17.

The first release run (S15, T34)
--------------------------------

S15 and T34 took 130 minutes (08:16 to 10:26), beside the two release-bar runs for most
of it. The stripe's layout is the file of S14, and its two ECO rounds are
those of S14. The top met the 0.25 ns setup margin before any round, with
the same figures as run T28 of :doc:`top_setup_margin`, and took two rounds
for hold, the first in capture and the second in func::

    eco before: slow setup wns 2.979 tns 0.000, fast hold wns 0.018, slew 0, cap 0, fanout 0
    eco before: slow setup wns 0.785 tns 0.000, fast hold wns 0.026, slew 0, cap 0, fanout 0
    margins kept: setup at least 0.25 ns, hold at least 0.05 ns

The first line is the round in capture's constraints, so its setup is
capture's. Before any round sign-off gave setup +0.785 ns in func and
bist at the slow corner, the least of every mode and corner, and hold
+0.020 ns (capture, typical corner).

The verdicts and the run's last line::

    SIGNOFF PASS tnr_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tnr_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    FAIL  equiv-top-final

Both sign-off steps passed under the rule of commit ``315ca0d`` (every
check passed and the margins kept), and every own check passed on its real
input and failed on its planted one. Of the equivalence runs, the routed
stripe (functional and capture), the routed top in capture mode and the
top's units proved, and every planted fault was found. The routed top in
functional mode ended without an answer (exit 2): the checker found no
correspondence between the registers (``tools/README.rst`` has the lines).

The same job had proved T20's routed top in seconds (:doc:`equivalence_1_2`),
and it proves that netlist again in seconds now. After the run we tried
T34 twice more by hand: with ``rst_n`` and ``trst_n`` held for four cycles
as the reset, which ran out of its search budget after 650 s, and on
T34's netlist before its ECO rounds, which ended without an answer after 6
minutes like the first. So the ECO rounds are not the cause. The cause, shown afterwards with run T35, was the
repair at T34's global route, which rebuilt 1,159 logic cones under the
fitted wire estimates (:doc:`top_repair_logic`). The register named in the
diagnosis, ``u_parser.pk_addr[7]``, is absent from the synthesized netlist
of both runs, so it was a hint, not the difference.

Its release bars, run in the same clone on the layouts of S15 and T34::

    SIGNOFF PASS tnr_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tnr_top: 31 passed; not applicable: frozen, rebuilt, faults

The release counts the main bench alone for coverage and mutants: the
stripe catches 29 of 30 and 17 of 20, the top 26 of 30 and 17 of 20.

Sign-off's bench check gave 35.0 s for the twelve runs at the stripe and
49.3 s at the top in this run, and 51 s in the top's release bars, with
the machine loaded by the other runs. After the run, with one equivalence
run beside them, the twelve runs took 39.6 s on one thread, against 69.9 s
for release 1.1's bench (sign-off's own bench binaries of the two release
builds, one run after another). A first pass of the new bench while two
equivalence runs started took 60.6 s, which shows how far the figure moves
with the machine's load. :doc:`bench_time` gives 36.8 s at low load.

Commits between the two release runs
------------------------------------

Commits after ``5ccf4a4`` rename the equivalence recipes' make targets,
give the main synthesis script a units argument in place of a second copy
for the units proof, and turn the bench's two copies of the test-mode exit
into one task (all twelve runs print the same lines as in S15 and T34).
``ceb63a4`` holds the top's repair to sizing and buffering, and
``22cd78d`` to ``58a817d`` give the bist run a stuck cell in 15 memories
(``tests/cases/README.rst``, SRAM model), which catches the top's control
mutant 91.
