Top band 100 um taller (T5)
===========================

Run T4's global route overflowed by 2,133 tracks on 1,553 gcell edges, with
the tightest gcell at 212%. Of the 1,708 overloaded gcells 1,326 were
horizontal, in the band over the weight SRAM. The stripe came out 1,280 um
tall (run S1), 80 um more than first planned, so the 1,550 um outline left
about 120 um of band above the weight SRAM for every east-west wire between
the west and east halves: the pixel writes to stripes 2 and 3, the weight
broadcast to stripes 0 and 1, and the output gather. Over the macro itself
only Metal5 runs east-west.

We made the outline 4,600 x 1,650 um, which gives the band 100 um more, and
moved the north supply feed points with the north edge. Nothing else
changed. The stripe views are those of run S2's global route.

.. list-table::
   :header-rows: 1

   * - stage
     - T4 (1,550 um)
     - T5 (1,650 um)
   * - placed, setup WNS
     - +0.942 ns
     - +0.992 ns
   * - clock tree, setup / hold (fast)
     - +0.755 / +0.100 ns
     - +0.539 / +0.101 ns
   * - global route, setup / hold (fast)
     - +0.507 / +0.072 ns
     - +0.476 / +0.111 ns
   * - global route overflow
     - 2,133 tracks on 1,553 edges, tightest 212%
     - 4 tracks on 4 edges, tightest 88%

The router's summary for T5::

    Metal3          258365         97791           37.85%             1 /  0 /  3
    Metal5          478062        151604           31.71%             0 /  0 /  0
    Total          1396021        342712           24.55%             1 /  1 /  4
    Tightest area (748.8, 187.2) (777.6, 216.0) um: 88% of what detailed routing can fill

The top's own logic synthesized to 18,655 cells. Detailed routing of the top
has not been run.
