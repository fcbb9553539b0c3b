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

**Release 1.2, commit `58a817d`, stays the signed-off release: both levels
give SIGNOFF PASS there and every own check passes (runs S18 and T38,
`runs/release_1_2.rst`). Release 1.3 clock-gates the top's own logic and
is not signed off: the top gives SIGNOFF OPEN, with one gate-level run
listed in `signoff/pending`. Its candidate is commit `8958ef4`, which is
`07959ff` with the scan shift check's chain trace fixed.**

Release 1.3 puts 84 clock gates on 3,449 of the top's 4,644 flops
(`doc/clocking.rst`, Clock gates in the top; review rows T1 to T10). The
RTL change was made after the freeze for the specification's clock-gating
requirement, at the same outlines, macros, stripe and grid. On the locked
bench every run gives the same output, workload window and throughput as
release 1.2, the top's own power falls from 41.1 to 20.7 mW and its
routed cell area from 503,231 to 466,237 um2, and the gated RTL is proved
equal to release 1.2's in functional mode with the gates read as load
enables (`make equiv-top-gating`). The figures below come from one
uninterrupted `make signoff` from a clean clone of `07959ff` (runs S20 and
T48, `runs/release_1_3.rst`), against S18 and T38 for release 1.2, and the
causes and fixes are in `runs/clock_gates_top.rst`.

The open item is the top's gate-level bist run from the random start seed2,
on the synthesized and the final netlist. The stripes are simulated there
as their RTL, whose asynchronous resets act only on an edge, so from that
start stripe 3's wrappers make a BIST access before their reset has acted,
and our SRAM model, which is part of the bench held unchanged this release,
counts it as the first BIST run and drops its stuck cells. Release 1.2's
netlist fails the same way from seed 40, which sign-off does not use. The
design is not at fault, and the BIST run on the flat final netlist (`make
check-bist-netlist`) passes. `signoff run --release` cannot pass on the
top while the item stands, and was not run there. On the stripe it was started in the clone of S20 and T48 and had passed the 27 checks that it had reached, with no failure, when this landed; its mutants check had not ended. Release 1.1 is rebuilt from commit
`434b594`, release 1.0 from `a3a0a37`, and release 1.2 from `58a817d`.

| figure | release 1.2 (S18, T38) | release 1.3 (S20, T48) |
|---|---|---|
| top's own power, steady frame: clock tree, registers, logic, its two SRAMs | 11.0, 21.3, 2.3, 6.4 mW | 5.5, 6.5, 2.2, 6.4 mW |
| top's own power, total | 41.1 mW | 20.7 mW (aim 30 mW) |
| top power with the four stripes (stripes 89.6 mW) | 130.7 mW | 110.4 mW |
| top cells and area of its own logic, synthesis | 20,004, 365,318 um2 | 12,629, 305,470 um2 |
| top cells and standard-cell area, routed | 28,031, 503,231 um2 | 22,354, 466,237 um2 |
| clock gates in the top | 5 (shift clocks) | 89 (84 new) |
| top clock-tree cells, routed | 1,682 (20,018 um2) | 2,682 (34,105 um2) |
| top hold buffers, routed, and share of cell area at global route | 900 (11,369 um2), 2.09% | 1,582 (17,522 um2), 3.49% |
| group 0 insertion delay and skew, slow corner (sign-off, func) | 4.86 ns, 0.24 ns | 5.12 ns, 0.36 ns |
| group 0 arrivals in shift, slow, typical and fast (flop to flop) | 4.53 to 5.27, 2.82 to 3.27, 1.89 to 2.18 ns | 4.62 to 5.39, 2.87 to 3.36, 1.91 to 2.24 ns |
| top setup and hold before any ECO round, worst mode and corner | +0.672 ns, +0.061 ns | +0.490 ns, +0.081 ns |
| top setup and hold after ECO rounds | no round needed | no round needed |
| flat timing, worst setup and hold | +0.356 ns, +0.048 ns (capture, `rst_n` removal) | +0.356 ns (func, slow, inside a stripe), +0.081 ns (fast) |
| top static drop, VDD and VSS | 0.54%, 0.47% | 0.52%, 0.45% |
| shift IR, worst slot | stripe 0.097%, top 0.307% | stripe 0.097%, top 0.307% (slot 4; slot 0, the top's own group, 0.205%) |
| adjacent shift clocks, least separation, slow, typical, fast | 18.76, 19.24, 19.48 ns | 18.70, 19.17, 19.43 ns |
| top mutants caught (all, control) | 26 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| stripe mutants caught (all, control) | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| top coverage, lines and branches | 96.9%, 93.7% | 97.0%, 94.3% |
| sign-off verdict, stripe and top | PASS, PASS | PASS, OPEN (gate-level bist run from seed2) |

## Targets and results

Slow corner 1.08 V, 125 C with 5% OCV and the specification's uncertainty;
hold at the fast corner too. Runs are in [runs/](runs/README.rst). Since
release 1.1 the project also holds every level, mode and corner to setup
slack of at least +0.25 ns (3% of the period) and hold of at least
+0.05 ns. The measured column is release 1.3's run S20 and T48 (commit
`07959ff`); release 1.2's own figures are in the table above and in
`runs/release_1_2.rst`.

