# Huai-TNR

Huai-TNR is the temporal noise-reduction block of a 320x240 thermal camera
ASIC. It removes column offsets from the readout's 14-bit stream, runs a
small convolutional network (two 3x3 layers, a gate, a blend with state kept
from the previous frame and a 1x1 output layer) in four image stripes, and
streams the result to the AGC block. It is built in IHP SG13G2 at 120 MHz as
one top level, `tnr_top`, and four copies of one hardened partition,
`tnr_stripe`, with 18 SRAM macros.

<img src="runs/tnr_stripe_final.png" width="300" alt="Routed tnr_stripe: the SRAM column on the west, the raw buffer in the north-east corner, the logic in the south and the passage">

The stripe as routed in run S5: bank 0, bank 1 and the feature buffer in a
column on the west, the raw buffer in the north-east corner, the main logic
below and the passage east of the column.

**Status: the stripe signs off; the top does not.** `signoff run` on the
stripe (run S5, after one ECO round) ends in SIGNOFF PASS, with its figures
recorded in `runs/signoff.csv`. The top is routed to GDS (run T8), and its
first whole sign-off (on run T7) passed 25 checks and failed antenna (fixed
in T8), DRC, LVS and levels; its open items are in `signoff/pending`. The
whole design is therefore not signed off.

## Targets and results

Slow corner 1.08 V, 125 C with 5% OCV and the specification's uncertainty;
hold at the fast corner. Runs are in [runs/](runs/README.rst).

| target | specification | measured | from |
|---|---|---|---|
| stripe sign-off, all modes and corners | SIGNOFF PASS | PASS, 28 checks; setup +0.352 ns, hold +0.066 ns | run S5, commit `67301ba` |
| top setup and hold, all modes and corners | met | setup +0.476 ns; one removal check 0.012 ns short in capture at the fast corner | run T8, sign-off `--only slack` |
| top sign-off | SIGNOFF PASS | FAIL: DRC (pin shapes off grid), LVS and levels waiting for the stripe, IR feed points open | top's whole run on T7 |
| throughput | at least 4.608 Mpix/s (60 Hz) | 4.942 Mpix/s over frames of 16 lines with the minimum blanking | bench `+test=workload`, recorded in run S5 |
| stripe static IR drop, func | 0.6% at the workload's power | 0.052% at 28.0 mW | run S5 |
| top static IR drop, func and shift per slot | 1.0% at the workload's power, shift per slot at 1.25 times | not judged (feed points off the grid); shift IR not measured | |
| stripe utilization | 56% | 56.7% in the flow, 57.7% in sign-off (with the ECO's buffers) | runs S4, S5 |
| channels between stripes | at most 40 um | 30.24, 29.76 and 30.24 um | `make check-channels`, run T5 |
| hold buffers | under 10% of cell area | stripe 0.73%, top 1.84% at global route | `make check-hold-area`, runs S2, T5 |
| coverage | 90% of lines and branches | stripe 98.7% and 97.9%; top 96.1% and 92.6% by the main bench | run S5; top `--only coverage` |
| mutants | 26 of 30 and 14 of 20 caught | stripe 93.3% and 85.0%; top 26 of 30 and 17 of 20 | run S5; top `--only mutants` |
| stripe cells (plan 18,000) | within the locked ceiling | 17,681 | run S5 |
| top cells, own logic (plan 13,000) | within the locked ceiling | 18,655 | synthesis, run T5 |
| memory BIST | passes from the TAP on the final netlist | RTL: a full run of 64 backgrounds in 328,386 cycles, fail map 0; final netlist not run | bench `+test=reset_both` |
| adjacent shift clocks at their flops | at least 16 ns apart | not measured | |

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

- The top's sign-off misses in `signoff/pending`: the IR feed points, a
  12 ps removal miss after the new SCLK tree, 13,312 DRC markers of pin
  shapes off the 5 nm grid, and LVS and levels, which need the top's next
  run now that the stripe has passed on the same GDS.
- Of the project's own checks beside sign-off, the four-state reset
  simulation, hold buffer area and channel width are written and pass
  (`make checks`). Flat timing, the scan shift simulation through every
  chain, BIST on the final netlist, shift clock separation and shift IR per
  slot are not written yet.
- RTL freeze has not been declared.
- `make signoff` runs only the stripe's sign-off. It does not yet rebuild
  every level from a clean checkout with the ECO rounds and then sign off
  both. The stripe's ECO reads the parasitics of the sign-off run before it:
  run S5 took `make final-stripe`, a whole sign-off run, then three rounds of
  `make eco-stripe` with a sign-off run after each. Without those parasitics
  the ECO repairs on estimates.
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
