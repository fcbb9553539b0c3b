Top, placement (T1 to T3)
=========================

The top (18,083 cells of its own logic in T1, 18,637 in T3, with the four
stripes as hardened blocks from the early views of run S1) is placed at
4,600 x 1,550 um with the stripes in a row, 30 um channels and the two SRAMs
facing north in a 246 um band. The flow's place step repairs only slew and
load, so these figures are before any timing repair.

T1 missed by 1.08 ns (TNS -82.5 ns). Five of the six worst paths started at
``out_ready``, which the specification budgets at 4.2 ns into the cycle. The
output FIFO's bypass decision used it, and that decision enabled the write
of all 16 queue entries. We made every result go into the queue and the
head register load only from it.

T2 still missed by 0.837 ns (TNS -27.7 ns), again from ``out_ready``::

    4.200    4.200 v input external delay
    0.376    4.838 v input3619/X (sg13g2_buf_1)
    ...
    0.310    8.498 v _15195_/Y (sg13g2_nand4_1)
             8.498 v u_output.out_data[13]$_DFFE_PP0P_/D
            -0.837   slack (VIOLATED)

Synthesis had folded the head's load enable into the queue's 16-way read
mux. The port now offers one of two registered words, which are filled from
the queue in turn on registered state alone, so ``out_ready`` clears a valid
bit and moves the offer pointer and nothing else.

T3 misses by 0.676 ns (TNS -0.895 ns) on a path that the RTL does not
cause. The offset SRAM's ``A_DOUT[12]`` (6.79 ns clock-to-out at the slow
corner) reaches its capture register through 0.32 pF of wire and two
buffers, because the placer put the register far from the macro::

    6.792    6.792 ^ u_offset.u_sram.g_512x64.u_macro/A_DOUT[12]
    0.571    7.649 ^ load_slew3824/X (sg13g2_buf_4)
    0.527    8.176 ^ u_offset.rdata_q[12]$_DFF_P_/D
   -0.583    7.500   library setup time
            -0.676   slack (VIOLATED)

The capture registers must stand at the macro's pins. The next path,
``u_offset.clear_active`` fanning out to ``u_offset.w_res[*]`` (-0.22 ns), is
a high-fanout select that repair buffers.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - setup WNS
     - TNS
     - worst path
   * - T1
     - ``1659884``
     - -1.08 ns
     - -82.5 ns
     - ``out_ready`` to the queue's write enables
   * - T2
     - ``c0a8cc9``
     - -0.837 ns
     - -27.7 ns
     - ``out_ready`` through the folded read mux
   * - T3
     - ``c99f9ba``
     - -0.676 ns
     - -0.895 ns
     - offset SRAM data-out to a distant capture register
