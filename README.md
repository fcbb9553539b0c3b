# Huai-TNR

Huai-TNR is the temporal noise-reduction block of a 320x240 thermal camera
ASIC. It removes column offsets from the readout's 14-bit stream, runs a
small convolutional network (two 3x3 layers, a gate, a blend with state kept
from the previous frame and a 1x1 output layer) in four image stripes on the
INT8 pixel, applies the network's change to the full-precision pixel, and
streams the result to the AGC block. It is built in IHP SG13G2 at 120 MHz as
one top level, `tnr_top`, and four copies of one hardened partition,
`tnr_stripe`, with 18 SRAM macros.

<img src="runs/tnr_stripe_final.png" width="300" alt="Routed tnr_stripe: the SRAM column on the west, the raw buffer in the north-east corner, the logic in the south and the passage">

The stripe as routed in run S18 (the same layout as S14): bank 0, bank 1 and the feature buffer in a
column on the west, the raw buffer in the north-east corner, the main logic
below and the passage east of the column.

**Release 1.2, commit `58a817d`: both levels are signed off, and every
own check passes.** The stripe and the top give SIGNOFF PASS, `signoff run
--release` passes at both levels, and `signoff/pending` is empty. One
uninterrupted `make signoff` from a clean clone of `58a817d` (runs S18 and
T38, 118 minutes, runs/release_1_2.rst) ended in `PASS  every level and
every own check`, and `signoff run --release` passed on the same layouts in
a second clone of that commit (S17 and T37). The figures below come from
S18 and T38. Later commits change only documents, run records, the
tools' notes and one bad-input case of the bench (`tests/cases`, run by
hand, not by make).

The first release run of 1.2 (S15 and T34, commit `5ccf4a4`) passed every
step but the routed top's functional equivalence proof, which ended
without an answer. The cause was the timing repair at the top's global
route, which rebuilt 1,159 logic cones once the wire estimates had been
fitted. The top's repair now sizes and buffers only (runs/top_repair_logic.rst),
and the proof ends in 6 s. The bist run now holds a stuck cell in 15 of the
18 memories, so every memory but stripe 0's three clean ones must be seen
to fail, which catches one more control mutant at the top. Release 1.1 is
rebuilt from commit `434b594`, and release 1.0 from commit `a3a0a37`.

Release 1.2 gives the bench checks of test mode and of a failing BIST,
which catch three more drawn mutants (`tests/cases/README.rst`, Mutants that
survive), cuts the bench's run time (runs/bench_time.rst), brings back the
top's setup margin by fitting the slow corner's wire estimates to sign-off's
extraction (runs/top_setup_margin.rst), and adds proofs of both routed levels
in functional and capture mode and of the top's units
(runs/equivalence_1_2.rst). The RTL, the outlines and the grid are those of
release 1.1.

| figure | release 1.1 (S14, T20) | release 1.2 (S18, T38) |
|---|---|---|
| stripe mutants caught (all, control) | 28 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| top mutants caught (all, control) | 25 of 30, 17 of 20 | 26 of 30, 18 of 20 |
| stripe coverage, lines and branches | 99.7%, 99.5% | 99.7%, 99.5% |
| top coverage, lines and branches | 96.9%, 93.7% | 96.9%, 93.7% |
| bench, twelve runs, one thread, sign-off's binaries back to back | 69.9 s | 39.6 s (first release run's bench) |
| bench, sign-off's figure in the release run, stripe and top | 75.7 s, 75.7 s | 38.5 s, 42.7 s |
| top setup before any ECO round, worst mode and corner | +0.188 ns | +0.672 ns (func, slow) |
| top hold before any ECO round, worst mode and corner | +0.068 ns | +0.061 ns (capture, fast) |
| top setup and hold, sign-off, after the ECO rounds | +0.296 ns, +0.073 ns | no round needed |
| stripe setup and hold, sign-off | +0.358 ns, +0.098 ns | +0.358 ns, +0.098 ns |
| flat timing, worst setup and hold | +0.295 ns, +0.061 ns | +0.356 ns (func, slow), +0.048 ns (capture, fast) |
| stripe power, steady frame | 22.4 mW | 22.4 mW |
| top power with the four stripes, steady frame | 130.4 mW | 130.7 mW |
| top static drop, VDD and VSS | 0.54%, 0.47% | 0.54%, 0.47% |
| stripe static drop, VDD and VSS | 0.055%, 0.052% | 0.055%, 0.052% |
| stripe standard-cell area, routed | 386,112 um2 (56.26%) | 386,112 um2 (56.26%) |
| top standard-cell area, own logic, routed | 495,162 um2 | 503,231 um2 |
| top cells, synthesis and routed | 20,004 and 27,353 | 20,004 and 28,031 |
| equivalence with the RTL | routed stripe, functional mode | routed stripe and routed top, functional and capture mode; top unit by unit |

