Stripe area at its cause (release 1.1)
======================================

Release 1.0's routed stripe (run S11) held 409,984 um2 of standard cells
beside 421,512 um2 of macros in a core of 1,435,481 um2, 57.9% against the
specification's 56%. The outline was fixed at run S5 with 383,285 um2 of
cells, and the S3 change (about 400 flops of full-precision path in the
tail and the state unit) added the rest. Release 1.1 must bring the routed
stripe below 56.5%, that is below 389,534 um2 of cells, at the same
outline.

The tables come from ``make area-table``: by kind of cell, from the
instances of each saved stage of the layout, and by RTL module, from a
synthesis that keeps every module and is used for this table alone.

Where the area goes
-------------------

Standard-cell area (um2) of S11 by kind of cell and stage. Registers are
the flops, which the floorplan stage turns into scan flops. Clock tree,
hold, design repair (slew, load and fan-out buffers, port buffers) and
timing repair (rebuffering and remapping) are told apart by the names that
the router gives the cells; logic is everything else, resized in place.

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - floorplan
     - placed
     - clock tree
     - global route
     - final (after ECO)
   * - registers
     - 176,610
     - 228,879
     - 228,879
     - 228,892
     - 228,892
     - 228,892
   * - tie cells
     - 15
     - 22,811
     - 5,349
     - 5,349
     - 5,349
     - 5,349
   * - clock tree
     - 0
     - 0
     - 0
     - 12,474
     - 12,474
     - 12,474
   * - hold
     - 0
     - 127
     - 127
     - 1,878
     - 2,622
     - 2,861
   * - design repair
     - 0
     - 0
     - 16,575
     - 11,910
     - 13,046
     - 13,274
   * - timing repair
     - 0
     - 3,219
     - 3,030
     - 7,737
     - 7,350
     - 7,343
   * - logic
     - 147,246
     - 143,281
     - 143,261
     - 139,859
     - 139,816
     - 139,790
   * - total
     - 323,871
     - 398,317
     - 397,221
     - 408,098
     - 409,548
     - 409,984

The registers are 56% of the cells: 3,605 flops at 49.0 um2, which scan
makes 63.5 um2 (52,300 um2 for scan alone). No antenna diode and no tap
cell is placed. The floorplan's one-tie-a-load is merged to 729 ties at
placement, 352 of them on single macro pins.

By RTL module, at synthesis (um2, macros taken out of the wrappers; cells
and flops of release 1.1 count a unit with the modules inside it):

.. list-table::
   :header-rows: 1

   * - module
     - release 1.0, um2
     - release 1.1, um2
     - release 1.1, cells
     - flops
   * - MAC lanes (8)
     - 95,146
     - 90,323
     - 6,447
     - 696
   * - tail: gate, blend, output layer, full-precision output
     - 95,099
     - 82,690
     - 3,909
     - 1,152
   * - stripe level: command and window registers, parameters, operand selects
     - 57,494
     - 48,829
     - 1,763
     - 827
   * - state unit, with the pixel pairs and block sums
     - 32,830
     - 30,666
     - 1,268
     - 481
   * - raw buffer logic
     - 17,935
     - 13,881
     - 407
     - 259
   * - feature buffer logic
     - 11,758
     - 10,541
     - 377
     - 188
   * - BIST compare (4) and memory wrappers (4)
     - 13,881
     - 14,142
     - 1,230
     - inside the units
   * - clock gates
     - 0
     - 1,943
     - 63
     - 0

