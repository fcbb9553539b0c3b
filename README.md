# Huai-TNR

Huai-TNR is the temporal noise-reduction block of a 320x240 thermal camera
ASIC. It removes column offsets from the readout's 14-bit stream, runs a
small convolutional network (two 3x3 layers, a gate, a blend with state kept
from the previous frame and a 1x1 output layer) in four image stripes, and
streams the result to the AGC block. It is built in IHP SG13G2 at 120 MHz as
one top level, `tnr_top`, and four copies of one hardened partition,
`tnr_stripe`, with 18 SRAM macros.

<img src="runs/tnr_stripe_final.png" width="300" alt="Routed tnr_stripe: the SRAM column on the west, the raw buffer in the north-east corner, the logic in the south and the passage">

The stripe as routed in run S6: bank 0, bank 1 and the feature buffer in a
column on the west, the raw buffer in the north-east corner, the main logic
below and the passage east of the column.

**Status: signed off at both levels, with review finding S3 still open.**
One uninterrupted `make signoff` from a clean clone of commit `4aeb2c3`
rebuilt both levels at the RTL freeze outline and ended with SIGNOFF PASS
on the stripe and on the top, the hand-off views, and every one of the
project's own checks passing on its real input and failing on its planted
one (117 minutes with `SIGNOFF_JOBS=4`). Its layouts are identical to
those of runs S6 and T13, whose figures stand below and in `runs/signoff.csv`. The RTL is frozen: a change
to it now needs a reason from a report, a review or a failing test.

## Targets and results

Slow corner 1.08 V, 125 C with 5% OCV and the specification's uncertainty;
hold at the fast corner too. Runs are in [runs/](runs/README.rst).

