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

The stripe as routed in run S9: bank 0, bank 1 and the feature buffer in a
column on the west, the raw buffer in the north-east corner, the main logic
below and the passage east of the column.

**Release 1.0, commit `a3a0a37`: signed off at both levels, release bars
passed.** Both levels give SIGNOFF PASS on the RTL with the full-precision
output (review case S3), `signoff/pending` is empty, and `signoff run
--release`, which allows nothing open, passes on both. The figures below
come from runs S11 and T17, one uninterrupted `make signoff` from a clean
clone of `a3a0a37` in which every own check passed. Runs S9/T15 and
S10/T16 built the same layouts from the same inputs and gave the same
figures, apart from coverage, which the later tap run raised
(runs/release_1_0.rst).

## Targets and results

Slow corner 1.08 V, 125 C with 5% OCV and the specification's uncertainty;
hold at the fast corner too. Runs are in [runs/](runs/README.rst).

| target | specification | measured | from |
|---|---|---|---|
| stripe sign-off, all modes and corners | SIGNOFF PASS | PASS, 28 checks; setup +0.405 ns, hold +0.071 ns | run S11 |
| top sign-off, all modes and corners | SIGNOFF PASS | PASS, 29 checks; setup +0.691 ns, hold +0.079 ns | run T17 |
| release bars | SIGNOFF PASS with nothing open | stripe PASS (29 checks), top PASS (30 checks) | `signoff run --release`, bench of `a3a0a37`, layouts of S10 and T16 |
| flat timing across the hierarchy, every mode, slow and fast | met | setup +0.405 ns, hold +0.071 ns (func, fast), capture hold +0.100 ns | `make check-flat-timing`, S11 and T17 |
| throughput, frames of 16 lines | at least 4.608 Mpix/s (60 Hz) | 4.942 Mpix/s at the minimum blanking | bench `+test=workload`, S11 |
| throughput, full 320x240 frames | at least 4.608 Mpix/s | 5.594 Mpix/s, frame period 1,647,519 cycles (13.73 ms) | `make check-throughput`, T17's run |
| output precision | pass-through weights give the corrected pixel | exact at shifts 0 to 7 on every column, saturated INT8 values included; flat rows 20 counts apart stay 20 apart at shift 6 | bench `+test=paced` |
| offset learning at shift 6 under 24 counts of noise | a 20-count column learned | 31 off columns: excess 21.96, 7.56, then 5.37 counts in the run; 0.20 counts after 60 frames of the model | bench `+test=paced`, case generator |
| stripe static IR drop, func, steady frame | 0.6% at the workload's power | 0.056% at 30.5 mW | run S11 |
| top static IR drop, func, steady frame | 1.0% at the workload's power | 0.998% at 162.6 mW | run T17 |
| shift IR per slot, group drawn within 20 ns | 0.6% stripe, 1.0% top, at 1 times | stripe 0.111%, top 0.475% (slots 1 and 4) | `make check-shift-ir`, S11 and T17 |
| adjacent shift clocks at their flops, every corner | at least 16 ns apart | 18.97 ns (slow), 19.36 ns (typical), 19.58 ns (fast) | `make check-shift-clocks`, S11 and T17 |
| stripe utilization | 56% | 57.9% in sign-off, 57.0% at placement (check window 56 +- 2) | run S11, `make check-floorplan` |
| channels between stripes | at most 40 um | 30.24, 29.76 and 30.24 um | `make check-channels`, T17 |
| hold buffers | under 10% of cell area | stripe 0.63%, top 1.93% at global route | `make check-hold-area`, S11 and T17 |
| memory BIST from the TAP on the final netlist | all 18 memories pass | 64 backgrounds in 328,360 CLK cycles, fail map 0, all 18 memories reached | `make check-bist-netlist`, S11 and T17 |
| scan shift through every chain at the staggered clocks | every chain | all 20 chains and the stripe's 4, untimed and with delays at the slow and fast corners | `make check-scan-shift`, S11 and T17 |
| four-state reset | no control output unknown after reset | 0 of 20,085 samples unknown (RTL, and the stripe's netlist) | `make check-reset-x` |
| coverage | 90% of lines and branches | stripe 99.7% and 99.6%; top 96.9% and 94.0%, by the main bench alone | runs S11, T17 |
| mutants | 26 of 30 and 14 of 20 caught | stripe 29 and 18; top 26 and 17, by the main bench alone | runs S11, T17 |
| stripe cells (plan 18,000) | within the locked ceiling | 19,323 at synthesis, 23,119 placed | run S11 |
| top cells, own logic (plan 13,000) | within the locked ceiling | 20,004 at synthesis, 26,747 placed | run T17 |

## RTL freeze and outlines

The RTL was frozen at run S5 and the outlines fixed from it
(`doc/floorplan.rst`, RTL freeze outline): the stripe is 1,100.16 x
1,318.32 um (347 rows) and the top 4,600 x 1,696 um. One change has been
made since, for review case S3 (`doc/spec.rst`, Levels and data flow), at
the same outlines and with the same macros.

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  clocking, floorplan, integration notes (`doc/integration.rst`) and the
  review table, with the two reviews of the S3 change (rows S3.1 to S3.14).
- The bit-exact reference model (`model/`), with its own self-test.
- The RTL of both levels (`rtl/`), and the testbench (`tb/tnr_tb.sv`),
  whose twelve runs all pass on the RTL and the netlists, with benches of the
  top for test-mode clocking, four-state reset, scan shift, BIST on the
  netlist and full-frame throughput.
- Both levels to GDS at the frozen outlines, each with SIGNOFF PASS and a
  passing `--release` verdict, and the hand-off views with their manifest
  (`make handoff`).
- `make signoff`: both levels from a clean checkout, with ECO rounds, whole
  sign-off with `--record`, the hand-off views, and the own checks on their
  real and planted bad inputs.
- Power is taken over the workload's steady frame (runs/power_window.rst),
  and flat timing takes the top's own port reference
  (runs/flat_timing_reference.rst).

Open: nothing in `signoff/pending`, and no failing check. What follows are
limits and weaknesses that stay with the release.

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

- The top's drop is 0.998% of its 1.0% share over the steady frame (run
  T17). Any growth in the stripes' power needs the top grid widened.