Of the 1,152 tail flops and 481 of the state unit, about 390 are the S3
path (``full_pixel``, ``x_q``, ``estimate9``, ``level10``, ``gap10``, the
context's 14-bit pixels, the residual outputs, the pixel pairs).

Cause
-----

IHP's flops have no load enable, so each of the 1,749 registers that load
only on some cycles (the tail's context entries, the parameters, the raw
write queue, the accumulators and results, the pending conv1 result and
the state unit's pair, sum and mean registers) had a multiplexer in front
of it, an a22oi and an inverter of 16.3 um2, 28,500 um2 in all. The
enables then fanned out to up to 256 flops, and part of the 16,575 um2 of
design repair at placement buffered them. The specification asks for
clock gating throughout, and the stripe had none.

Three attempts at the flow's settings came first, each judged at global
route against S11 (409,548 um2, setup +0.80 ns at the slow corner):

.. list-table::
   :header-rows: 1

   * - attempt
     - cells at global route
     - setup, slow
     - result
   * - area-oriented mapping (``-goal area``)
     - 409,548 um2
     - +0.80 ns
     - the same netlist: with the clock met, synthesis keeps its balanced build
   * - slew and load repair margins 0 instead of 20%
     - 412,774 um2
     - +0.58 ns
     - more area, because timing repair then works on slower edges
   * - clock tree leaves on ``sg13g2_buf_2`` instead of ``buf_4``
     - 408,991 um2
     - +0.54 ns
     - 2,300 um2 less after the tree, 600 um2 after timing repair

Fix
---

Every stripe data register with a load enable now takes its clock from a
latch-based gate (``tnr_clock_gate``) whose test enable is ``scan_en``
(the clocking document, Clock gates in the stripe). 63 gates replace 1,705
multiplexers, and 44 flops of small control keep theirs. Synthesis fell
from 19,327 cells and 323,871 um2 to 15,433 cells and 292,905 um2, with the
same 3,605 registers. The bench passes on the new RTL with release 1.0's
figures. Because registers that several gated clocks load became
generate-local with new names, the equivalence check against the release 1.0 RTL ends
inconclusive (exit 2, 1,875 registers without a partner), so the
equivalence with release 1.0 rests on the locked bench at both levels; the
new netlist is proved equal to the new RTL.

The first gated layout came out of the flow with setup +0.116 ns in
sign-off, below the 0.25 ns (3% of the period) kept since this release.
The stripe's flow now repairs setup to a 0.3 ns margin, the ECO rounds
repair to 0.3 ns setup and 0.06 ns hold, and ``make signoff`` goes on with
ECO rounds until sign-off shows setup of at least 0.25 ns and hold of at
least 0.05 ns in every mode and corner. That test failed on the first
gated layout (setup 0.116 ns in func and bist) and passed on the next.

Run S12 (``make signoff`` from a clean clone of ``338db52``) built this
stripe and was stopped by a machine restart during the stripe's sign-off.
Runs S13 and S14 built it again from later commits with the same build
inputs and gave the same databases. By kind of cell (um2, then cells):

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - floorplan
     - placed
     - clock tree
     - global route
     - final (after ECO)
   * - registers
     - 176,610 / 3,605
     - 228,879 / 3,605
     - 228,879 / 3,605
     - 228,921 / 3,605
     - 228,907 / 3,605
     - 228,907 / 3,605
   * - clock gates
     - 1,943 / 63
     - 1,943 / 63
     - 1,943 / 63
     - 1,943 / 63
     - 1,943 / 63
     - 1,943 / 63
   * - tie cells
     - 15 / 2
     - 22,861 / 3,150
     - 5,320 / 733
     - 5,320 / 733
     - 5,320 / 733
     - 5,320 / 733
   * - clock tree
     - 0
     - 0
     - 0
     - 14,591 / 1,444
     - 14,591 / 1,444
     - 14,591 / 1,444
   * - hold
     - 0
     - 0
     - 0
     - 1,751 / 159
     - 3,179 / 294
     - 5,806 / 655
   * - design repair
     - 0
     - 0
     - 15,150 / 1,845
     - 11,146 / 1,335
     - 12,311 / 1,393
     - 12,538 / 1,410
   * - timing repair
     - 0
     - 2,379 / 337
     - 2,168 / 337
     - 7,639 / 993
     - 7,778 / 1,064
     - 7,775 / 1,064
   * - antenna diodes
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5 / 1
   * - logic
     - 114,337 / 11,759
     - 112,045 / 11,518
     - 111,936 / 11,514
     - 109,448 / 11,195
     - 109,229 / 11,186
     - 109,227 / 11,186
   * - total
     - 292,905 / 15,429
     - 368,107 / 18,673
     - 365,397 / 18,097
     - 380,759 / 19,527
     - 383,258 / 19,782
     - 386,112 / 20,161

The logic fell by 30,600 um2 and design repair by 700 um2. The clock tree
grew by 2,100 um2 for the branches behind the gates, and hold by 2,900 um2,
most of it from the ECO round's 0.06 ns hold margin. The routed stripe is
at 386,112 um2, 56.26%, 3,400 um2 below the 56.5% line.

The floorplan check now fails at 56.5% (window 54% to below 56.5%, at
placement), and on its planted input, padded to S11's 409,984 um2, it
reports ``FAIL utilization 57.92%``. Sign-off holds the routed stripe's own
``utilisation_pct`` below 56.5% as a goal.

The top's own logic
-------------------

The top's RTL was not changed. Its 20,004 cells at synthesis (608,601 um2
with its two macros) stand against the plan's 13,000. By module at
synthesis, in the same way as the stripe's:

.. list-table::
   :header-rows: 1

   * - module
     - um2
     - cells
     - flops
   * - offset unit (residual sums, queue, learning update)
     - 144,104
     - 8,529
     - 1,690
   * - output FIFO
     - 101,977
     - 5,418
     - 1,356
   * - input parser
     - 28,356
     - 1,542
     - 371
   * - sequencer
     - 28,148
     - 1,410
     - 388
   * - frame table
     - 11,790
     - 591
     - 166
   * - write pipe, with the INT8 conversion
     - 14,016
     - 549
     - 223
   * - weight unit
     - 7,704
     - 167
     - 155
   * - BIST controller, fan-out and compares
     - 17,314
     - 919
     - 196
   * - memory wrappers (2), without the macros
     - 3,224 (both with macros: 246,506)
     - 320
     - 6
   * - TAP, synchronizers, scan clocks, status and the top level
     - 8,554
     - 581
     - 91

By kind of cell and stage, run T19 (um2, then cells):

.. list-table::
   :header-rows: 1

   * - kind
     - synthesis
     - floorplan
     - placed
     - clock tree
     - global route
     - final (after ECO)
   * - registers
     - 227,524 / 4,644
     - 294,896 / 4,644
     - 294,914 / 4,644
     - 294,963 / 4,644
     - 294,963 / 4,644
     - 294,963 / 4,644
   * - clock gates
     - 154 / 5
     - 154 / 5
     - 154 / 5
     - 154 / 5
     - 154 / 5
     - 154 / 5
   * - tie cells
     - 15 / 2
     - 18,870 / 2,600
     - 4,137 / 570
     - 4,137 / 570
     - 4,195 / 578
     - 4,195 / 578
   * - clock tree
     - 0
     - 0
     - 0
     - 18,242 / 1,263
     - 18,242 / 1,263
     - 18,242 / 1,263
   * - hold
     - 0
     - 40 / 3
     - 0
     - 5,307 / 408
     - 12,332 / 1,052
     - 13,586 / 1,220
   * - design repair
     - 0
     - 0
     - 3,571 / 466
     - 4,373 / 549
     - 4,961 / 628
     - 5,037 / 638
   * - timing repair
     - 0
     - 5,387 / 754
     - 33,906 / 4,653
     - 32,490 / 4,653
     - 32,207 / 4,623
     - 32,405 / 4,645
   * - antenna diodes
     - 0
     - 0
     - 0
     - 0
     - 4,681 / 860
     - 4,752 / 873
   * - logic
     - 137,625 / 15,353
     - 132,417 / 14,851
     - 122,229 / 13,487
     - 121,926 / 13,487
     - 121,926 / 13,487
     - 121,828 / 13,487
   * - total
     - 365,318 / 20,004
     - 451,764 / 22,857
     - 458,911 / 23,825
     - 481,593 / 25,579
     - 493,662 / 27,140
     - 495,162 / 27,353

The offset unit and the output FIFO hold 66% of the top's flops, and the
flops are 60% of its final area. Timing repair at placement (4,653
rebuffer and remap cells, 33,906 um2) is the second item, and its paths
were not traced in this release. The top
has no utilization target, and moving the FIFO into an SRAM would change
the architecture and need its own review, so both stay listed, not
changed, in this release.