## Targets and results

Slow corner 1.08 V, 125 C with 5% OCV and the specification's uncertainty;
hold at the fast corner too. Runs are in [runs/](runs/README.rst). Since
release 1.1 the project also holds every level, mode and corner to setup
slack of at least +0.25 ns (3% of the period) and hold of at least
+0.05 ns.

| target | specification | measured | from |
|---|---|---|---|
| stripe sign-off, all modes and corners | SIGNOFF PASS | PASS, 29 checks; setup +0.358 ns, hold +0.098 ns | run S18 |
| top sign-off, all modes and corners | SIGNOFF PASS | PASS, 30 checks; setup +0.672 ns, hold +0.061 ns, no ECO round | run T38 |
| release bars | SIGNOFF PASS with nothing open | stripe PASS (30 checks), top PASS (31 checks) | `signoff run --release` on S17 and T37 (layouts of S18 and T38) |
| flat timing across the hierarchy, every mode, slow and fast | met | setup +0.356 ns (func, slow), hold +0.048 ns (capture, fast) | `make check-flat-timing`, S18 and T38 |
| throughput, frames of 16 lines | at least 4.608 Mpix/s (60 Hz) | 4.942 Mpix/s at the minimum blanking | bench `+test=workload`, S18 |
| throughput, full 320x240 frames | at least 4.608 Mpix/s | 5.594 Mpix/s, frame period 1,647,519 cycles (13.73 ms) | `make check-throughput`, run of S18 and T38 |
| output precision | pass-through weights give the corrected pixel | exact at shifts 0 to 7 on every column, saturated INT8 values included; flat rows 20 counts apart stay 20 apart at shift 6 | bench `+test=paced` |
| offset learning at shift 6 under 24 counts of noise | a 20-count column learned | 31 off columns: excess 21.96, 7.56, then 5.31 counts in the run; 0.20 counts after 60 frames of the model | bench `+test=paced` (S18), case generator |
| stripe static IR drop, func, steady frame | 0.6% at the workload's power | VDD 0.055%, VSS 0.052% at 22.4 mW | run S18 |
| top static IR drop, func, steady frame | 1.0% at the workload's power; 0.85% since release 1.1 | VDD 0.54%, VSS 0.47% at 130.7 mW | run T38 |
| shift IR per slot, group drawn within 20 ns | 0.6% stripe, 1.0% top, at 1 times | stripe 0.097%, top 0.307% (slot 4) | `make check-shift-ir`, S18 and T38 |
| adjacent shift clocks at their flops, every corner | at least 16 ns apart | 18.76 ns (slow), 19.24 ns (typical), 19.48 ns (fast) | `make check-shift-clocks`, S18 and T38 |
| stripe utilization | 56%; below 56.5% since release 1.1 | 56.26% routed (check window at placement 54 to below 56.5) | run S18, `make check-floorplan` |
| channels between stripes | at most 40 um | 30.24, 29.76 and 30.24 um | `make check-channels`, T38 |
| hold buffers | under 10% of cell area | stripe 0.65%, top 2.09% at global route | `make check-hold-area`, S18 and T38 |
| memory BIST from the TAP on the final netlist | all 18 memories pass | 64 backgrounds in 328,360 CLK cycles, fail map 0, all 18 memories reached | `make check-bist-netlist`, S18 and T38 |
| scan shift through every chain at the staggered clocks | every chain | all 20 chains and the stripe's 4, untimed and with delays at the slow and fast corners | `make check-scan-shift`, S18 and T38 |
| four-state reset | no control output unknown after reset | 0 of 20,085 samples unknown (RTL, and the stripe's netlist) | `make check-reset-x`, S18 |
| coverage | 90% of lines and branches | stripe 99.7% and 99.5%; top 96.9% and 93.7%, by the main bench alone | runs S18, T38 |
| mutants | 26 of 30 and 14 of 20 caught | stripe 29 and 17; top 26 and 18, by the main bench alone | runs S18, T38 |
| stripe cells (plan 18,000) | within the locked ceiling | 15,429 at synthesis, 20,161 routed | run S18 |
| top cells, own logic (plan 13,000) | within the locked ceiling | 20,004 at synthesis, 28,031 routed | run T38 |

## RTL freeze and outlines

The RTL was frozen at run S5 and the outlines fixed from it
(`doc/floorplan.rst`, RTL freeze outline): the stripe is 1,100.16 x
1,318.32 um (347 rows) and the top 4,600 x 1,696 um. Two changes have been
made since, at the same outlines and with the same macros: the
full-precision output for review case S3 (`doc/spec.rst`, Levels and data
flow), and in release 1.1 the stripe's clock gates (`doc/clocking.rst`,
Clock gates in the stripe; review rows G1 to G3).

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  clocking, floorplan, integration notes (`doc/integration.rst`) and the
  review table, with the reviews of the S3 change (rows S3.1 to S3.14) and
  of the clock gates (rows G1 to G3). Capture mode is now specified at the
  ports (`doc/clocking.rst`, Modes): each SCLK edge is one functional cycle
  of every group and of the TAP, with the memories idle.
