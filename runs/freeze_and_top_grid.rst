Top ECO, top power grid and the RTL freeze outline (T9, T10)
============================================================

T9: ECO of the top and its whole sign-off
-----------------------------------------

Run T8 missed one removal check after its new SCLK tree::

    rst_n to u_rst_port.stage1$_DFF_PN0_/RESET_B, capture mode, fast corner,
    -0.012 ns, 2 of 2225 endpoints

The reset port reaches the synchronizer's two flops through two buffers,
while SCLK reaches them late in the tree (1.446 ns against a mean of
1.307 ns, which sets the input delay). The new ECO stage of the top
(``make eco-top``) repairs the routed database in capture mode on
sign-off's parasitics. It added 12 delay buffers and 2 buffers, touched
56 nets, and the router's timing of the result moved from -0.031 to
+0.075 ns on that path.

The whole sign-off of T9 (``signoff run signoff/tnr_top.toml --record``,
about 20 minutes at ``-j 6``) passed 24 checks. Slack now passes in every mode and
corner (setup +0.476 ns, hold +0.0065 ns at an SRAM BIST data pin). DRC,
LVS and levels pass, because the stripe's passing run on the same GDS now
exists: the stripe is judged as a black box and its kit memories with it.
Two checks failed on the design::

    fail drop/VDD: 1.4354 % (at most 1), 17.2 mV at u_stripe2 (2860.24, 996.944)
    fail drop/VSS: 1.3086 % (at most 1), 15.7 mV at u_stripe0 (599.92, 996.725)
    fail slew/func/typ_1p20V_25C: 226.69 ps (at most 150),
         u_offset.rdata_q[51]$_DFF_P_/CLK; 3 of 4573 pins over

The other failures were pending rows that no longer failed (slack, drc,
lvs, levels, record), and those rows are gone.

Top IR drop
-----------

Sign-off feeds each rail at five points of 5 x 5 um, and T9's TopMetal2
straps were 5 um wide. The IR report gave an average drop of 9.6 mV
against a worst of 17.2 mV on VDD, so most of the drop is shared by the
whole die and lies between the feed points and the grid, not inside the
stripes. A one-dimensional estimate of a north tap that feeds 767 um of
strap each way gives 14 mV at 5 um (:doc:`../doc/floorplan`, power grid).

The fix widens the TopMetal2 straps to 20 um, a VDD strap every 100 um from
20 um above the south edge and a VSS strap 50 um above each. The special
edge straps of T8 go, and the taps sit on the grid straps nearest the edges.
Run T10 tried this grid on the frozen stripe outline with the stripe views
of the first trial of ``make signoff`` (4,600 x 1,704 um, no ECO). Its
``--only ir`` ran in a scratch folder and counted 39.5 mW, the top's own
cells without the stripes, so its 0.295% is not a figure of the design.
The whole sign-off of run T11 (the same grid at 4,600 x 1,696 um, 149 mW)
gives the real one:

.. list-table::
   :header-rows: 1

   * - sign-off, ir
     - T9 (5 um straps, 151 mW)
     - T11 (20 um straps, 149 mW)
   * - VDD
     - 1.435% (17.2 mV)
     - 0.891% (10.7 mV at ``u_stripe2``)
   * - VSS
     - 1.309% (15.7 mV)
     - 0.745% (8.94 mV at ``u_stripe3``)

Both now pass the top's 1.0%, VDD with 0.11 points to spare. The worst
point has moved from the feed points to the middle of the stripes, where
the current reaches the stripes' pins from the TopMetal2 straps.

``--only clocks`` on T10 passed all 35 items, so the three clock pins over
150 ps at the typical corner belong to T8 and T9's SCLK tree and ECO, not
to the design. No run separated the two causes.

RTL freeze outline
------------------

The RTL is frozen from here on. The outlines come from the final cell area
of the signed-off stripe (run S5: 383,285 um2 of cells, 421,512 um2 of
macros) at 56% utilization, as :doc:`../doc/floorplan` derives them:

