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

The stripe as routed in run S14: bank 0, bank 1 and the feature buffer in a
column on the west, the raw buffer in the north-east corner, the main logic
below and the passage east of the column.

**Release 1.1, commit `434b594`: the stripe is signed off; the top is not,
on one miss.** The stripe gives SIGNOFF PASS. The top passes every check
but mutants, where the locked bench catches 25 of 30 drawn mutants against
a bar of 26, so the top stands SIGNOFF OPEN with that row in
`signoff/pending` and fails the release bar. Every own check passes on its
real and its planted input. The figures below come from runs S14 and T20,
one uninterrupted `make signoff` from a clean clone of `434b594`
(runs/release_1_1.rst). Release 1.0 is rebuilt from commit `a3a0a37`.

Release 1.1 brings the stripe below the 56.5% utilization line by clock
gates on its load-enabled registers (runs/area_recovery.rst), and the
top's static drop from 0.998% to 0.54% by supply links over the full
height of every channel and wider TopMetal2 straps (runs/top_grid_links.rst).
The outlines, the 18 macros, the 84-step schedule, the four-cycle weight
path and the five feed points per rail are those of release 1.0.

| figure | release 1.0 (S11, T17) | release 1.1 (S14, T20) |
|---|---|---|
| stripe utilization, routed (cells and macros over the core) | 57.92% | 56.26% |
| stripe standard-cell area, routed | 409,984 um2 | 386,112 um2 |
| stripe cells, synthesis and routed | 19,323 and 23,119 | 15,429 and 20,161 |
| stripe power, steady frame | 30.5 mW | 22.4 mW |
| stripe static drop | 0.056% | 0.055% |
| stripe setup and hold, sign-off | +0.405 ns, +0.071 ns | +0.358 ns, +0.098 ns |
| top standard-cell area, own logic, routed | 489,768 um2 | 495,162 um2 |
| top cells, synthesis and routed | 20,004 and 26,747 | 20,004 and 27,353 |
| top power with the four stripes, steady frame | 162.6 mW | 130.4 mW |
| top static drop, VDD and VSS | 0.998%, 0.83% | 0.54%, 0.47% |
| top setup and hold, sign-off | +0.691 ns, +0.079 ns | +0.296 ns, +0.073 ns |
| flat timing, worst setup and hold | +0.405 ns, +0.071 ns | +0.295 ns, +0.061 ns |
| shift IR per slot, stripe and top | 0.111%, 0.475% | 0.097%, 0.307% |

## Targets and results

Slow corner 1.08 V, 125 C with 5% OCV and the specification's uncertainty;
hold at the fast corner too. Runs are in [runs/](runs/README.rst). Since
release 1.1 the project also holds every level, mode and corner to setup
slack of at least +0.25 ns (3% of the period) and hold of at least
+0.05 ns.