| target | specification | measured | from |
|---|---|---|---|
| stripe sign-off, all modes and corners | SIGNOFF PASS | PASS, 27 checks; setup +0.264 ns, hold +0.076 ns | run S6 |
| top sign-off, all modes and corners | SIGNOFF PASS | PASS, 29 checks; setup +0.771 ns, hold +0.068 ns | run T13 |
| flat timing across the hierarchy, every mode, slow and fast | met | setup +0.264 ns, hold +0.016 ns (func, fast), capture hold +0.029 ns | `make check-flat-timing`, S6 and T13 |
| throughput | at least 4.608 Mpix/s (60 Hz) | 4.942 Mpix/s over frames of 16 lines with the minimum blanking | bench `+test=workload`, runs S6 and T13 |
| stripe static IR drop, func | 0.6% at the workload's power | 0.065% at 27.2 mW | run S6 |
| top static IR drop, func | 1.0% at the workload's power | VDD 0.891%, VSS 0.745% at 149 mW | run T13 |
| shift IR per slot, group drawn within 20 ns | 0.6% stripe, 1.0% top, at 1 times | stripe 0.106%, top 0.439% (slots 1 and 4) | `make check-shift-ir`, S6 and T13 |
| adjacent shift clocks at their flops, every corner | at least 16 ns apart | 18.94 ns (slow), 19.38 ns (typical), 19.60 ns (fast) | `make check-shift-clocks`, S6 and T13 |
| stripe utilization | 56% | 56.2% in sign-off at the frozen outline | run S6 |
| channels between stripes | at most 40 um | 30.24, 29.76 and 30.24 um | `make check-channels`, T13 |
| hold buffers | under 10% of cell area | stripe 0.98%, top 1.81% at global route | `make check-hold-area`, S6 and T13 |
| memory BIST from the TAP on the final netlist | all 18 memories pass | 64 backgrounds in 328,360 CLK cycles, fail map 0, every memory's march seen at its pins | `make check-bist-netlist`, S6 and T13 |
| scan shift through every chain at the staggered clocks | every chain | all 20 chains and the stripe's 4, untimed and with delays at the slow and fast corners, `scan_phase` in every SCLK cycle | `make check-scan-shift`, S6 and T13 |
| four-state reset | no control output unknown after reset | 0 of 20,085 samples unknown (RTL, and the stripe's netlist) | `make check-reset-x` |
| coverage | 90% of lines and branches | stripe 98.7% and 97.9%; top 96.2% and 92.9% | runs S6, T13 |
| mutants | 85% of 30 and 70% of 20 caught | stripe 93.3% and 85.0%; top 86.7% and 85.0% | runs S6, T13 |
| stripe cells (plan 18,000) | within the locked ceiling | 17,681 at synthesis, 21,798 placed | run S6 |
| top cells, own logic (plan 13,000) | within the locked ceiling | 18,649 at synthesis, 25,156 placed | run T13 |

## RTL freeze and outlines

The RTL is frozen. The outlines follow from the signed-off stripe's final
cell area at 56% utilization (`doc/floorplan.rst`, RTL freeze outline):
the stripe is 1,100.16 x 1,318.32 um (347 rows, 56.1% from run S5's
area, 56.2% measured in S6), and the top 4,600 x 1,696 um, the least height
at which its north-most TopMetal2 VSS strap fits under the core.

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`),
  clocking, floorplan, integration notes and the review table.
- The bit-exact reference model (`model/`), with its own self-test.
- The full RTL of both levels (`rtl/`), and the testbench (`tb/tnr_tb.sv`),
  whose twelve runs all pass on the RTL, with benches of the top for
  test-mode clocking (`tb/tnr_scan_tb.sv`), four-state reset
  (`tb/tnr_reset_x_tb.sv`), scan shift (`tb/tnr_scan_shift_tb.sv`) and BIST
  on the netlist (`tb/tnr_bist_netlist_tb.sv`).
- Both levels to GDS at the frozen outlines, each with SIGNOFF PASS, and
  the hand-off views (`make handoff`).
- `make signoff`: both levels from a clean checkout, with ECO rounds on
  sign-off's parasitics in the mode of the worst miss, whole sign-off with
  `--record`, and the own checks on their real and planted bad inputs.
- The own checks: flat timing, shift clock separation, shift IR per slot,
  scan shift, BIST on the netlist, four-state reset, hold buffer area,
  channel width, and the floorplan and scan targets. Each fails on its
  planted bad input in `tests/cases/`.

Open (in `signoff/pending`):

- The output and the offset learning work from the INT8 pixel, so the low
  bits of the 14-bit image are lost (review case S3 in
  `doc/design_review.rst`).

Weaknesses found and listed, not mended:

- Mutant survivors that no run reaches yet: at the top, a stuck weight-swap
  bit of frame record 3, a group clock mux input in test mode, the reset of
  stripe 0's second retiming stage, the stripe's parameter commit counter,
  a BIST-enable guard target, the raw queue's `blocked` term and a frame
  record's shift enable; in the stripe, a BIST compare byte, one bit of the
  block sums, the wrappers' test-mode block, the state-read enable and the
  feature buffer's BIST address decode.
- The residual queue's overflow flag is not exercised by any run, since
  raw-buffer overflow comes first in every stream that could fill it.
- The netlist simulations (scan shift, BIST) are untimed with a 0.1 ns
  clock-to-output on every flop, or, for scan shift, timed with one delay
  per arc and no derates. Setup and hold rest on sign-off.
- The shift IR check takes random scan data (each scan flop toggling with
  probability 0.5 a cycle) as its activity, not the scan simulation's. The
  disabled memories still draw their Liberty input-pin power from random
  address and data (3.9 mW a stripe), which the check keeps in.
- The equivalence proof covers functional mode only, with `scan_en` and
  `test_mode` at 0.
- The stripe's `u_tail.*` registers are listed under `[[retimed]]` because
  sign-off's rtl check pairs them wrongly; equivalence proves them.
- Chain 1 shifts in 1,140 cycles for its 1,141 flops (runs T12 and T13), because the TAP's
  falling-edge `tdo` flop sits in it (`doc/clocking.rst`).

## Building

The project needs the installed `signoff` command (sign-off of every
level), OpenROAD-flow-scripts with the IHP SG13G2 platform, OpenROAD,
Verilator and Python 3. The synthesis, layout and equivalence tools and
their settings are described in [tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make signoff` | both levels from a clean checkout to GDS, ECO rounds included, `signoff run` on each level with `--record`, the hand-off views, and every own check on its real and its planted bad input; one uninterrupted run from a clean clone took 117 minutes with `SIGNOFF_JOBS=4` |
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

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed; the Makefile creates its target when it is missing.
