Huai-TNR interface
==================

This page lists what is seen at the ports and registers of both levels.
The behaviour behind them is in :doc:`spec`.

Ports of ``tnr_top``
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - CLK, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - CLK-domain reset, active low
   * - ``sclk``
     - in
     - 1
     -
     - SCLK, 50 MHz, from the chip's test controller
   * - ``in_valid``
     - in
     - 1
     - clk
     - input word valid, no backpressure
   * - ``in_data``
     - in
     - 16
     - clk
     - ``[13:0]`` pixel, ``[14]`` line start, ``[15]`` frame start; configuration words in blanking
   * - ``out_valid``
     - out
     - 1
     - clk
     - output word valid
   * - ``out_ready``
     - in
     - 1
     - clk
     - the AGC block takes the word
   * - ``out_data``
     - out
     - 64
     - clk
     - four 16-bit pixels, stripe 0 in ``[15:0]``
   * - ``out_sof``
     - out
     - 1
     - clk
     - with the first word of a frame
   * - ``out_prev_bad``
     - out
     - 1
     - clk
     - with ``out_sof``: the frame before at the input was computed and was bad or abandoned
   * - ``test_mode``
     - in
     - 1
     - static
     - scan and test clocking; changes only with every clock stopped
   * - ``scan_en``
     - in
     - 1
     - static
     - shift (1) or capture (0) in ``test_mode``
   * - ``scan_in``
     - in
     - 20
     - group clock
     - ``[3:0]`` top chains (group 0), ``[4s+7:4s+4]`` stripe ``s`` chains (group ``s+1``)
   * - ``scan_out``
     - out
     - 20
     - group clock
     - as ``scan_in``
   * - ``scan_phase``
     - out
     - 1
     - sclk
     - high during the SCLK cycle of shift slot 0, low while ``scan_en`` is low
   * - ``tck``
     - in
     - 1
     -
     - TCK, 25 MHz, asynchronous to CLK
   * - ``tms``
     - in
     - 1
     - tck
     - IEEE 1149.1
   * - ``tdi``
     - in
     - 1
     - tck
     - IEEE 1149.1
   * - ``tdo``
     - out
     - 1
     - tck (falling)
     - IEEE 1149.1, changes on the falling edge of TCK, 0 outside Shift-IR and Shift-DR
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low

While ``test_mode`` is high the output port belongs to the tester, so no
word is transferred to the AGC block, which must ignore ``out_valid``. In
shift the port carries scan data. In capture every SCLK rising edge is one
functional cycle (see :doc:`clocking`, Modes), so the port behaves as in func
at the rate of SCLK. The output FIFO offers its words on ``out_valid``,
``out_data``, ``out_sof`` and ``out_prev_bad``, and lets one go at each edge
with ``out_valid`` and ``out_ready`` high. The TAP runs on group 0's test
clock: on every SCLK cycle in capture, where it answers as it does on TCK,
and in shift on slot 0 alone, where its flops are part of a scan chain and
``tdo`` changes only at the end of slot 0's pulse. The chains are inserted
at layout, so ``scan_out`` is 0 in the RTL. Scan leaves test data in every
flop, so ``rst_n`` and ``trst_n`` are asserted before ``test_mode`` falls
and held for their minimum lengths after it.

Ports of ``tnr_stripe``
-----------------------

