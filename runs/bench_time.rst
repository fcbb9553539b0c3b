Bench run time
==============

The testbench ``tb/tnr_tb.sv`` runs twelve times at each level, and
sign-off repeats these runs for every mutant and for gate-level simulation.
With the 252 latch clock gates of release 1.1 the twelve runs took 76 s in
sign-off's bench check (``rtl_simulation_s`` 75.7 at both levels, runs S14
and T20), against its guide of 40 s. Together they simulate 3.25 million
CLK cycles (27.1 ms). This record gives where that time went and the bench
changes that brought it down. No run changed what it checks: each of the
twelve prints exactly the lines of release 1.1, with the same cycle counts,
figures and sign-off probe lines.

Where the time went
-------------------

Wall time on the shared machine varied by up to a factor of two between
runs of the same build, so we counted instructions instead (``valgrind
--tool=cachegrind --cache-sim=no``) over an idle stretch: a case of idle
cycles only, run for 10,000 and for 20,000 cycles, and the difference
divided by 10,000. Rows two to six each take one more cause away. All
builds use sign-off's own Verilator options, and rows four to six are
experiments, not benches.

.. list-table::
   :header-rows: 1

   * - bench
     - instructions per CLK cycle
   * - release 1.1
     - 130.7k
   * - SCLK generator asleep while SCLK is stopped
     - 113.6k
   * - and CLK from constant delays
     - 100.0k
   * - and TCK held low
     - 88.2k
   * - and no monitors, TAP state copy or watchdog
     - 87.6k
   * - CLK and reset alone, constant delays
     - 76.0k
   * - commit ``c871cd8`` (TCK stopped)
     - 94.1k

So about three fifths of the cost is the design itself, at two time steps
a CLK cycle. The rest came from the bench's clocks. The SCLK loop woke every
10 ns in the eleven runs that never toggle SCLK, and TCK added two time
steps every 40 ns that fall between CLK edges. The CLK generator computed
its half periods from ``+period_ns``. Once any delay is computed at run
time, the simulator can wake a process in the middle of a time step, so it
samples every flop again in an extra pass of each step (about 400 such
functions in the generated model, none with constant delays), and that
pass grows with the design's activity in the frames. Monitors, polling
loops and the stream's per-cycle waits cost under 1k instructions a
cycle. The quiet stretch at the end of
every run is 3,000 cycles, 36,000 in all or 1.1% of the cycles.

The cycles themselves are set by the design and the checks. Each of the
ten runs that configures the block first sends a frame of 240 lines (the
height after reset), because configuration is taken only after a complete
frame. That is 80,600 cycles a configuration, eleven times over, or 27% of
all cycles. ``paced`` needs its ten frames of 8 and 16 rows at the row
schedule of 6,747 cycles and the 22,000-cycle blanking (808,540 cycles),
``workload`` is fixed (330,572), and the full-length BIST run of
``reset_both`` takes 328,386 cycles by itself. None of these can be
shortened without losing a check or changing the RTL. The quiet stretch
covers the offset pass and the output FIFO after a frame's last row, which
go on for up to 22,000 - 3 x 6,747 = 1,759 cycles, so it stays at 3,000.

What was changed
----------------

* CLK takes constant half periods (4.166 and 4.167 ns) at 8.333 ns and
  builds any other ``+period_ns`` from constant 1, 0.1, 0.01 and 0.001 ns
  steps. The ``reset_both`` run releases ``trst_n`` 80 ns after asserting it
  through a constant delay in a fork instead of a computed one.
* The SCLK generator waits for ``sclk_free`` instead of waking every 10 ns.
* TCK stops high once the TAP has been idle for eight TCK cycles, and falls
  again on its own 40 ns grid when ``tap_busy`` rises, in every run but
  ``workload`` (its activity gives the power figures), ``bist`` and ``tap``.
  A free-running TCK falls before a process that CLK wakes in the same time
  step, so a restart at a grid point waits one more period, as that process
  would have. Every access therefore sees the same TCK edges as before.
* Waits on the cycle count (the stream's idle cycles, the BIST waits, the
  reset sweep) and the watchdog wake once instead of every cycle.

The case streams, the quiet stretch and the runs' scenarios are unchanged.

Results
-------