| target | specification | measured | from |
|---|---|---|---|
| stripe sign-off, all modes and corners | SIGNOFF PASS | PASS, 29 checks; setup +0.358 ns, hold +0.098 ns | run S14 |
| top sign-off, all modes and corners | SIGNOFF PASS | OPEN: 29 checks pass, mutants 25 of 30 (listed in `signoff/pending`); setup +0.296 ns, hold +0.073 ns | run T20 |
| release bars | SIGNOFF PASS with nothing open | stripe PASS (30 checks); top FAIL on mutants, 30 checks passing | `signoff run --release` on S14 and T20 |
| flat timing across the hierarchy, every mode, slow and fast | met | setup +0.295 ns (func, slow), hold +0.061 ns (capture, fast) | `make check-flat-timing`, S14 and T20 |
| throughput, frames of 16 lines | at least 4.608 Mpix/s (60 Hz) | 4.942 Mpix/s at the minimum blanking | bench `+test=workload`, S14 |
| throughput, full 320x240 frames | at least 4.608 Mpix/s | 5.594 Mpix/s, frame period 1,647,519 cycles (13.73 ms) | `make check-throughput`, S14 and T20's run |
| output precision | pass-through weights give the corrected pixel | exact at shifts 0 to 7 on every column, saturated INT8 values included; flat rows 20 counts apart stay 20 apart at shift 6 | bench `+test=paced` |
| offset learning at shift 6 under 24 counts of noise | a 20-count column learned | 31 off columns: excess 21.96, 7.56, then 5.31 counts in the run; 0.20 counts after 60 frames of the model | bench `+test=paced` (S14), case generator |
| stripe static IR drop, func, steady frame | 0.6% at the workload's power | 0.055% at 22.4 mW | run S14 |
| top static IR drop, func, steady frame | 1.0% at the workload's power; 0.85% in this release | VDD 0.54%, VSS 0.47% at 130.4 mW | run T20 |
| shift IR per slot, group drawn within 20 ns | 0.6% stripe, 1.0% top, at 1 times | stripe 0.097%, top 0.307% (slot 4) | `make check-shift-ir`, S14 and T20 |
| adjacent shift clocks at their flops, every corner | at least 16 ns apart | 18.50 ns (slow), 19.09 ns (typical), 19.40 ns (fast) | `make check-shift-clocks`, S14 and T20 |
| stripe utilization | 56%; below 56.5% in this release | 56.26% routed, 54.82% at placement (check window 54 to below 56.5) | run S14, `make check-floorplan` |
| channels between stripes | at most 40 um | 30.24, 29.76 and 30.24 um | `make check-channels`, T20 |
| hold buffers | under 10% of cell area | stripe 0.65%, top 2.21% at global route | `make check-hold-area`, S14 and T20 |
| memory BIST from the TAP on the final netlist | all 18 memories pass | 64 backgrounds in 328,360 CLK cycles, fail map 0, all 18 memories reached | `make check-bist-netlist`, S14 and T20 |
| scan shift through every chain at the staggered clocks | every chain | all 20 chains and the stripe's 4, untimed and with delays at the slow and fast corners | `make check-scan-shift`, S14 and T20 |
| four-state reset | no control output unknown after reset | 0 of 20,085 samples unknown (RTL, and the stripe's netlist) | `make check-reset-x`, S14 |
| coverage | 90% of lines and branches | stripe 99.7% and 99.5%; top 96.9% and 93.7%, by the main bench alone | runs S14, T20 |
| mutants | 26 of 30 and 14 of 20 caught | stripe 28 and 17; top 25 and 17, by the main bench alone | runs S14, T20 |
| stripe cells (plan 18,000) | within the locked ceiling | 15,429 at synthesis, 20,161 routed | run S14 |
| top cells, own logic (plan 13,000) | within the locked ceiling | 20,004 at synthesis, 27,353 routed | run T20 |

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
  of the clock gates (rows G1 to G3).
- The bit-exact reference model (`model/`), with its own self-test.
- The RTL of both levels (`rtl/`), and the testbench (`tb/tnr_tb.sv`),
  whose twelve runs all pass on the RTL and the netlists, with benches of the
  top for test-mode clocking, four-state reset, scan shift, BIST on the
  netlist and full-frame throughput. The bench is held fixed in release 1.1.
- The stripe to GDS at its frozen outline with SIGNOFF PASS and a passing
  `--release` verdict, at 56.26% utilization.
- The top to GDS at its frozen outline, every sign-off check but mutants
  passing, with its static drop at 0.54% (VDD) and 0.47% (VSS) against
  this release's 0.85%.
- Setup at least +0.25 ns and hold at least +0.05 ns at every level, mode
  and corner, flat timing included.
- The hand-off views with their manifest (`make handoff`).
- `make signoff`: both levels from a clean checkout, with ECO rounds until
  the margins hold, whole sign-off with `--record`, the hand-off views, the
  routed stripe's equivalence with its RTL, and the own checks on their real
  and planted bad inputs.

Open:

- `tnr_top:mutants:all` in `signoff/pending`: 25 of 30 caught, against 26.
  The clock gates changed the RTL and with it the draw. The new survivor
  (a state read decoded without its `pixel` term) changes no output under
  the input contract. Of the other four, only the group clock mux input in
  test mode could be caught, by a bench that checks the group clocks in
  test mode, and the bench is held fixed in this release. So the top is
  SIGNOFF OPEN and its `--release` verdict fails.
- `make signoff` of `434b594` (runs S14 and T20) ended in `PASS every
  level and every own check`, because its sign-off steps passed on the
  command's exit status, which is 0 for OPEN. Since commit `315ca0d` those
  steps pass only when every check passed and the margins hold, the rule
  that the ECO rounds already used, so `make signoff` now ends in FAIL on
  the top's sign-off step until the miss above is closed. The changed step
  fails on T20's report (mutants) and passes on S14's; no whole run has
  been made with it.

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
  11,790 in the stripe (the MAC lanes' `product` bits) and 11 of 15,291 at
  the top (`u_offset.pass_mean`), in runs S14 and T20. The project's own
  equivalence run of the routed stripe (`make equiv-stripe-final`, in
  `make signoff`) ends EQUIVALENT with its certificate checked, comparing
  the 44 outputs and the 940 SRAM pins under the same two constants, so it
  covers what the product bits drive but does not take them as compare
  points of their own. The top has no equivalence run of the project: one
  trial on the top's synthesized netlist ended inconclusive after 20
  minutes (runs/release_1_1.rst), so `u_offset.pass_mean` rests on
  sign-off's random cycles alone.
- The equivalence proofs (`make equiv-stripe`, `make equiv-stripe-final`)
  cover functional mode only.
- Mutant survivors, each argued in `tests/cases/README.rst` (Mutants that
  survive), none by a machine proof: at the top, the state read above, a
  frame record's swap bit and shift enable, a group clock mux input in test
  mode, stripe 0's second reset stage, a stripe's parameter commit counter,
  a wrapper's BIST-enable guard and the raw queue's `blocked` term; in the
  stripe, a BIST compare byte, one tail context gate's clock, the
  parameter commit's count term, the wrappers' test-mode block and bank 1's
  schedule term.
- The twelve bench runs take 76 s on the gated RTL (run S13), against
  sign-off's 40 s for all runs together, so gatesim and mutants take 35
  and 49 minutes in the stripe's sign-off.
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
| `make signoff` | both levels from a clean checkout to GDS, ECO rounds included until setup keeps 0.25 ns and hold 0.05 ns, `signoff run` on each level with `--record`, the hand-off views, the routed stripe's equivalence with its RTL, and every own check on its real and its planted bad input; one uninterrupted run from a clean clone took 160 minutes with `SIGNOFF_JOBS=4` (runs S14 and T20) |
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
| `make equiv-stripe`, `make equiv-stripe-final` | equivalence of the placed and of the routed stripe with its RTL, in functional mode |
| `make area-table` | standard-cell area and cells of both levels by RTL module and by kind of cell at each saved stage, for the run records |
| `make check-throughput` | the RTL over four full 320x240 frames at the contract's fastest input; has a `-bad` target |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed; the Makefile creates its target when it is missing.
