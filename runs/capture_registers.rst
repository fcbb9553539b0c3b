Capture registers at the SRAM pins (S2, T4)
===========================================

Run T3 left the top 0.676 ns short at placement on the offset SRAM's read
path. The placer had put the capture registers a mean of 92 um and up to
315 um from their pins (about 100 and 258 um in the stripe). A hook now
finds every flop whose D is driven by an SRAM's ``A_DOUT`` pin and places it
on the first three rows beside that pin before global placement, held in
place: north of the top's SRAMs and of stripe bank 1, south of bank 0, the
feature buffer and the raw buffer. The registers now sit 22 to 25 um from
their pins.

With the registers fixed, the offset arithmetic drifted 800 um east of them
and the path came back west (``rdata_q[16]`` to ``wq_data[0][45]``,
-1.75 ns). The top now places timing driven. Its clock muxes sit on the
centre line, and its SRAM clock pins are taken off before the tree and put
on a leaf net of their own capture registers after it, which brought the
SRAMs within 0.17 ns of those registers (1.35 ns early before). The flow's
SDC runs with ``test_mode`` free, so a layout-only file keeps SCLK apart
from CLK and TCK; without it repair chased 12,237 false paths between them
and stopped at the hold-buffer limit.

.. list-table::
   :header-rows: 1

   * - level
     - stage
     - before (T3, S1)
     - after (T4, S2)
   * - top
     - placed, setup WNS / TNS
     - -0.676 / -0.895 ns
     - +0.942 / 0 ns
   * - top
     - clock tree, setup / hold (fast)
     - not run
     - +0.755 / +0.100 ns, 358 hold buffers
   * - top
     - global route, setup / hold (fast)
     - not run
     - +0.507 / +0.072 ns, 531 hold buffers
   * - stripe
     - placed, setup WNS
     - -0.093 ns
     - +0.331 ns
   * - stripe
     - global route, setup / hold (fast)
     - +0.682 / +0.098 ns
     - +1.021 / +0.090 ns

The top's global route overflows by 2,133 tracks on 1,553 gcell edges, with
the tightest gcell at 212% near (2059, 72) um. Of the 1,708 overloaded
gcells 1,326 are horizontal, in the band over the weight SRAM, where about
120 um of band is left above the macro. The picture
``tnr_top_global_route.png`` shows them in red. Detailed routing of the top
was not started. The band's height or the weight SRAM's place must change
first, which is a floorplan change.

Worst paths left: at the top's placement ``rdata_q[15]`` through weak
rebuffers to ``wq_data[1][6]`` (+0.942 ns); at its global route a stripe's
``scan_out[3]`` to the port ``scan_out[11]`` (+0.507 ns, padded by hold
repair). In the stripe, ``u_state.flush7_phase0`` to ``sum_data[63]``
(+0.331 ns) at placement.

The stripe's final layout, its GDS and the views that the top used are still
those of run S1, from before this change.