| target | specification | measured | from |
|---|---|---|---|
| stripe sign-off, all modes and corners | SIGNOFF PASS | PASS, 29 checks; setup +0.358 ns, hold +0.098 ns | run S20 |
| top sign-off, all modes and corners | SIGNOFF PASS | OPEN: 29 checks pass, gate-level bist run from seed2 open (`signoff/pending`); setup +0.490 ns, hold +0.081 ns, no ECO round | run T48 |
| release bars | SIGNOFF PASS with nothing open | stripe PASS; top not met (the open item) | `signoff run --release` on S20 and T48 |
| flat timing across the hierarchy, every mode, slow and fast | met | setup +0.356 ns (func, slow, inside a stripe), hold +0.081 ns (fast) | `make check-flat-timing`, S20 and T48 |
| throughput, frames of 16 lines | at least 4.608 Mpix/s (60 Hz) | 4.942 Mpix/s at the minimum blanking | bench `+test=workload`, S20 |
| throughput, full 320x240 frames | at least 4.608 Mpix/s | 5.594 Mpix/s, frame period 1,647,519 cycles (13.73 ms) | `make check-throughput`, run of S20 and T48 |
| output precision | pass-through weights give the corrected pixel | exact at shifts 0 to 7 on every column, saturated INT8 values included; flat rows 20 counts apart stay 20 apart at shift 6 | bench `+test=paced` |
| offset learning at shift 6 under 24 counts of noise | a 20-count column learned | 31 off columns: excess 21.96, 7.56, then 5.31 counts in the run; 0.20 counts after 60 frames of the model | bench `+test=paced` (S20), case generator |
| stripe static IR drop, func, steady frame | 0.6% at the workload's power | VDD 0.055%, VSS 0.052% at 22.4 mW | run S20 |
| top static IR drop, func, steady frame | 1.0% at the workload's power; 0.85% since release 1.1 | VDD 0.52%, VSS 0.45% at 110.4 mW | run T48 |
| shift IR per slot, group drawn within 20 ns | 0.6% stripe, 1.0% top, at 1 times | stripe 0.097%, top 0.307% (slot 4; slot 0, the top's own group, 0.205%) | `make check-shift-ir`, S20 and T48 |
| adjacent shift clocks at their flops, every corner | at least 16 ns apart | 18.70 ns (slow), 19.17 ns (typical), 19.43 ns (fast) | `make check-shift-clocks`, S20 and T48 |
| stripe utilization | 56%; below 56.5% since release 1.1 | 56.26% routed (check window at placement 54 to below 56.5) | run S20, `make check-floorplan` |
| channels between stripes | at most 40 um | 30.24, 29.76 and 30.24 um | `make check-channels`, T48 |
| hold buffers | under 10% of cell area | stripe 0.65%, top 3.49% at global route | `make check-hold-area`, S20 and T48 |
| memory BIST from the TAP on the final netlist | all 18 memories pass | 64 backgrounds in 328,360 CLK cycles, fail map 0, all 18 memories reached | `make check-bist-netlist`, S20 and T48 |
| scan shift through every chain at the staggered clocks | every chain | all 20 chains and the stripe's 4, untimed and with delays at the slow and fast corners | `make check-scan-shift`, S20 and T48, rerun after the chain trace's fix |
| four-state reset | no control output unknown after reset | 0 of 20,085 samples unknown (RTL, and the stripe's netlist) | `make check-reset-x`, S20 |
| coverage | 90% of lines and branches | stripe 99.7% and 99.5%; top 97.0% and 94.3%, by the main bench alone | runs S20, T48 |
| mutants | 26 of 30 and 14 of 20 caught | stripe 29 and 17; top 27 and 18, by the main bench alone | runs S20, T48 |
| stripe cells (plan 18,000) | within the locked ceiling | 15,429 at synthesis, 20,161 routed | run S20 |
| top cells, own logic (plan 13,000) | within the locked ceiling | 12,629 at synthesis, 22,354 routed | run T48 |

## RTL freeze and outlines

The RTL was frozen at run S5 and the outlines fixed from it
(`doc/floorplan.rst`, RTL freeze outline): the stripe is 1,100.16 x
1,318.32 um (347 rows) and the top 4,600 x 1,696 um. Three changes have
been made since, at the same outlines and with the same macros: the
full-precision output for review case S3 (`doc/spec.rst`, Levels and data
flow), in release 1.1 the stripe's clock gates (`doc/clocking.rst`, Clock
gates in the stripe; review rows G1 to G3), and in release 1.3 the top's
clock gates (`doc/clocking.rst`, Clock gates in the top; review rows T1 to
T10).

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`, with its size estimates corrected by
  the gated synthesis), the interface (`doc/interface.rst`), clocking,
  floorplan, integration notes (`doc/integration.rst`) and the review
  table, with the reviews of the S3 change (rows S3.1 to S3.14), of the
  stripe's clock gates (G1 to G3) and of the top's (T1 to T10).
- The bit-exact reference model (`model/`), with its own self-test.
- The RTL of both levels (`rtl/`): the stripe unchanged since release 1.1,
  the top clock-gated in release 1.3. The testbench (`tb/tnr_tb.sv`) is
  held unchanged in release 1.3, and its twelve runs all pass on the RTL
  and on the netlists but one gate-level run (below). Benches of the top
  cover test-mode clocking, four-state reset, scan shift, BIST on the
  netlist and full-frame throughput.
- The top's clock gates: 84 gates on 3,449 flops, the top's own power at
  20.7 mW against an aim of 30 mW (41.1 mW in release 1.2), its routed cell
  area 7% lower, the same bench output, workload window and throughput, and
  the gated RTL proved equal to release 1.2's in functional mode with the
  gates read as load enables (`make equiv-top-gating`,
  `runs/clock_gates_top.rst`). The top's mutants rose to 27 of 30, its
  aim, and coverage rose too.
- Margins at their cause: setup +0.490 ns and hold +0.081 ns at the top in
  sign-off before any ECO round, flat timing +0.356 ns and +0.081 ns. The
  layout now repairs the capture-mode holds of the reset ports and of every
  other port against SCLK's mean arrival, as capture times them, which
  closed release 1.2's `rst_n` removal at +0.048 ns in flat timing, and
  repairs setup to a 0.3 ns margin as the stripe's flow does.
- Both levels to GDS at their frozen outlines, the stripe at 56.26%
  utilization with SIGNOFF PASS, and the top with its static drop at 0.52%
  (VDD) and 0.45% (VSS) against 0.85%.
- Equivalence with the RTL: the routed stripe and the routed top in
  functional and in capture mode, and the top's 13 units and glue one by
  one, each target with a planted fault that it must find
  (runs/equivalence_1_2.rst).
- The hand-off views with their manifest (`make handoff`).

Open:

- The top is not signed off. Its gate-level bist run from the random start
  seed2 fails on the synthesized and the final netlist, because our SRAM
  model counts a BIST access that stripe 3 makes from random state before
  its reset has acted (the stripes run as RTL in those runs, with resets
  that act on an edge only). The model is part of the bench, which is held
  unchanged in release 1.3, so the item stands in `signoff/pending` and the
  top gives SIGNOFF OPEN. Release 1.2's netlist fails the same way from
  seed 40. Release 1.2 therefore stays the signed-off release.
- `make signoff` on `07959ff` ended in FAIL for two steps: the top's
  sign-off (OPEN, above) and `check-scan-shift`, whose chain trace did not
  follow an inverter pair in front of `scan_out[2]`. The trace is fixed in
  `8958ef4`, and `check-scan-shift` and its bad input pass when rerun in
  the same clone (`runs/release_1_3.rst`). No whole run has been made of
  `8958ef4`.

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
  of its compare points rest on 64 random runs of 20,000 cycles, not a
  proof: the next states of 96 of 3,602 registers in the stripe (the MAC
  lanes' `product` bits) and of 7 of 4,664 at the top, in runs S20 and
  T48. The project's own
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
  read decoded without its `pixel` term, stripe 0's second reset stage, a
  stripe's parameter commit counter, the raw queue's `blocked` term and,
  at a release only, the top bit of frame record 2's line count (its run of
  968,000 cycles is the top's second extra bench, which a release does not
  count);
  in the stripe, one tail context gate's clock, the parameter commit's
  count term, the wrappers' test-mode block and bank 1's schedule term. A
  check of the first cycles after a reset of minimum length was tried for
  stripe 0's reset stage and cannot see it, since the stage never moves the
  release edge.
- Sign-off gives the twelve bench runs 42 s (stripe) and 43 s (top) in
  run S20 and T48, just over its 40 s mark, beyond which it notes that
  gate-level runs and mutants are slow; release 1.2's release run gave
  38.5 s and 42.7 s. About 27% of the 3.25 million simulated cycles are the
  240-line first frame that every configured run must send
  (runs/bench_time.rst).
- The bench's tap run resets the design after its partial load, so
  nothing tests what a partial load leaves behind. A memory test after a
  scan load must start from that reset (doc/clocking.rst, Scan).
- The project's SRAM model, which sign-off's benches now use, was compared
  with the kit's behavioural model in a two-state simulator only, so its
  handling of unknown values is not compared, and neither model has the
  datasheet's rule on accesses next to an `A_BIST_EN` change. Its planted
  cells lie in words that the function never reads, so they test the BIST
  and the fail map, not the datapath's handling of a bad word.
- The top's wire estimates are fitted for the slow corner only, from one
  layout checked against another, and the flow's own stage reports still
  use the platform's values. The stripes' scan outputs, idle in func but
  held to their port budget, need up to 2.5 ns of hold delay at the slow
  corner, because the top's registers clock 2.5 ns later than the stripes'
  clock pins; they keep +1.27 ns of setup in T48's sign-off and ended at
  -0.003 ns in flat timing when the top's flow repaired setup to zero
  margin (T43).
- The clock gates nearly doubled the top's clock tree (2,682 cells
  against 1,682, since every gate has its own branches) and raised its
  hold buffers from 900 to 1,582 cells. Group 0's spread in shift grew
  from 0.73 to 0.77 ns at the slow corner, well inside the 4 ns that the
  separation rule leaves.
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
| `make signoff` | both levels from a clean checkout to GDS, ECO rounds included until setup keeps 0.25 ns and hold 0.05 ns, `signoff run` on each level with `--record`, the hand-off views, the equivalence runs of both routed levels and of the top's units, and every own check on its real and its planted bad input; one uninterrupted run from a clean clone took 103 minutes with `SIGNOFF_JOBS=4` (runs S20 and T48) |
| `make ci` | the checks of every landing (`.ci/run` calls it): model self-test, cases, bench, coverage and mutants at both levels, the four-state reset check, the stripe through global placement with its constraint and floorplan checks, equivalence of that netlist with the RTL, and the early sign-off of both levels |
| `make place-stripe`, `make route-stripe`, `make final-stripe` | the stripe to placement, global route, GDS |
| `make eco-stripe`, `make eco-top` | an ECO round on a routed level, on the parasitics of the last sign-off run (`SIGNOFF_PARASITICS`, `TOP_SIGNOFF_PARASITICS`), in the constraints of one mode (`ECO_SDC`) |
| `make stripe-views`, `make stripe-final-views` | the stripe's abstract and timing views for the top, from global route or final |
| `make synth-top place-top route-top` | the top to placement and global route |
| `make final-top STRIPE_VIEWS=$PWD/build/tnr_stripe` | the top to GDS on the stripe's final views |
| `make handoff STRIPE_VIEWS=$PWD/build/tnr_stripe` | GDS, LEF, timing models, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make checks` | four-state reset, hold buffer area and channel width, each with its planted bad input, and the testbench's exit status on a case with one expected word changed (`check-bench-status-bad`) |
| `make check-flat-timing`, `check-shift-clocks`, `check-scan-shift`, `check-bist-netlist`, `check-shift-ir` | the own checks on the final netlists and sign-off's parasitics (`TOP_SIGNOFF`, `STRIPE_SIGNOFF` name the sign-off folders); each has a `-bad` target |
| `make check-floorplan` | the floorplan and scan targets of the placed stripe |
| `make equiv-stripe`, `make equiv-stripe-final`, `make equiv-stripe-capture` | equivalence of the placed and of the routed stripe with its RTL, in functional mode, and of the routed stripe in capture mode |
| `make equiv-top-final`, `make equiv-top-capture`, `make equiv-top-units` | equivalence of the routed top with its RTL in functional and capture mode, and of the top's units one by one; each has a `-bad` target |
| `make equiv-top-gating` | the top's RTL against release 1.2's (`58a817d`, taken from the repository's history) in functional mode, each clock gate read as the load enable of its flops; has a `-bad` target |
| `make check-sram-model` | the project's SRAM model against the kit's behavioural model; has a `-bad` target |
| `make area-table` | standard-cell area and cells of both levels by RTL module and by kind of cell at each saved stage, for the run records |
| `make check-throughput` | the RTL over four full 320x240 frames at the contract's fastest input; has a `-bad` target |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed; the Makefile creates its target when it is missing.