.. list-table::
   :header-rows: 1

   * - level
     - before (S1 to S5, T5 to T9)
     - RTL freeze
   * - stripe die
     - 1,100.16 x 1,280.52 um, 57.7% at S5
     - 1,100.16 x 1,318.32 um, 347 rows, 56.1% from S5's area
   * - top die
     - 4,600 x 1,650 um
     - 4,600 x 1,696 um

S6, T11 and T12: both levels at the RTL freeze outline
-------------------------------------------------------

These runs come from ``make signoff`` in a clean clone of the repository
with ``build/`` empty. The first trial ran its ECO rounds on estimated
parasitics, because the timing runs could not write their logs into a
missing folder, and the rounds took the stripe's setup slack from +0.545 to
+0.317 ns. The script now makes the folder and stops when a timing run
leaves no report. The second trial's stripe needed two ECO rounds::

    round 1: fail slew/func/slow_1p08V_125C: 6 pins over; worst _27419_/B 2.965 ns (at most 2.507)
    round 2: fail setup/func/slow_1p08V_125C: -0.048234 ns, u_state.flush7_bank$_DFF_P_/Q
             to u_state.sum_data[31]$_DFF_P_/D; 1 of 7377 endpoints
    round 3: slack and electrical pass

and its whole sign-off (run S6) ended in SIGNOFF PASS. The top's first
whole run (T11) failed only DRC::

    fail rule/TM2.bR: 8 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least
         one line is wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um'
         at (3612.98, 308.50) in tnr_top, (2951.78, 331.50) in tnr_top, ...

