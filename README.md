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

The stripe as routed in run S27 (release 1.4): bank 0, bank 1 and the feature buffer in a
column on the west, the raw buffer in the north-east corner, the main logic
below and the passage east of the column.

**Release 1.4 is commit `e565d45`. In one uninterrupted `make signoff`
from a clean clone of it (runs S29 and T56, `runs/release_1_4.rst`) both
levels give SIGNOFF PASS, every own check and every planted-fault target
passes, and `signoff run --release` passes on both levels.** Its RTL,
constraints and layout scripts are those of `608a269` (runs S27 and T54,
whose figures S29 and T56 repeat). The commits after `608a269` mend one
planted-fault target and add the four-state runs of the testbench (`make
check-bench-x`, `runs/bench_four_state.rst`). Release 1.3 (`2b69b43`) was
the signed-off release before it.

Release 1.4 mends five RTL defects that running the top against the
specification found, each at its cause and each with a bench case that
fails on release 1.3's RTL and passes now (`runs/bench_1_4.rst`):

- A BIST start that cut a row left up to three pixels in the stripes' tail,
  which came out with the next computed frame and entered its block sums.
  The stripes now drop them at the BIST clear.
- A frame that started while the last frame's learning update was still
  owed was marked bad (`early_frame`) and lost its state, although streams
  inside the input contract do that, and the decision followed the frame
  that had just ended rather than the update that was owed. Each offset
  word now holds two offset fields. A frame reads, all through, the offsets
  of the last update written before its start, and a frame that started
  while an update was owed only clears the sums. `STATUS` bit 4 now reads 0.
  The change was reviewed like the architecture (`doc/design_review.rst`,
  rows O1 to O8).
- `rst_n` no longer clears the BIST fail map, so a `BIST_STATUS` capture
  across `rst_n` never reads done with a cleared map.
- The shift-slot ring and `scan_phase` are held at slot 0 while `scan_en`
  is low, so they are known after reset with SCLK stopped and the first
  load starts with group 0 alone. The four-state reset check now keeps SCLK
  stopped, as the block is used.

The first layouts of this RTL brought two more changes. The reset
synchronizer's test bypass is a kit mux, because synthesis had folded it
into three of the top's clock-gate enables in a form that the crossing
check failed, and a scan chain no longer ends on a flop that already
drives an output port, which the floorplan check's chain trace failed in
the stripe. Both levels have a new layout. The stripe's flow made one ECO
round, as `make signoff` does while a margin is short (setup +0.246 ns
before it), and the top none. No ECO script or patch outside the flow was
made for this release. The documents gained four corrections and nine
clarifications of the specification, checked against the RTL.

| figure | release 1.3 (S22, T50) | release 1.4 (S27, T54) |
|---|---|---|
| stripe setup and hold (sign-off) | +0.358 ns, +0.098 ns | +0.367 ns, +0.106 ns (after one ECO round) |
| top setup and hold (sign-off), no ECO round | +0.558 ns, +0.080 ns | +0.795 ns, +0.079 ns |
| flat timing, worst setup and hold | +0.356 ns, +0.073 ns | +0.367 ns (func, slow), +0.076 ns (func, fast) |
| stripe power, workload | 22.4 mW | 23.3 mW |
| top's own power: clock tree, registers, logic, its two SRAMs | 6.1, 6.5, 2.3, 6.4 mW (21.3 mW) | 5.5, 6.5, 2.2, 6.4 mW (20.7 mW) |
| top power with the four stripes | 110.9 mW | 113.7 mW |
| stripe cells and standard-cell area, routed | 20,161, 386,112 um2 | 20,010, 386,594 um2 |
| top cells and standard-cell area, routed | 22,090, 462,126 um2 | 22,412, 465,922 um2 |
| top clock-tree cells and hold buffers, routed | 2,537 and 950 | 2,723 and 1,484 |
| top static drop, VDD and VSS | 0.52%, 0.45% | 0.54%, 0.46% |
| shift IR, worst slot | stripe 0.097%, top 0.307% | stripe 0.099%, top 0.308% |
| adjacent shift clocks, least separation, slow, typical, fast | 18.59, 19.19, 19.42 ns | 19.03, 19.39, 19.57 ns |
| top mutants caught (all, control) | 27 of 30, 19 of 20 (18 at a release) | 27 of 30, 19 of 20 (18 at a release) |
| stripe mutants caught (all, control) | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 |
| top coverage, lines and branches | 97.0%, 94.3% | 97.9%, 95.0% |
| sign-off verdict, stripe and top | PASS, PASS | PASS, PASS |