Every input is registered at the stripe's edge and every output comes from
a register, so each port path between the levels is one cycle. All ports
are on ``clk``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - the group clock: CLK, the stripe's shift clock or SCLK, by mode
   * - ``rst_n``
     - in
     - 1
     - the top's synchronized reset, retimed here by two stages (bypassed in ``test_mode``)
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - the stripe's four chains
   * - ``edge_west``, ``edge_east``
     - in
     - 1 each
     - tied high on stripe 0 and stripe 3: local columns 0, 1 or 82, 83 lie outside the image, and the stripe forces conv1 at local column 1 or 82 to 0
   * - ``pw_valid``
     - in
     - 1
     - raw pixel write
   * - ``pw_slot``
     - in
     - 3
     - raw row slot, 0 to 5
   * - ``pw_col``
     - in
     - 7
     - local column, 0 to 83, in rising order within a line
   * - ``pw_data``
     - in
     - 8
     - INT8 pixel
   * - ``pw_full``
     - in
     - 14
     - the same pixel after offset correction, full precision; kept only for local columns 2 to 81
   * - ``cmd_valid``
     - in
     - 1
     - a step (low for a bubble)
   * - ``cmd_op``
     - in
     - 2
     - 0 ``PIXEL``, 1 ``CONV1``, 2 ``TAIL``, 3 ``PARAM``
   * - ``cmd_step``
     - in
     - 7
     - step 0 to 83, or parameter index
   * - ``cmd_col``
     - in
     - 7
     - ``PIXEL``: output column 2 to 81; ``CONV1``: conv1 column 1 to 82
   * - ``cmd_weight``
     - in
     - 64
     - the weight word of this step, or the parameter word
   * - ``cmd_raw_slot0`` .. ``cmd_raw_slot2``
     - in
     - 3 each
     - raw slots of the conv1 position's rows ``-1``, ``0``, ``+1``
   * - ``cmd_raw_pad0``, ``cmd_raw_pad2``
     - in
     - 1 each
     - raw row ``-1`` or ``+1`` lies outside the image
   * - ``cmd_c1_pad``
     - in
     - 1
     - the conv1 position lies outside the image: its result is 0
   * - ``cmd_feat_slot``
     - in
     - 2
     - feature slot of conv1's row (conv2 row ``r+1``)
   * - ``cmd_feat_pad0``
     - in
     - 1
     - conv2 row ``r-1`` lies outside the image
   * - ``cmd_block_row``
     - in
     - 6
     - ``r >> 2``
   * - ``cmd_row_phase``
     - in
     - 2
     - ``r & 3``
   * - ``cmd_wb_en``
     - in
     - 1
     - write back block row ``cmd_wb_block_row`` during this row
   * - ``cmd_wb_block_row``
     - in
     - 6
     - the block row to write back
   * - ``cmd_state_valid``
     - in
     - 1
     - low: the gate is forced to 0, taken with each command and held by the top over a whole row
   * - ``bist_en``
     - in
     - 1
     - request for ``A_BIST_EN`` on the stripe's four memories
   * - ``bist_valid``
     - in
     - 1
     - a march access this cycle
   * - ``bist_write``
     - in
     - 1
     - write (1) or read and compare (0)
   * - ``bist_addr``
     - in
     - 9
     - word address; 256-word memories only when bit 8 is 0
   * - ``bist_bg``
     - in
     - 6
     - background index; the raw buffer only below 16
   * - ``bist_inv``
     - in
     - 1
     - data is the inverted background
   * - ``bist_clear``
     - in
     - 1
     - clears the fail bits and the tail context at the start of a run
   * - ``res_valid``
     - out
     - 1
     - one output pixel
   * - ``res_col``
     - out
     - 7
     - its local column, 2 to 81
   * - ``res_pixel``
     - out
     - 16
     - the output pixel
   * - ``res_residual``
     - out
     - 16
     - its residual
   * - ``bist_fail``
     - out
     - 4
     - sticky: ``[0]`` raw buffer, ``[1]`` feature buffer, ``[2]`` bank 0, ``[3]`` bank 1

``PARAM`` word 6 carries ``black`` in bits 13:0 and ``shift`` in bits 18:16,
and the stripe keeps only ``shift``. The gate and output parameters and
``shift`` take effect 16 cycles after the last ``PARAM`` word, because the
previous frame's last outputs are still in flight. ``res_valid`` rises 12 cycles after the step-83
command of its pixel, and the stripe is idle 13 cycles after its last
command. The four stripes get the same command and the same BIST signals in
the same cycle, and return their results in the same cycle.

Configuration register
----------------------

Written by a register packet (type 1) at index 0 with ``N = 1``, staged
when the packet passes, and active from the next frame start.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - reset
     - description
   * - 13:0
     - ``black``
     - 0
     - black level subtracted before the INT8 shift
   * - 18:16
     - ``shift``
     - 6
     - INT8 conversion shift
   * - 23:20
     - ``rate``
     - 8
     - offset learning shift
   * - 24
     - ``learn``
     - 1
     - offset learning enabled
   * - 40:32
     - ``height``
     - 240
     - lines per frame, a multiple of 8 from 8 to 240 (other values fail the packet at its checksum)

Other bits are ignored.