Signal wires on TopMetal2 ran 2 um from the new 20 um straps. The top now
puts a blockage 3 um wider than each strap on both sides ahead of global
route (``flow/tnr_top/strap_keepout.tcl``, 34 blockages). Its layout was
rebuilt with it and passed timing without an ECO round. The whole
sign-off of run T12 ended in SIGNOFF PASS. The last steps of the script (the
top's ECO rounds and whole run) were run by hand with its own commands,
because the trial's checkout still listed the pending rows that T9 had
retired, and sign-off fails a pending row that nothing fails.

.. list-table::
   :header-rows: 1

   * - figure
     - S6 (stripe)
     - T12 (top)
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - setup, worst over modes and corners
     - +0.264 ns
     - +0.777 ns
   * - hold, worst
     - +0.076 ns
     - +0.018 ns (removal of ``trst_n`` in capture, fast)
   * - static IR drop at the workload's power
     - 0.065% (limit 0.6%)
     - 0.891% VDD, 0.744% VSS (limit 1.0%)
   * - utilization, sign-off
     - 56.2%
     -
   * - placed cells, cell area
     - 21,798, 384,611 um2
     - 25,169, 471,060 um2
   * - DRC, router violations
     - 0, 0
     - 0, 0

The own checks on the same netlists, parasitics and layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - shift clock separation
     - pass: at least 18.94 ns (groups 1 to 2, slow), 19.38 typical, 19.60 fast
   * - shift IR per slot, at 1 times
     - pass: stripe 0.106% (limit 0.6%), top 0.439% in slots 1 and 4 (limit 1.0%)
   * - flat timing
     - fail: hold at input ports only, ``trst_n``, ``tms`` and ``tdi`` in capture
       (-0.064 ns fast, 24 endpoints) and ``scan_in[1]`` in func (-0.007 ns fast)
   * - scan shift, all 20 chains and the stripe's 4
     - pass, untimed and with delays at the slow and fast corners;
       ``scan_phase`` right in all 23,831 samples
   * - memory BIST from the TAP on the flat netlist
     - pass: 64 backgrounds, done after 328,360 CLK cycles, fail map 0,
       18 memories reached (15 minutes)
   * - four-state reset, hold buffer area, channels, floorplan
     - pass: hold buffers 0.98% (stripe) and 1.83% (top), channels 30.24 um
   * - each check on its planted bad input
     - fails as it must (skip-flop, clock-select and late-clock cases of
       the scan shift, a stuck SRAM read bit, bunched supply taps, a late
       shift clock, a larger hold uncertainty, a flipped bank, a padded
       hold area, swapped stripes, a reset taken out)

The scan shift bench first failed at the slow corner on every netlist it
was given, T8's included::

    FAIL  scan-shift slow scan_phase 4766 of 23831 samples wrong, first
          start of shift step 0: 0, expected 1

It read ``scan_phase`` 5 ns after SCLK rose, but the output's budget of
4.0 ns promises the value only from 16 ns into the cycle, and with the slow
corner's delays it changed at about 5 ns. The bench now reads it at 16 and
19 ns. The skip-flop case also had to change, because on T12's chain order
it left two scan inputs on one output and the chain counter then missed a
second flop.

Every flat miss starts at an input port. The ports' budgets reference the
mean clock arrival at the registers (``at_mean_arrival``). In the flat run
those registers include the stripes', whose clock arrives earlier than the
top's TAP and offset registers, so the port's data arrives earlier against
the same capture clock. The top's own sign-off times the same paths with
its own registers as the reference and passes them (+0.018 ns and
+0.024 ns). A query of all flat hold misses in capture and func at the fast
corner found no path that starts at a register. The miss stays listed in
``signoff/pending``.

T13: delay cells behind the TAP and scan inputs
-----------------------------------------------

Flat timing of S6 and T12 failed at input ports only. The ports' budgets
reference the mean clock arrival at the registers (``at_mean_arrival``). In
the flat run that mean includes the stripes' registers, whose clock comes
earlier than the top's TAP and offset registers, so the data from the port
arrives earlier against the same capture clock. The top's own sign-off
passed the same paths, but only by 18 ps (removal of ``trst_n`` in capture).
A query of every flat hold miss found none that starts at a register.

These inputs change on TCK or a shift clock, so the top's post-tree step
now puts one delay cell (``sg13g2_dlygate4sd2_1``, about 0.2 ns at the fast
corner) behind each of ``trst_n``, ``tms``, ``tdi`` and ``scan_in[3:0]``,
and keeps it from repair, which had taken the first three out again in a
trial. Run T13 is the top rebuilt with them, on the views of S6; its timing
passed without an ECO round.

.. list-table::
   :header-rows: 1

   * - fast corner
     - T12
     - T13
   * - top sign-off, worst hold over the modes
     - +0.018 ns (removal of ``trst_n``, capture)
     - +0.068 ns (an SRAM BIST data pin, func)
   * - flat timing, capture, hold
     - -0.064 ns, 24 endpoints
     - +0.029 ns
   * - flat timing, func, hold
     - -0.007 ns, 1 endpoint
     - +0.016 ns
   * - top sign-off, setup (slow)
     - +0.777 ns
     - +0.771 ns

The whole sign-off of T13 ended in SIGNOFF PASS with 29 checks, and
``make check-flat-timing`` passes in every mode at both corners, so its
pending row is gone. The other own checks were run again on T13's netlists
and layout (below).

One uninterrupted make signoff
------------------------------

``make signoff`` then ran once without a stop in a fresh clone of commit
``4aeb2c3`` (no ``build/`` link, an empty HOME, ``SIGNOFF_JOBS=4``) and
ended after 117 minutes with::

    SIGNOFF PASS tnr_stripe: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tnr_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS  every level and every own check

The stripe needed the same two ECO rounds as S6 and the top none. Both
runs' figures are identical to S6 and T13 (setup +0.2638 and +0.7708 ns,
hold +0.0758 and +0.0683 ns, the same cell areas and IR drops), and the
``runs/signoff.csv`` that they wrote equals the committed one. Every own
check passed on its real input and failed on its planted one. Lock reads
N/A in a clone outside the project's own folder, since the locked limits
are not beside it there; the checkout in its own folder passes lock.
