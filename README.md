# Huai-TNR

Huai-TNR is the temporal noise-reduction block of a 320x240 thermal camera
ASIC. It removes column offsets from the readout's 14-bit stream, runs a
small convolutional network (two 3x3 layers, a gate, a blend with state kept
from the previous frame and a 1x1 output layer) in four image stripes, and
streams the result to the AGC block. It is built in IHP SG13G2 at 120 MHz as
one top level, `tnr_top`, and four copies of one hardened partition,
`tnr_stripe`, with 18 SRAM macros.

<img src="runs/tnr_stripe_final.png" width="300" alt="Routed tnr_stripe: the SRAM column on the west, the raw buffer in the north-east corner, the logic in the south and the passage">

The stripe as routed in run S4: bank 0, bank 1 and the feature buffer in a
column on the west, the raw buffer in the north-east corner, the main logic
below and the passage east of the column.

**Status: not signed off.** Both levels are routed to GDS (runs S4 and T7).
The first full `signoff run` of the stripe is recorded in
[runs/](runs/README.rst) if it finished; the top's has not run.

## Targets and results

Slow corner 1.08 V, 125 C with 5% OCV and the specification's uncertainty;
hold at the fast corner. Runs are in [runs/](runs/README.rst).

| target | specification | measured | from |
|---|---|---|---|
| stripe setup and hold, func, routed | met | setup +0.273 ns, hold +0.064 ns (flow's extraction) | run S4 |
| top setup and hold, func, routed | met | setup +0.720 ns, hold +0.097 ns (flow's extraction, stripe by its views) | run T7 |
| stripe setup, func, at placement | within about 5% of the period (-0.42 ns) | +0.331 ns | run S2, commit `247346f` |
| top setup, func, at placement | within about 5% of the period (-0.42 ns) | +0.992 ns | run T5 |
| router violations after detailed route | none | 0 at both levels | runs S4, T7 |
| throughput | at least 4.608 Mpix/s (60 Hz) | 4.942 Mpix/s over frames of 16 lines with the minimum blanking | bench `+test=workload`, commit `85411fc` |
| stripe utilization | 56% | 56.7% | runs S2, S3 |
| channels between stripes | at most 40 um | 30 um | run T5 |
| stripe cells (plan 18,000) | within the locked ceiling | 17,685 | synthesis, commit `47a7342` |
| top cells, own logic (plan 13,000) | within the locked ceiling | 18,655 | synthesis, run T5 |
| memory BIST | passes from the TAP on the final netlist | RTL: a full run of 64 backgrounds in 328,386 cycles, fail map 0; final netlist not run | bench `+test=reset_both` |
| adjacent shift clocks at their flops | at least 16 ns apart | not measured | |
| static IR drop, func and shift per slot | 2% at 1.25 times the power (1.0% top, 0.6% stripe at 1 times) | not measured | |
| hold buffers | under 10% of cell area | stripe 0.73% (251 buffers), top 1.84% (703), at global route | `make check-hold-area`, runs S2, T5 |

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  clocking, floorplan, integration notes and the review table.
- The bit-exact reference model (`model/`), with its own self-test.
- The full RTL of both levels (`rtl/`), and the testbench (`tb/tnr_tb.sv`),
  whose twelve runs all pass on the RTL in about 26 s, with a second bench
  of the top for test-mode clocking (`tb/tnr_scan_tb.sv`).
- Mutants at both levels, in CI: the stripe passes, and the top catches
  26 of 30 and 17 of 20 in control logic. The survivors are listed below.
- Constraints for func, bist, shift and capture at both levels
  (`constraints/`), and the sign-off configurations (`signoff/`).
- The stripe's floorplan, power grid, scan insertion, clock tree and routing
  (`flow/`), with the floorplan check.

Open (each in `signoff/pending` where sign-off judges it):

- No full sign-off of the top has run, and the stripe's (see runs/) is the
  first; every miss it finds is the next work.
- Of the project's own checks beside sign-off, the four-state reset
  simulation, hold buffer area and channel width are written and pass
  (`make checks`). Flat timing, the scan shift simulation through every
  chain, BIST on the final netlist, shift clock separation and shift IR per
  slot are not written yet.
- Coverage is not yet in CI, and RTL freeze has not been declared.
- The output and the offset learning work from the INT8 pixel, so the low
  bits of the 14-bit image are lost (review case S3 in
  `doc/design_review.rst`).
- Mutant survivors that no run reaches yet: at the top, a stuck weight-swap
  bit of frame record 3, a group clock mux input in test mode, the reset of
  stripe 0's second retiming stage, the stripe's parameter commit counter,
  a BIST-enable guard target, the raw queue's `blocked` term and a frame
  record's shift enable; in the stripe, a BIST compare byte, one bit of the
  block sums, the wrappers' test-mode block, the state-read enable and the
  feature buffer's BIST address decode.
- The residual queue's overflow flag is not exercised by any run, since
  raw-buffer overflow comes first in every stream that could fill it.

## Building

The project needs the installed `signoff` command (sign-off of every
level), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD,
Verilator and Python 3. The synthesis, layout and equivalence tools and
their settings are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the checks of every landing (`.ci/run` calls it): model self-test, cases, bench, coverage and mutants at both levels, the four-state reset check, the stripe through global placement with its constraint and floorplan checks, equivalence of that netlist with the RTL, and the early sign-off of both levels |
| `make place-stripe`, `make route-stripe`, `make final-stripe` | the stripe to placement, global route, GDS |
| `make stripe-views` | the stripe's abstract and timing views for the top |
| `make synth-top place-top route-top` | the top to placement and global route |
| `make stripe-final-views final-top STRIPE_VIEWS=$PWD/build/tnr_stripe` | the top to GDS on the stripe's final views |
| `make checks` | the own checks: four-state reset, hold buffer area, channel width, each with its planted bad input |
| `make check-floorplan` | the floorplan and scan targets of the placed stripe |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed; the Makefile creates its target when it is missing.
