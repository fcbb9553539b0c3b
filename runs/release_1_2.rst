Release 1.2 (S15, T34, and the release bars)
=============================================

Release 1.2 is commit ``5ccf4a4``. Its figures come from runs S15 and T34,
one uninterrupted ``make signoff`` from a clean clone of that commit with
``SIGNOFF_JOBS=4``, and from ``signoff run --release`` on each level in the
same clone, which stood beside the lock (``lock`` 2 of 2 items at both
levels). ``signoff/pending`` holds no row of either level. It holds one
row of the project's own, ``equiv-top-final``, since this run.

The RTL, the outlines and the grid are those of release 1.1. The release
adds the bench's checks of capture mode and of a failing BIST
(``tests/cases/README.rst``, SRAM model and Mutants that survive), the
bench's run time cuts (:doc:`bench_time`), the top's fitted slow-corner
wire estimates (:doc:`top_setup_margin`), and the equivalence runs of both
routed levels in functional and capture mode and of the top's units
(:doc:`equivalence_1_2`), which ``make signoff`` now runs.

make signoff
------------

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
functional mode did not end::

    [info] [eqcheck] diagnosis: registers without partner (no port rests on them): golden _3995_[7]
    [info] [eqcheck] Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be rst_n=0, trst_n=0

The same job had proved T20's routed top in seconds (:doc:`equivalence_1_2`),
and it proves that netlist again in seconds now. After the run we tried
T34 twice more by hand: with ``rst_n`` and ``trst_n`` held for four cycles
as the reset, which ended ``budget-exhausted`` after 650 s, and on T34's
netlist before its ECO rounds, which ended ``no-proof`` after 6 minutes
like the first. So the ECO rounds are not the cause. T34's flow differs
from T20's in its fitted slow-corner wire estimates, under which repair
restructures many more of the top's logic cones (:doc:`top_setup_margin`),
and that is the likely cause, not shown. The register named in the
diagnosis, ``u_parser.pk_addr[7]``, is absent from the synthesized netlist
of both runs, so it is a hint, not the difference. After three attempts the
item stands in ``signoff/pending`` as a listed miss, and the release goes
on.

Release bars
------------

Each level ran ``signoff run --release`` in the clone, in a folder of its
own, on the layouts of S15 and T34::

    SIGNOFF PASS tnr_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tnr_top: 31 passed; not applicable: frozen, rebuilt, faults

The release counts the main bench alone for coverage and mutants: the
stripe catches 29 of 30 and 17 of 20, the top 26 of 30 and 17 of 20.

Bench time
----------

Sign-off's bench check gave 35.0 s for the twelve runs at the stripe and
49.3 s at the top in this run, and 51 s in the top's release bars, with
the machine loaded by the other runs. After the run, with one equivalence
run beside them, the twelve runs took 39.6 s on one thread, against 69.9 s
for release 1.1's bench (sign-off's own bench binaries of the two release
builds, one run after another). A first pass of the new bench while two
equivalence runs started took 60.6 s, which shows how far the figure moves
with the machine's load. :doc:`bench_time` gives 36.8 s at low load.

What was not run
----------------

The hold of the top before its ECO rounds is +0.020 ns, below the
project's 0.05 ns margin, so ``make signoff`` still depends on its rounds
there. No proof covers shift mode, and the routed top's functional proof is
open as above. A whole ``make signoff`` with that item listed was not run
again. The capture BIST window and the SRAM model's limits
are listed in the README.

After the release commit
------------------------

Later commits rename the equivalence recipes' make targets, give the main
synthesis script a units argument in place of a second copy for the units
proof (``make equiv-top-units`` and its planted fault pass again), and
turn the bench's two copies of the test-mode exit into one task (all twelve
runs print the same lines as in S15 and T34). No whole ``make signoff`` was
run on them; CI was.