- The bit-exact reference model (`model/`), with its own self-test.
- The RTL of both levels (`rtl/`), unchanged since release 1.1, and the
  testbench (`tb/tnr_tb.sv`), whose twelve runs all pass on the RTL and the
  netlists. It now checks a row's last words in capture, a BIST run in
  capture, and a BIST run that must fail in exactly the 15 memories that
  hold a stuck cell, on the project's own SRAM model (`tb/tnr_sram_model.sv`), which
  `make check-sram-model` compares with the kit's behavioural model. Benches
  of the top cover test-mode clocking, four-state reset, scan shift, BIST
  on the netlist and full-frame throughput.
- Both levels to GDS at their frozen outlines with SIGNOFF PASS and a
  passing `--release` verdict, the stripe at 56.26% utilization and the top
  with its static drop at 0.54% (VDD) and 0.47% (VSS) against 0.85%.
- The top's setup margin at its cause: the slow corner's wire estimates in
  the top's flow now match sign-off's extraction, so repair sizes the long
  command nets into stripe 3. With the repair held to sizing and buffering,
  setup is +0.672 ns and hold +0.061 ns before any ECO round, and the top
  needs no round.
- Setup at least +0.25 ns and hold at least +0.05 ns at every level, mode
  and corner in sign-off, and setup at least +0.25 ns in flat timing.
- Equivalence with the RTL: the routed stripe and the routed top in
  functional and in capture mode, and the top's 13 units and glue one by
  one on a synthesis that keeps them, each target with a planted fault that
  it must find (runs/equivalence_1_2.rst). The routed top of the first
  release run (T34) did not prove, because its repair had rebuilt 1,159
  logic cones (runs/top_repair_logic.rst).
- The hand-off views with their manifest (`make handoff`).
- `make signoff`: both levels from a clean checkout, with ECO rounds until
  the margins hold, whole sign-off with `--record`, the hand-off views, the
  equivalence runs, and the own checks on their real and planted bad
  inputs. Runs S18 and T38 passed every step in 118 minutes.

Open:

- The top catches 26 of 30 drawn mutants, exactly its bar, so one more
  survivor from the next change to the RTL would reopen it. Its four
  survivors of the whole draw are argued, not proved, and the aim of 27 was
  not reached. The stuck cells that now stand in 15 memories caught one
  more control mutant (18 of 20), not one of the whole draw.

What follows are limits and weaknesses that stay with the release.

Limits of the design, stated in `doc/spec.rst` (Arithmetic, Offset
learning):

- Noise below one INT8 step passes to the output with the low bits. With
  24 counts of noise the best any weights could leave is 17.8 counts rms at
  shift 6 and 23.7 at shift 7.
