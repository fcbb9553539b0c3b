Release 1.1 (S12 to S14, T18 to T20, and the release bars)
==========================================================

Release 1.1 is commit ``434b594``. Its figures come from runs S14 and T20,
one uninterrupted ``make signoff`` from a clean clone of that commit with
``SIGNOFF_JOBS=4``, and from ``signoff run --release`` on each level in the
same clone. The clone stood beside the lock, so sign-off compared it
(``lock`` 3 of 3 items at both levels), where the release 1.0 runs reported
it as not applicable.

The release recovers the stripe's area by clock gates on its load-enabled
registers (:doc:`area_recovery`) and the top's grid margin by supply links
over the full height of every channel and wider TopMetal2 straps
(:doc:`top_grid_links`).

Runs
----

S12 and T18 were a clean clone of ``338db52``. Its stripe was routed and
had passed its ECO rounds and views when a machine restart stopped it in
the stripe's sign-off, so it decided nothing beyond the stripe's area
table. Its top had the first version of the links, which
:doc:`top_grid_links` explains.

S13 and T19 were a clean clone of ``45f5b21``, with the final grid. Both
levels routed, and every check passed but one::

    SIGNOFF PASS tnr_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  mutants      1 of 2 items passed, 2828 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    SIGNOFF FAIL tnr_top (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, faults, record

The clock gates changed the RTL of every stripe unit, and with it the
mutant draw. The top's draw now holds survivor 9, a stripe's state read
decoded without its ``pixel`` term, beside the four survivors of release
1.0. ``tests/cases/README.rst`` (Mutants that survive) argues each: no
output changes under the input contract, except for the group clock mux
input in test mode, which only a bench that checks the group clocks in
test mode could catch. The bench is held fixed in this release, so commit
``434b594`` lists the miss in ``signoff/pending`` and the top stands OPEN.

S14 and T20 are the release run, on ``434b594``. Besides the pending row
and the mutant notes, that commit adds only the routed stripe's
equivalence to ``make signoff`` and the cell counts of the area tables, and
the layouts are those of S13 and T19. The final DEF of each level is the
same file in both runs, and every figure of the stripe's sign-off is the
same apart from run times.

make signoff
------------

S14 and T20 took 160 minutes, sharing the machine with the last hour of
S13 and T19, a CI run and the stripe's release run. The stripe took two ECO rounds, both
for slew and load on long nets (five slew and two capacitance misses, then
two slew misses), and the top one, for the 0.25 ns setup margin (0.193 ns
before the round)::

    eco before: slow setup wns 0.280 tns 0.000, fast hold wns 0.058, slew 5, cap 2, fanout 0
    eco before: slow setup wns 0.346 tns 0.000, fast hold wns 0.099, slew 2, cap 0, fanout 0
    margins kept: setup at least 0.25 ns, hold at least 0.05 ns
    eco before: slow setup wns 0.193 tns 0.000, fast hold wns 0.068, slew 0, cap 0, fanout 0
    margins kept: setup at least 0.25 ns, hold at least 0.05 ns

The verdicts and the run's last line::

    SIGNOFF PASS tnr_stripe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    OPEN  mutants      1 of 2 items passed, 3146 s
    SIGNOFF OPEN tnr_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    pass  top sign-off
    PASS  every level and every own check

The top's step passed because the script took the command's exit status,
which is 0 for OPEN, so the last line overstates the run: the top is not
signed off. Since commit ``315ca0d`` each level's sign-off step passes
only when every check passed and the margins hold, the rule that the ECO
rounds already used (a first version, ``5dfd6cb``, read the verdict
alone). On the reports of this run the changed step fails for T20
(``checks not passed: mutants``) and passes for S14; no whole run has been
made with it.

Every own check passed on its real input and failed on its planted one.

Equivalence
-----------

``make equiv-stripe-final`` compares the routed stripe with its RTL, with
``scan_en`` and ``test_mode`` held at 0 and the scan outputs taken off. It
ended EQUIVALENT in 24 seconds with its certificate checked: 1,173 compare
points, the 44 outputs, the 940 SRAM pins and 189 register inputs. The
MAC lanes' product bits, which sign-off's RTL comparison leaves to 20,000
random cycles, are not compare points of their own, but everything that
they drive is.

For the top we ran the same kind of job by hand on the synthesized
netlist of T19's build, with CLK, TCK and SCLK as clocks, the stripes as
boxes and the control rule off. It ended INCONCLUSIVE (exit 2), first
after 4 minutes without a reset, then after 20 minutes with ``rst_n`` and
``trst_n`` held for four cycles: 11 points differed with registers paired
by name, and no trace reached a case in which the two designs part. The
top therefore has no equivalence run of the project, and its 11
``u_offset.pass_mean`` compare points rest on sign-off's random cycles.

Release bars
------------

``signoff run --release`` allows nothing open and counts only the main
bench for coverage and mutants. Each level ran in the clone of S14 and
T20, in a folder of its own, on those layouts::

    SIGNOFF PASS tnr_stripe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 2740 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    SIGNOFF FAIL tnr_top (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults

So the stripe passes the release bars and the top misses them on the one
listed item.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (S11, T17)
     - release 1.1 (S14, T20)
   * - stripe utilization, routed
     - 57.92%
     - 56.26%
   * - stripe standard-cell area, routed
     - 409,984 um2
     - 386,112 um2
   * - stripe cells, synthesis and routed
     - 19,323 and 23,119
     - 15,429 and 20,161
   * - stripe power, steady frame
     - 30.5 mW
     - 22.4 mW
   * - stripe static drop
     - 0.056%
     - 0.055%
   * - stripe setup and hold
     - +0.405 ns, +0.071 ns
     - +0.358 ns, +0.098 ns
   * - top standard-cell area, own logic, routed
     - 489,768 um2
     - 495,162 um2
   * - top cells, synthesis and routed
     - 20,004 and 26,747
     - 20,004 and 27,353
   * - top power with the four stripes
     - 162.6 mW
     - 130.4 mW
   * - top static drop, VDD and VSS
     - 0.998%, 0.83%
     - 0.54%, 0.47%
   * - top setup and hold
     - +0.691 ns, +0.079 ns
     - +0.296 ns, +0.073 ns
   * - flat timing, worst setup and hold
     - +0.405 ns, +0.071 ns
     - +0.295 ns (func, slow), +0.061 ns (capture, fast)
   * - shift IR per slot, stripe and top
     - 0.111%, 0.475%
     - 0.097%, 0.307%
   * - adjacent shift clocks, least, slow, typical, fast
     - 18.97, 19.36, 19.58 ns
     - 18.50, 19.09, 19.40 ns
   * - hold buffers at global route, stripe and top
     - 0.63%, 1.93%
     - 0.65%, 2.21%
   * - coverage, lines and branches, stripe and top
     - 99.7% and 99.6%, 96.9% and 94.0%
     - 99.7% and 99.5%, 96.9% and 93.7%
   * - mutants caught (all, control), stripe and top
     - 29 and 18, 26 and 17
     - 28 and 17, 25 and 17

The stripe's power fell by a quarter because the gated registers no longer
clock on idle cycles. The top's setup margin fell from +0.691 ns to
+0.296 ns. Its worst path now runs inside the offset unit
(``u_offset.pass_rate[1]`` to ``u_offset.wq_data[2][9]``, flat timing),
whose RTL did not change, so the difference lies in the top's layout
under the new grid and the stripes' new views. We did not trace it
further. It keeps the 0.25 ns margin after one ECO round.
