Flat timing: the top's port reference
=====================================

The SDCs give every port budget against the mean clock arrival at the
registers (``at_mean_arrival``). The top's sign-off sees each stripe as a
block, so that mean covers only the top's own registers, and a shift clock
that reaches no register of the top (``shift_clk1`` to ``shift_clk4``) gets
no reference pin, so its ports count from the clock's edge. The flat check
linked the stripes' netlists, so its mean also covered the stripes'
registers. Their CLK comes earlier than the top's, which moved the port
budgets earlier by up to 0.25 ns.

A shift in either direction makes two of the four port checks optimistic.
With the earlier reference, input setup and output hold came out too good,
so the difference was not on the safe side. ``scripts/check_flat_timing.tcl``
now narrows the arrival procedure's sinks to the top's registers each time an SDC
sources it, and fails if no SDC did. Every session also prints both means
for each clock, the reference pin it took and the worst slack from input
ports and to output ports. A scratch copy of the check also printed the
flat arrival of the pin that the top's sign-off took
(``timing/MODE/CORNER/effective.sdc`` of the T13 sign-off run). It equals
the new reference to 1 ps in every mode and corner.

Both runs are on the build of commit ``4aeb2c3`` (runs S6 and T13, from the
uninterrupted ``make signoff``). The "before" figures come from that scratch
copy with the narrowing taken out, and the "after" figures from
``make check-flat-timing`` at ``f9f6ebe``. Means and slacks are in ns.

.. list-table:: Reference clocks that moved
   :header-rows: 1

   * - mode, corner
     - clock
     - all registers' mean
     - top's own mean
   * - func and bist, slow
     - clk
     - 4.053
     - 4.302
   * - func and bist, fast
     - clk
     - 1.671
     - 1.774
   * - capture, slow
     - sclk
     - 4.203
     - 4.388
   * - capture, fast
     - sclk
     - 1.731
     - 1.809
   * - shift, slow
     - shift_clk1 to 4
     - 4.091 to 4.371
     - none (the clock's edge)
   * - shift, fast
     - shift_clk1 to 4
     - 1.681 to 1.806
     - none (the clock's edge)

The other references are the same both ways: tck (1.498 slow, 0.584 fast),
sclk in func and shift (4.311, 1.791) and shift_clk0 (4.514, 1.864).

.. list-table:: Worst port slack, before and after
   :header-rows: 1

   * - mode, corner
     - input setup
     - output setup
     - input hold
     - output hold
   * - func and bist, slow
     - 2.232, 1.971
     - 1.126, 1.386
     - 0.137, 0.373
     - 0.671, 0.589
   * - func and bist, fast
     - 3.269, 3.161
     - 2.762, 2.915
     - 0.016, 0.114
     - 0.243, 0.190
   * - capture, slow
     - 3.593, 3.383
     - 4.127, 4.357
     - 0.174, 0.334
     - 0.599, 0.588
   * - capture, fast
     - 4.691, 4.601
     - 4.868, 4.968
     - 0.029, 0.096
     - 0.204, 0.181
   * - shift, slow
     - 84.406, 84.406
     - 13.749, 13.749
     - 10.353, 7.306
     - 0.588, 0.588
   * - shift, fast
     - 86.055, 86.067
     - 14.733, 14.733
     - 10.105, 8.802
     - 0.197, 0.197

The check passes in every mode at both corners. Its worst hold is now
+0.068 ns in func and bist at the fast corner, at an SRAM's BIST data pin
in the top, which also limits the top's own sign-off. Before, it was
+0.016 ns at ``scan_in[2]``. In capture at the fast corner the worst hold is
+0.096 ns, where it was +0.029 ns. From the func session at the slow corner::

    PASS  flat-timing func/slow  setup 0.264 ns, hold 0.192 ns, tns 0.000/0.000 ns, failing ends 0/0, unclocked 0, unconstrained 0
          reference clk        top's mean 4.302, all registers' mean 4.053, reference u_parser.ww_data[30]$_DFFE_PP0P_/CLK at 4.302 ns
          ports setup in    1.971 ns  out_ready -> u_output.offer_sel$_DFFE_PP0P_/D
          ports hold  in    0.373 ns  scan_in[2] -> u_parser.word[0]$_DFF_PP0_/SCD

The stripes' scan ports in shift now count from the clock's edge, about
4.3 ns (slow) before the stripes' registers see it. That costs input hold
up to 3 ns, but more than 7 ns is left. ``make check-flat-timing-bad`` still
fails as it must, at both corners (hold -0.358 ns slow and -0.482 ns fast).
The whole run takes 24 s on four sessions of one thread.

Not checked: the arrival procedure's form for the router's timer counts only registers
clocked on the rising edge, while the sign-off's form counts both edges. On
this build both chose pins of the same arrival in every mode and corner, but
that was seen on the one build only. The typical corner is not timed flat.
