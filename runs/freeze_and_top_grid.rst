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
of the first trial of ``make signoff`` (4,600 x 1,704 um, no ECO):

.. list-table::
   :header-rows: 1

   * - sign-off ``--only ir``
     - T9 (5 um straps)
     - T10 (20 um straps)
   * - VDD
     - 1.435% (17.2 mV)
     - 0.295% (3.54 mV)
   * - VSS
     - 1.309% (15.7 mV)
     - 0.211% (2.53 mV)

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
