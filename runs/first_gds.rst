Both levels to GDS (S3, T6)
===========================

With the capture registers at their SRAM pins (S2), the stripe was taken
through detailed routing, fill and the GDS merge again, and its final views
(LEF and one timing view per corner, each written in a session of its own
from an SDC without driving cells) were written from that layout. The top
was then placed, given its clock tree, routed and merged with those views
and the stripe's GDS, on the 4,600 x 1,650 um outline of run T5.

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS (slow)
     - hold WNS (fast)
     - router violations
     - antenna violations
   * - stripe (S3)
     - +0.571 ns
     - +0.067 ns
     - 0 (481 in the first pass, 0 after the fifth)
     - 0
   * - top (T6)
     - +0.726 ns
     - +0.090 ns
     - 0
     - 0

These are the flow's own timing of the routed databases, func mode only,
with the flow's extraction. The top's global route had 10 tracks of
overflow on 10 gcell edges (tightest gcell 98%), which detailed routing
absorbed. The top is timed against the stripe's views, so paths inside the
stripes are not in its figure.

Sign-off itself is judged in its own run. Not done on these layouts: the
antenna cells beside the stripe's pins at the top that the kit's abstracts
call for, the flat timing across both levels, the scan shift simulation and
the shift checks.