## Targets and results

Slow corner 1.08 V, 125 C with 5% OCV and the specification's uncertainty;
hold at the fast corner too. Runs are in [runs/](runs/README.rst). Since
release 1.1 the project also holds every level, mode and corner to setup
slack of at least +0.25 ns (3% of the period) and hold of at least
+0.05 ns. The measured column is release 1.4's runs S27 and T54 (commit
`608a269`), whose figures the release runs S29 and T56 (`e565d45`) gave
again; release 1.3's own figures are in the table above and in
`runs/release_1_3.rst`.

| target | specification | measured | from |
|---|---|---|---|
| stripe sign-off, all modes and corners | SIGNOFF PASS | PASS, 29 checks; setup +0.367 ns, hold +0.106 ns after one ECO round | run S27 |
| top sign-off, all modes and corners | SIGNOFF PASS | PASS, 30 checks; setup +0.795 ns, hold +0.079 ns, no ECO round | run T54 |
| release bars | SIGNOFF PASS with nothing open | stripe PASS (30 checks), top PASS (31 checks), nothing open | `signoff run --release` in the clones of S27 and T54 and of S29 and T56 |
| flat timing across the hierarchy, every mode, slow and fast | met | setup +0.367 ns (func, slow), hold +0.076 ns (func, fast) | `make check-flat-timing`, S27 and T54 |
| throughput, frames of 16 lines | at least 4.608 Mpix/s (60 Hz) | 4.942 Mpix/s at the minimum blanking | bench `+test=workload`, S27 |
| throughput, full 320x240 frames | at least 4.608 Mpix/s | 5.594 Mpix/s, frame period 1,647,519 cycles (13.73 ms) | `make check-throughput`, run of S27 and T54 |
| output precision | pass-through weights give the corrected pixel | exact at shifts 0 to 7 on every column, saturated INT8 values included; flat rows 20 counts apart stay 20 apart at shift 6 | bench `+test=paced` |
| offset learning at shift 6 under 24 counts of noise | a 20-count column learned | 31 off columns: excess 21.96, 7.56, then 5.31 counts in the run; 0.20 counts after 60 frames of the model | bench `+test=paced` (S27), case generator |
| stripe static IR drop, func, steady frame | 0.6% at the workload's power | VDD 0.051%, VSS 0.058% at 23.3 mW | run S27 |
| top static IR drop, func, steady frame | 1.0% at the workload's power; 0.85% since release 1.1 | VDD 0.54%, VSS 0.46% at 113.7 mW | run T54 |
| shift IR per slot, group drawn within 20 ns | 0.6% stripe, 1.0% top, at 1 times | stripe 0.099%, top 0.308% (slot 4; slot 0, the top's own group, 0.304%) | `make check-shift-ir`, S27 and T54 |
| adjacent shift clocks at their flops, every corner | at least 16 ns apart | 19.03 ns (slow), 19.39 ns (typical), 19.57 ns (fast) | `make check-shift-clocks`, S27 and T54 |
| stripe utilization | 56%; below 56.5% since release 1.1 | 56.30% routed (check window at placement 54 to below 56.5) | run S27, `make check-floorplan` |
| channels between stripes | at most 40 um | 30.24, 29.76 and 30.24 um | `make check-channels`, T54 |
| hold buffers | under 10% of cell area | stripe 0.65%, top 3.36% at global route | `make check-hold-area`, S27 and T54 |
| memory BIST from the TAP on the final netlist | all 18 memories pass | 64 backgrounds in 328,360 CLK cycles, fail map 0, all 18 memories reached | `make check-bist-netlist`, S27 and T54 |
| scan shift through every chain at the staggered clocks | every chain | all 20 chains and the stripe's 4, untimed and with delays at the slow and fast corners | `make check-scan-shift`, S27 and T54 |
| four-state reset, SCLK stopped | no control output unknown after reset | 0 of 20,085 samples unknown (RTL, and the stripe's netlist) | `make check-reset-x`, S27 |
| four-state testbench, every sign-off run of `tnr_tb` from power-up | no control output unknown after reset | 15 of 15 runs pass, with no unknown `out_valid` and every word equal to the model | `make check-bench-x` on `ed9518f` |
| coverage | 90% of lines and branches | stripe 99.7% and 99.5%; top 97.9% and 95.0% with its extra benches, 97.4% and 94.7% at a release | runs S27, T54, release bars |
| mutants | 26 of 30 and 14 of 20 caught | stripe 29 and 17; top 27 and 19 with its extra benches, 27 and 18 at a release | runs S27, T54, release bars |
| stripe cells (plan 18,000) | within the locked ceiling | 15,380 at synthesis, 20,010 routed | run S27 |
| top cells, own logic (plan 13,000) | within the locked ceiling | 12,419 at synthesis, 22,412 routed | run T54 |

## RTL freeze and outlines

The RTL was frozen at run S5 and the outlines fixed from it
(`doc/floorplan.rst`, RTL freeze outline): the stripe is 1,100.16 x
1,318.32 um (347 rows) and the top 4,600 x 1,696 um. Four changes have
been made since, at the same outlines and with the same macros: the
full-precision output for review case S3 (`doc/spec.rst`, Levels and data
flow), in release 1.1 the stripe's clock gates (`doc/clocking.rst`, Clock
gates in the stripe; review rows G1 to G3), in release 1.3 the top's
clock gates (`doc/clocking.rst`, Clock gates in the top; review rows T1 to
T10), and in release 1.4 the mends of five defects, among them the second
offset field (`doc/spec.rst`, Offset learning; review rows O1 to O8).

## What is closed and what is open

Closed:

- Release 1.4: both levels give SIGNOFF PASS and pass the release bars,
  and every own check and planted-fault target passes, in one
  uninterrupted `make signoff` of `e565d45` (runs S29 and T56,
  `runs/release_1_4.rst`).
- The five RTL defects of release 1.4, each mended at its cause with a
  bench case that fails on release 1.3's RTL (`runs/bench_1_4.rst`): BIST
  starts that cut a row (`+test=bist_frames`, and `+test=bist_rows` in an
  extra bench), frames that start while a learning update is owed
  (`+test=late_lines` and `+test=late_blanking` in the same extra bench,
  `+test=overflow`), `BIST_STATUS` across `rst_n` (`+test=bist`), and the
  shift-slot ring from power-up (`tnr_scan_tb`, `make check-reset-x` with
  SCLK stopped).
- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  clocking, floorplan, integration notes (`doc/integration.rst`) and the
  review table, with the reviews of the S3 change (rows S3.1 to S3.14), of
  the stripe's clock gates (G1 to G3), of the top's (T1 to T10) and of the
  offset fields (O1 to O8).
- The bit-exact reference model (`model/`), with its own self-test and a
  call for a frame that keeps the offsets from before a late update.
- The RTL of both levels (`rtl/`). The testbench (`tb/tnr_tb.sv`) and its
  twelve runs pass on the RTL and on both netlists of each level from every
  start that sign-off uses. The fifteen runs that the top's sign-off makes
  of it also pass in four states from power-up (`make check-bench-x`,
  `runs/bench_four_state.rst`). Benches of the top cover test-mode
  clocking, four-state reset, scan shift, BIST on the netlist and
  full-frame throughput, and every bench exits non-zero when it fails.
- Margins at their cause: setup +0.795 ns and hold +0.079 ns at the top in
  sign-off with no ECO round, the stripe +0.367 ns and +0.106 ns after the
  flow's one ECO round, flat timing +0.367 ns and +0.076 ns.
- Both levels to GDS at their frozen outlines, the stripe at 56.30%
  utilization, and the top with its static drop at 0.54% (VDD) and 0.46%
  (VSS) against 0.85%.
- Equivalence with the RTL: the routed stripe and the routed top in
  functional and in capture mode, and the top's 13 units and glue one by
  one, each target with a planted fault that it must find
  (runs/equivalence_1_2.rst).
- The hand-off views with their manifest (`make handoff`).

Open:

- Nothing stands in `signoff/pending`.
- Sign-off's sum of the twelve bench runs came out at 61 s (stripe) and
  70 s (top) in S27 and T54, and 66 s and 68 s in S29 and T56, against
  45 s and 44 s in S22 and T50, well above its 40 s mark. Run in turn
  under the same load, release 1.3's bench took 56 and 53 s and release
  1.4's 57 and 57 s, about 5% more, in line with its 146,000 added cycles;
  the rest of the rise follows the machine's load (`runs/bench_1_4.rst`,
  Bench time).