TAP registers
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, whose
Capture-IR value is ``0001``. Test-Logic-Reset selects ``IDCODE``. There is
no boundary register, since the block's ports are not chip pins. Unlisted
codes select ``BYPASS``.

.. list-table::
   :header-rows: 1

   * - code
     - register
     - bits
     - access
     - content
   * - ``1111``
     - ``BYPASS``
     - 1
     - -
     - captures 0
   * - ``0001``
     - ``IDCODE``
     - 32
     - read
     - ``0x1A317001``
   * - ``0010``
     - ``BIST_CTRL``
     - 7
     - read, write
     - ``[0]`` start, ``[6:1]`` last background. It holds 0x7E in Test-Logic-Reset, whether reached through ``trst_n`` or through TMS.
   * - ``0011``
     - ``BIST_STATUS``
     - 20
     - read
     - ``[0]`` done, ``[1]`` busy, ``[19:2]`` fail map
   * - ``0100``
     - ``STATUS``
     - 8
     - read
     - ``[0]`` overflow, ``[1]`` format_error, ``[2]`` cfg_error, ``[3]`` queue_overflow, ``[4]`` 0 (reserved), ``[5]`` weights valid, ``[6]`` state valid (set when the sequencer finishes a computed frame that was good, cleared when it finishes or skips any other frame, at the end of a BIST run and by ``rst_n``, and used by the next frame only at the same height), ``[7]`` 0

Data registers shift least significant bit first. A write takes effect at
Update-DR. ``BIST_STATUS`` and ``STATUS`` are captured at Capture-DR from
registers synchronized into the TCK domain. Flags are sticky and cleared by
``rst_n``. The fail map reads 0 until ``done``, and ``rst_n`` does not
clear it.

Fail map bits: ``[0]`` offset SRAM, ``[1]`` weight SRAM, and for stripe
``s``: ``[2+4s]`` raw buffer, ``[3+4s]`` feature buffer, ``[4+4s]`` bank 0,
``[5+4s]`` bank 1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - weight SRAM
     - sequencer read, configuration write
     - The write wins, and the sequencer sends a bubble in that cycle. Writes go only to the inactive set, so no read sees a half-written set.
   * - offset SRAM
     - input pixel read, residual read-modify-write, frame-end update, clear pass
     - The pixel read wins. Residual updates wait in the queue. The frame-end update and the clear pass take cycles with no pixel read. A learning update writes the offset field that no frame at the input reads (:doc:`spec`, Offset SRAM).
   * - offset word
     - residual write and pixel read of the same column
     - The residual write changes only the sum field (byte mask), so the order is free.
   * - raw line buffer
     - pixel write, conv1 read
     - Reads win, and the residual's centre pixel is taken from the first conv1 read of its pixel. Writes come at most every second cycle and wait in an eight-entry queue. A conv1 tap that shares a word with the tap before it in the same row reuses the captured word, so a computation reads at most two words per row. Where a row's two priming computations meet, three reads come in a row, and a gap-free burst for the stripe at that time brings the queue to five entries at most. An assertion in the stripe checks that the queue never overflows.
   * - raw row slot
     - a new line, a row still in use
     - The line is dropped and the frame abandoned (``overflow``).
   * - feature buffer
     - conv1 write, conv2 reads
     - Fixed steps of the schedule. The write of column ``c+1`` lands before conv2 reads it at step 73.
   * - state bank
     - state read, sum update, write-back
     - State read and sum update use the bank of the current block row, write-back the other one.
   * - state bank 0
     - full-precision pair write, any scheduled access (full-precision read at step 40 included)
     - The scheduled access wins and the pair write waits for the next free cycle. Scheduled accesses to a bank are never in consecutive cycles and pairs come at most every second cycle, so one pair waits at most. An assertion in the stripe checks that a new pair never finds the last one still waiting.
   * - memories
     - BIST and functional traffic
     - BIST waits until the input is blocked and every pipeline has drained. The wrappers hold both enables low for a cycle either side of the ``A_BIST_EN`` change.
   * - TAP and ``rst_n``
     - a BIST start during reset
     - Ignored. The start bit must be seen low after reset before a rising edge counts.
   * - TAP and ``rst_n``
     - a ``BIST_STATUS`` capture while ``rst_n`` clears ``done``
     - The capture reads ``done`` 1 with the last run's fail map, or ``done`` 0, depending on where the synchronizer stands; never ``done`` with a cleared map.