- Offset learning needs a network that smooths and temporal noise of at
  least 3/8 of a step. With 24 counts of noise and an own-column weight of
  1/4 it resolves 0.85 counts at shift 6 and 13.6 at shift 7. Without
  noise it can settle one quarter of a step off.
- The register `rate` is not checked against the stability rule
  `2^rate > (1 - w) H / 16`.

Weaknesses found and listed, not mended:

- Sign-off's RTL comparison holds `scan_en` and `test_mode` at 0, and some
  of its compare points rest on 20,000 random cycles, not a proof: 96 of
  11,790 in the stripe (the MAC lanes' `product` bits) and 15 of 15,291 at
  the top (`u_offset.pass_mean`), in runs S18 and T38. The project's own
  equivalence runs prove the routed stripe and the routed top in
  functional and capture mode, so these bits are covered through
  everything that they drive. The routed top is
  checked with the RTL's unknown values taken as don't-care, because one
  read of the input parser (`busy[slot_next]`, six slots behind a 3-bit
  index) gives x past slot 5; with those values free the routed top of T20
  found no answer in three attempts (4 and 20 minutes in release 1.1, 660 s
  in release 1.2), and the units proof, where the parser proves with x
  free from one clock of reset, closes that gap only on the units synthesis
  (runs/equivalence_1_2.rst).
- No proof covers shift mode (`scan_en` high), and the top's proofs run with
  the checker's rule on clock and reset glitches off, since it has three
  clocks.
- Mutant survivors, each argued in `tests/cases/README.rst` (Mutants that
  survive), none by a machine proof, and for none was an equivalence run of
  the mutant under the input contract tried: at the top, a stripe's state
  read decoded without its `pixel` term, a frame record's swap bit and
  shift enable, stripe 0's second reset stage, a stripe's parameter commit
  counter and the raw queue's `blocked` term;
  in the stripe, one tail context gate's clock, the parameter commit's
  count term, the wrappers' test-mode block and bank 1's schedule term. A
  check of the first cycles after a reset of minimum length was tried for
  stripe 0's reset stage and cannot see it, since the stage never moves the
  release edge.
- The twelve bench runs took 39.6 s on one thread after the first release
  run (69.9 s for release 1.1's bench, back to back, with one equivalence
  run beside them), and 36.8 s at low load in runs/bench_time.rst, so they
  sit just under sign-off's 40 s. The final bench, whose stuck pass holds
  15 cells in place of one, took 45.0 s against 43.7 s for the first
  release run's bench, timed back to back on one core beside a sign-off
  run. Sign-off's own figure depends on the machine's load: 38.5 s
  (stripe) and 42.7 s (top) in the release run S18 and T38, 46.1 s in the
  top's release bars. About 27% of the 3.25 million simulated cycles are
  the 240-line first frame that every configured run must send, and the
  design itself costs about 76,000 instructions a CLK cycle in the
  simulator (runs/bench_time.rst).
- The capture BIST check allows up to 2,000 SCLK cycles after the march,
  because from two of four random starts of the final top netlist `done`
  came about 300 cycles later than on the RTL (6,047 against 5,722). The
  cause was not traced.
- The project's SRAM model, which sign-off's benches now use, was compared
  with the kit's behavioural model in a two-state simulator only, so its
  handling of unknown values is not compared, and neither model has the
  datasheet's rule on accesses next to an `A_BIST_EN` change. The bist
  run's stuck pass leaves stripe 0's raw buffer and state banks clean, so
  those three memories are seen to fail only in the final-netlist BIST
  check's planted inputs (state bank 1), not in the bench.
- The top's hold is +0.061 ns in sign-off (capture, fast corner), 0.011 ns
  above the project's margin, with no ECO round, so a small change of the
  layout may bring back a round. Flat timing, with its own port reference,
  gives +0.048 ns on the same `rst_n` removal check, 0.002 ns short of that
  margin (the specification's hold target, with its 50 ps uncertainty, is
  met). The ECO rounds read sign-off's figures only. The removal check of
  `rst_n` in capture is not timed by the flow and missed in some trial
  layouts (runs/top_setup_margin.rst); it passes in T38. The fitted wire
  values cover the slow corner only, from one layout checked against
  another, and the flow's own stage reports still use the platform's
  values.
- The top's own logic is 20,004 cells at synthesis against the plan's
  13,000, two thirds of its flops in the offset unit and the output FIFO
  (runs/area_recovery.rst). It has no utilization target and was not
  changed.
- The scan-phase checks stand in both the main bench's tap run and the
  extra bench (`tb/tnr_scan_tb.sv`), which also reads IDCODE in shift on
  the RTL. A release counts only the main bench.
- The netlist simulations (scan shift, BIST) are untimed with a 0.1 ns
  clock-to-output on every flop, or, for scan shift, timed with one delay
  per arc and no derates. Setup and hold rest on sign-off.
- The shift IR check takes random scan data as its activity, and counts the
  disabled memories' input-pin power.
- Sign-off's register check numbers an unpacked array from 0 where
  synthesis keeps the declared indices (`tests/cases/README.rst`, Sign-off
  tool cases; the same with sign-off 1.6d). Nothing in the design meets it
  now, since the tail's pipelines are packed vectors.
- Chain 1 shifts in one cycle fewer than its flop count, because the TAP's
  falling-edge `tdo` flop sits in it (`doc/clocking.rst`).
- The residual queue's overflow flag is reached by no run. `make
  prove-queue` (`formal/README.rst`) proves in two parts, under the input
  contract's assumptions, that it cannot be set (36 minutes, PASS), and
  `prove-queue-bad` fails as it must with a looser bound. The join of the
  two parts is argued, not proved, which breach of the contract sets the
  flag is not known, and `make signoff` does not run the proof.

## Building

The project needs the installed `signoff` command (sign-off of every
level), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD,
Verilator and Python 3. The synthesis, layout and equivalence tools and
their settings are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, ECO rounds included until setup keeps 0.25 ns and hold 0.05 ns, `signoff run` on each level with `--record`, the hand-off views, the equivalence runs of both routed levels and of the top's units, and every own check on its real and its planted bad input; one uninterrupted run from a clean clone took 118 minutes with `SIGNOFF_JOBS=4` (runs S18 and T38) |
| `make ci` | the checks of every landing (`.ci/run` calls it): model self-test, cases, bench, coverage and mutants at both levels, the four-state reset check, the stripe through global placement with its constraint and floorplan checks, equivalence of that netlist with the RTL, and the early sign-off of both levels |
| `make place-stripe`, `make route-stripe`, `make final-stripe` | the stripe to placement, global route, GDS |
| `make eco-stripe`, `make eco-top` | an ECO round on a routed level, on the parasitics of the last sign-off run (`SIGNOFF_PARASITICS`, `TOP_SIGNOFF_PARASITICS`), in the constraints of one mode (`ECO_SDC`) |
| `make stripe-views`, `make stripe-final-views` | the stripe's abstract and timing views for the top, from global route or final |
| `make synth-top place-top route-top` | the top to placement and global route |
| `make final-top STRIPE_VIEWS=$PWD/build/tnr_stripe` | the top to GDS on the stripe's final views |
| `make handoff STRIPE_VIEWS=$PWD/build/tnr_stripe` | GDS, LEF, timing models, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make checks` | four-state reset, hold buffer area and channel width, each with its planted bad input |
| `make check-flat-timing`, `check-shift-clocks`, `check-scan-shift`, `check-bist-netlist`, `check-shift-ir` | the own checks on the final netlists and sign-off's parasitics (`TOP_SIGNOFF`, `STRIPE_SIGNOFF` name the sign-off folders); each has a `-bad` target |
| `make check-floorplan` | the floorplan and scan targets of the placed stripe |
| `make equiv-stripe`, `make equiv-stripe-final`, `make equiv-stripe-capture` | equivalence of the placed and of the routed stripe with its RTL, in functional mode, and of the routed stripe in capture mode |
| `make equiv-top-final`, `make equiv-top-capture`, `make equiv-top-units` | equivalence of the routed top with its RTL in functional and capture mode, and of the top's units one by one; each has a `-bad` target |
| `make check-sram-model` | the project's SRAM model against the kit's behavioural model; has a `-bad` target |
| `make area-table` | standard-cell area and cells of both levels by RTL module and by kind of cell at each saved stage, for the run records |
| `make check-throughput` | the RTL over four full 320x240 frames at the contract's fastest input; has a `-bad` target |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed; the Makefile creates its target when it is missing.