Each run was timed on one thread from the worktree root with the command
of sign-off's ``run.test=NAME.log.cmd`` (``bench +verilator+seed+1
+test=NAME +period_ns=8.333``). The release 1.1 column runs the bench that
sign-off built for release 1.1, the other two our own builds of the two
commits with sign-off's Verilator options. For each test the three builds
ran one after the other, twice over, at a load average of 5 to 8 on the
shared machine, and the table gives the shorter of the two times.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - CLK cycles
     - release 1.1 (s)
     - after ``d75911b`` (s)
     - after ``c871cd8`` (s)
   * - ``workload``
     - R1 at minimum spacing, R2, S6 bursts, throughput and the steady window
     - 330,572
     - 5.7
     - 3.9
     - 4.4
   * - ``paced``
     - pass-through at shifts 0 to 7, offset learning bounds, step rows, R1 paced lines
     - 808,540
     - 15.1
     - 10.4
     - 10.1
   * - ``blank_packet``
     - R3 and S2, a full weight set right after the last pixel
     - 181,076
     - 3.4
     - 2.3
     - 2.2
   * - ``backpressure``
     - S1 under random and long stalls, a word held until taken
     - 158,047
     - 3.0
     - 2.0
     - 2.0
   * - ``reset_clk``
     - rst_n in mid-frame during a TAP access, the words after it
     - 219,704
     - 4.1
     - 2.7
     - 2.7
   * - ``reset_tap``
     - trst_n during a BIST run and during a frame
     - 123,598
     - 2.2
     - 1.6
     - 1.7
   * - ``reset_both``
     - both resets at minimum length, rst_n swept across the BIST start, a full-length BIST run
     - 356,405
     - 6.0
     - 4.3
     - 4.4
   * - ``bist``
     - BIST started in mid-burst of a frame
     - 170,904
     - 3.0
     - 2.1
     - 2.2
   * - ``bist_frames``
     - BIST, then frames with no reset, 13 to 16 words after a long stall
     - 262,917
     - 4.8
     - 3.2
     - 3.1
   * - ``overflow``
     - overflow, cut frame, short line, early frame
     - 318,982
     - 5.7
     - 4.0
     - 4.2
   * - ``config``
     - broken packets, new registers, words between lines
     - 311,875
     - 5.6
     - 3.7
     - 3.5
   * - ``tap``
     - IR capture, IDCODE, BYPASS, BIST_CTRL, scan_phase and IDCODE in test mode
     - 5,497
     - 0.1
     - 0.1
     - 0.1
   * - all
     -
     - 3,248,117
     - 58.8
     - 40.3
     - 40.5

Sign-off ran on commit ``c871cd8`` (``signoff run signoff/tnr_stripe.toml
--only design,bench,coverage,mutants -j 2`` and the same for the top with
``-j 1``, side by side). Both levels give exactly the scores of release
1.1, with the same uncovered lines and the same verdict for every mutant::

    tnr_stripe
    PASS  bench        15 of 15 items passed, 139 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 146 s
            lines: 99.72 % (at least 90), 713 of 715 covered
            branches: 99.533 % (at least 90), 213 of 214 covered
    PASS  mutants      2 of 2 items passed, 1183 s
            all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
            control: 85 % (at least 70), 17 of 20 caught (2 others proved equivalent)

    tnr_top
    PASS  bench        15 of 15 items passed, 340 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 325 s
            lines: 96.942 % (at least 90), 1934 of 1995 covered
            branches: 93.741 % (at least 90), 644 of 687 covered
    OPEN  mutants      1 of 2 items passed, 2755 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The top's 25 of 30 is the listed miss of release 1.1, with the same five
survivors. The workload run prints the same figures as before
(``mpix_per_s`` 4.942, steady window 1693711.4 to 2729661.6 ns), so the
power window is unchanged. Commit ``27e54e9`` after these runs adds a
comment to the bench and nothing else.

The two commits bring the twelve runs from 58.8 s to 40.5 s here, nearly
all of it from the first, and sign-off's bench check on ``c871cd8`` reports
44 s at both levels (``rtl_simulation_s`` 44.4 and 43.9, at a load average
of about 13 with three jobs between the two levels), against 76 s for
release 1.1. The second commit counts 6% fewer instructions in the runs
where TCK stops (``reset_tap``: 12.40 billion before it, 11.69 billion
after), but its gain is within the spread of the wall times. Each of its fifteen wait sites keeps a trigger of its own, and
the simulator's scheduler visits every trigger in each pass of a time
step. That is why its idle stretch costs 94.1k instructions and not the
88.2k of a held TCK. One shared wait on the cycle count would remove it.

The total stays above the 40 s guide at the loads we saw (40.5 s at best,
44 s in sign-off), and 30 s is out of reach without changing what the runs
do. A bench that cost nothing beyond CLK would still take 76k instructions
a cycle over 3.25 million cycles, about 33 s at the machine's rate of 7.4
billion instructions a second, before the design's own activity in the
frames. Fewer cycles need fewer configurations (one run that takes two
scenarios saves a first frame, 80,600 cycles or about 1 s) or a shorter
first frame after reset, which is a change to the RTL.

Note that outside ``workload`` and ``tap`` (and ``bist`` before the second
round below) a new TAP access must
start with ``tap_acquire``, which raises ``tap_busy``, or it will wait for
a TCK that stays stopped. Sign-off's gate-level simulation was not run.

Second round
------------

