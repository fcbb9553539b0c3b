Stripe, first pass to GDS (S1)
==============================

The full-size ``tnr_stripe`` (17,685 cells after synthesis, 3,377
registers) went from synthesis to a routed GDS at 8.333 ns in one pass, on
8 threads with seed 1. The die is 1,100.16 x 1,280.52 um. The macro column
is 784.5 um wide and the passage east of it 309.5 um, so the width is fixed
by the floorplan and the height was sized for 56% from the first placed
cell area, (359,000 + 421,512) / 0.56 = 1,393,800 um2 of core. The RTL grew
slightly before this run, and the placed design reads 56.7%.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (slow)
     - hold WNS (fast)
     - note
   * - placed, ideal clocks
     - -0.093 ns
     - (before tree)
     - one path, lane products into the tail's adder (``u_tail.sum_high[19]``)
   * - clock tree and repair
     - +0.602 ns
     - +0.100 ns
     - 168 hold buffers
   * - global route
     - +0.682 ns
     - +0.098 ns
     - 96 tracks of overflow on 96 gcell edges, tightest gcell at 99%
   * - routed, extracted
     - +0.403 ns
     - +0.054 ns
     - 0 router violations, 0 antenna violations

The global router's summary::

    Metal2           86922         28646           32.96%             0 /  1 / 27
    Metal3          151075         39647           26.24%             1 /  0 / 21
    Metal5          336300         47827           14.22%             1 /  0 /  9
    TopMetal1        25168          5539           22.01%             0 /  1 / 39
    Tightest area (374.4, 964.8) (403.2, 993.6) um: 99% of what detailed routing can fill

Sign-off on the routed DEF, ``--only slack,electrical``, passed with setup
slack 0.273 ns and hold slack 0.032 ns, and ``--only
placement,macros,grid,routing,antenna`` passed. ``--early`` on the placed
DEF passed lock, sdc, constrained and exceptions. The floorplan check
(``make check-floorplan``) met every target: utilization, macro
orientations (bank 1 mirrored, the rest R0), the 70 um state channel, the
309.5 um passage, keep-outs, pins on the south edge, supplies on TopMetal1,
and four chains of 818 or 819 flops with none ending on a synchronizer's
first stage. The equivalence check proved the placed, scan-stitched netlist
equal to the RTL with ``scan_en`` and ``test_mode`` held at 0.

Not run on this layout: the full sign-off (function on netlists, DRC, LVS,
power, IR drop), the scan shift simulation and the fast-corner timing views
written for the top from the final layout.

Where the stripe went through 60% utilization in an earlier trial, the
block-sum path from bank 0 in the state channel to the tail in the main area
(``u_state.flush7_bank`` to ``sum_data``) missed by 1.03 ns. At 56% it
reads -0.05 to -0.17 ns before the tree and meets after repair. A register
near the channel on the blend values would remove it if the outline shrinks.