- The stripe's utilization is 57.9% in sign-off, inside the floorplan
  check's window of 56 +- 2% but above the specification's 56%, after the
  S3 change added 25,400 um2 of cells at the frozen outline.
- Mutant survivors, each argued in `tests/cases/README.rst` (Mutants that
  survive), none by a machine proof: at the top, a frame record's swap bit
  and shift enable, a group clock mux input in test mode, stripe 0's second reset
  stage, a stripe's parameter commit counter, a wrapper's BIST-enable guard
  and the raw queue's `blocked` term; in the stripe, a BIST compare byte, the
  wrappers' test-mode block and an unread element of the bank schedule.
- The twelve bench runs took 27 s on a quiet machine and up to 47 s while
  layout runs shared it, against sign-off's 40 s for all runs together.
- The scan-phase checks stand in both the main bench's tap run and the
  extra bench (`tb/tnr_scan_tb.sv`), which also reads IDCODE in shift on
  the RTL. A release counts only the main bench, which now catches every
  mutant that the extra bench catches.
- The netlist simulations (scan shift, BIST) are untimed with a 0.1 ns
  clock-to-output on every flop, or, for scan shift, timed with one delay
  per arc and no derates. Setup and hold rest on sign-off.
- The shift IR check takes random scan data as its activity, and counts the
  disabled memories' input-pin power (3.9 mW a stripe).
- The equivalence proof covers functional mode only.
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
| `make signoff` | both levels from a clean checkout to GDS, ECO rounds included, `signoff run` on each level with `--record`, the hand-off views, and every own check on its real and its planted bad input; one uninterrupted run from a clean clone took 111 minutes with `SIGNOFF_JOBS=4` (run S11 and T17) |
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
| `make check-throughput` | the RTL over four full 320x240 frames at the contract's fastest input; has a `-bad` target |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed; the Makefile creates its target when it is missing.