- At a release the top's mutant 96 still survives, because only the top's
  second extra bench reaches it (below).
- Review rows O1, O5, O6 and O8 (`doc/design_review.rst`) name rules that
  release 1.4 left as they were: `out_prev_bad` after a frame that gave no
  output, what a BIST start or `rst_n` does to the frame whose last rows are
  still owed, the depth of the frame records under a long stall, and from
  which frame's registers `black` is taken for a frame's last rows.
- A readout that starts every frame while the update before it is still
  owed gets a learning update from every second frame, and nothing in
  `STATUS` shows it (review row O4).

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
  proof: 96 of 11,790 compare points in the stripe (the MAC lanes'
  `product` bits) and 7 of 15,336 at the top (the offset unit's
  `pass_mean`), in runs S27 and T54. The project's own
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
- The bench's time (Open, above) makes gate-level runs and mutants slow.
  Release 1.4 added about 1.8 million cycles to the top's extra bench, and
  about 27% of the twelve runs' cycles are the 240-line first frame that
  every configured run must send (runs/bench_time.rst).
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
- The clock gates of release 1.3 grew the top's clock tree by half (2,723
  cells in T54 against 1,682 in release 1.2's T38, since every gate has its
  own branches). Group 0's spread in shift is 0.66 ns at the slow corner
  (4.18 to 4.84 ns), well inside the 4 ns that the separation rule leaves.
  The top's hold buffers rose from 950 in T50 to 1,484 in T54, and where
  they were added was not looked into.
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
- Chain 0 shifts in one cycle fewer than its flop count, because the TAP's
  falling-edge `tdo` flop sits in it (`doc/clocking.rst`). Which chain
  holds it follows the stitching.