Three checks came in after ``c871cd8`` (a one-background BIST in capture
in ``tap``, a BIST with a stuck memory cell in ``bist``, a capture at a
row's end in ``reset_clk``), and the twelve runs took about 41 s on one
thread again. The profile of ``reset_tap`` (``cachegrind``, functions)
shows that a quarter of its instructions, 2.68 billion of 11.77, go into
the scheduler's trigger evaluation. The simulator evaluates every trigger,
most of them the design's gated clocks, in each pass of a time step, so a
bench process that adds a pass to every CLK cycle costs far more than one
more trigger.

* Every wait on the cycle count sleeps on one event (``cycle_reached``)
  and leaves its target in ``wake_cycle``. The counter's own ``always
  @(posedge clk)`` block triggers the event when the earliest target is
  reached, and waiters whose target is later sleep again. This replaces
  sixteen triggers of their own (fifteen wait sites for the stream's idle
  cycles, the BIST waits and the reset sweep, and the watchdog).
* Backpressure's first 13,000 cycles and the wait before the stuck-cell
  run's status reads polled the count every cycle, and now take the same
  wait.
* TCK stops between accesses in ``bist`` too. Each access restarts TCK on
  its own 40 ns grid, so the BIST start still comes in mid-burst at the
  same cycle, with and without ``+stuck``.

Our first version of the shared wait woke a separate block on every change
of ``cycle``. That block added a pass to every cycle, and ``reset_tap``
took 12.18 billion instructions, 3.5% more than before. We also tried
putting the waits on the markers and flags (``mark_hit``, ``hold_hit``,
``stream_done``, ``checker_done``) on one shared event. The runs then hung
in their first hold (the watchdog ended ``reset_tap`` with no word taken),
and we left that change out for lack of time. The bench's twelve other
wait triggers therefore remain (28 before this round), as do the two
monitors on CLK and the stream's wake for each word.

The base column below is our build of ``d0a3c79``, the other our build of
``2feef0c``, both with sign-off's Verilator options. Each run was timed on
one thread from the worktree root with the command of sign-off's
``run.test=NAME.log.cmd``, the two builds one after the other, twice over,
at a load average of 1 to 5, and the table gives the shorter time.
Instructions were counted with ``valgrind --tool=cachegrind
--cache-sim=no`` over the whole run. For lack of time we counted four runs
only.

.. list-table::
   :header-rows: 1

   * - run
     - instructions before (billion)
     - instructions after (billion)
     - before (s)
     - after (s)
   * - ``workload``
     -
     -
     - 4.41
     - 4.05
   * - ``paced``
     -
     -
     - 9.49
     - 9.08
   * - ``blank_packet``
     -
     -
     - 2.11
     - 1.95
   * - ``backpressure``
     - 15.00
     - 14.15
     - 1.80
     - 1.73
   * - ``reset_clk``
     -
     -
     - 2.51
     - 2.77
   * - ``reset_tap``
     - 11.77
     - 11.11
     - 1.44
     - 1.25
   * - ``reset_both``
     -
     -
     - 3.94
     - 3.65
   * - ``bist`` (``+stuck``)
     - 18.40
     - 15.32
     - 2.15
     - 1.83
   * - ``bist_frames``
     -
     -
     - 3.01
     - 3.02
   * - ``overflow``
     -
     -
     - 3.74
     - 3.82
   * - ``config``
     -
     -
     - 3.59
     - 3.44
   * - ``tap``
     - 2.40
     - 2.23
     - 0.28
     - 0.27
   * - all
     -
     -
     - 38.5
     - 36.8

The shared wait saves about 6% where TCK runs free or stops alike
(``reset_tap``, ``backpressure``, ``tap``), and the stopped TCK takes
``bist`` down by 17%. Over the twelve runs we expect about 6%, short of the
10% we aimed at, and the wall times (4% in all) stay within the spread of
the shared machine. Note that the 40 s guide is met here only at a low
load, with little margin.

Each of the twelve runs prints the same lines as before, compared line by
line without the simulator's own report lines (the ``$finish`` source line
and the wall time), in our builds and in sign-off's, whose logs match
those of sign-off on ``d0a3c79`` including the probe lines. ``bist``
without ``+stuck`` was compared as well. Sign-off ran on ``2feef0c``
(``signoff run signoff/tnr_stripe.toml --only
design,bench,coverage,mutants -j 2``) with the scores of ``d0a3c79``::

    PASS  bench        15 of 15 items passed, 134 s
            note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     3 of 3 items passed, 154 s
            lines: 99.72 %, 713 of 715 covered
            branches: 99.533 %, 213 of 214 covered
    PASS  mutants      2 of 2 items passed, 1037 s
            all: 96.667 %, 29 of 30 caught (survivor 9)
            control: 85 %, 17 of 20 caught (survivors 90, 92 and 93)

Sign-off's bench figure is ``rtl_simulation_s`` 40.7, against 48.7 in its
run on ``d0a3c79`` at another load. The top's sign-off and gate-level
simulation were not run in this round.