- The residual queue's overflow flag is reached by no run. `make
  prove-queue` (`formal/README.rst`) proves in two parts, under the input
  contract's assumptions, that it cannot be set while frames start with no
  offset pass owed (27 minutes, PASS), and `prove-queue-bad` fails as it
  must with a looser bound. For a frame that starts while a pass is owed,
  which the contract allows, a bound of 11 of 16 entries is argued, not
  proved. The join of the two parts is argued, not proved, which breach of
  the contract sets the flag is not known, and `make signoff` does not run
  the proof.

## Building

The project needs the installed `signoff` command (sign-off of every
level), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD,
Verilator and Python 3. The synthesis, layout and equivalence tools and
their settings are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, ECO rounds included until setup keeps 0.25 ns and hold 0.05 ns, `signoff run` on each level with `--record`, the hand-off views, the equivalence runs of both routed levels and of the top's units, and every own check on its real and its planted bad input; one uninterrupted run from a clean clone took 156 minutes with `SIGNOFF_JOBS=4` beside a CI run and the release bars (runs S29 and T56) |
| `make ci` | the checks of every landing (`.ci/run` calls it): model self-test, cases, bench, coverage and mutants at both levels, the four-state reset check, every run of the top's testbench in four states, the stripe through global placement with its constraint and floorplan checks, equivalence of that netlist with the RTL, and the early sign-off of both levels |
| `make place-stripe`, `make route-stripe`, `make final-stripe` | the stripe to placement, global route, GDS |
| `make eco-stripe`, `make eco-top` | an ECO round on a routed level, on the parasitics of the last sign-off run (`SIGNOFF_PARASITICS`, `TOP_SIGNOFF_PARASITICS`), in the constraints of one mode (`ECO_SDC`) |
| `make stripe-views`, `make stripe-final-views` | the stripe's abstract and timing views for the top, from global route or final |
| `make synth-top place-top route-top` | the top to placement and global route |
| `make final-top STRIPE_VIEWS=$PWD/build/tnr_stripe` | the top to GDS on the stripe's final views |
| `make handoff STRIPE_VIEWS=$PWD/build/tnr_stripe` | GDS, LEF, timing models, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make checks` | four-state reset, the top's testbench in four states (`check-bench-x`), hold buffer area and channel width, each with its planted bad input, and the testbench's exit status on a case with one expected word changed (`check-bench-status-bad`) |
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
