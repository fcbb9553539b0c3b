Integration notes
=================

Huai-TNR sits between the readout block and the AGC block of the camera
chip. It takes the readout's 14-bit pixel stream with its line and frame
flags on CLK, and gives the AGC a 64-bit valid/ready stream of corrected and
filtered pixels, four per word. The chip team sees one hard macro
(``tnr_top``) with its pins on three edges, a TAP for the memory test and
twenty scan chains. This page says what the block needs from the chip around
it. Port details are in :doc:`interface` and the floorplan in
:doc:`floorplan`.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
     - timing at the pins
   * - pixel input
     - ``in_valid``, ``in_data[15:0]``
     - west
     - input delay 3.0 ns after CLK, because the readout abuts the block
   * - output
     - ``out_valid``, ``out_data[63:0]``, ``out_sof``, ``out_prev_bad``, ``out_ready``
     - east
     - output and ``out_ready`` delays 4.2 ns, because the AGC sits across a channel
   * - clocks and reset
     - ``clk``, ``rst_n``, ``sclk``
     - south, near the middle
     - ``rst_n`` asynchronous
   * - scan
     - ``test_mode``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``, ``scan_phase``
     - south
     - against the group's shift clock, see :doc:`clocking`
   * - TAP
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - south
     - IEEE 1149.1 against TCK

The block is timed with an ``sg13g2_buf_2`` driving each input and a 30 fF
load on each output. With a 3% setup uncertainty at 120 MHz, the input
delay leaves 5.08 ns inside the block and the output delays leave 3.88 ns.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - supplied by
     - needed in
   * - CLK
     - 120 MHz
     - the chip's functional clock, shared with the readout and the AGC
     - func, bist
   * - SCLK
     - 50 MHz
     - the chip's test controller
     - shift, capture
   * - TCK
     - 25 MHz, asynchronous to CLK
     - the chip's test access
     - func, bist

The five shift clocks are made inside the block from SCLK. The chip has to
stop all clocks, with SCLK low, while it changes ``test_mode`` or
``scan_en``.

What the readout must do
------------------------

The readout drives a valid-only stream, with no backpressure, in the format
of :doc:`spec` (Input stream). It must keep the line spacing, the burst
length, the lines ahead of processing and the vertical blanking of
:doc:`spec` (Input contract). A line has 320 pixels, column 0 first,
and a frame has as many lines as the configured height.

Configuration reaches the block on the same stream. The chip's controller
has to insert configuration packets into the readout stream in vertical
blanking only, as described in :doc:`spec` (Configuration packets). Packets
sent in the blanking after frame ``n`` take effect from frame ``n+1``.

A break of the contract does not hang the block. The affected frame is
dropped or marked bad and a sticky flag in ``STATUS`` records the cause.

What the AGC must do
--------------------

The AGC takes a word in each cycle in which ``out_valid`` and
``out_ready`` are both high. Each word carries one pixel from each stripe,
from the same position in the stripe, so word ``w`` of a row holds image
columns ``w``, ``80 + w``, ``160 + w`` and ``240 + w`` in its four 16-bit
lanes, stripe 0 in the lowest. The AGC has to reorder them if it needs
raster order. For example, the first word of a row holds columns 0, 80, 160
and 240.

``out_sof`` marks the first word of each frame. When ``out_prev_bad`` is
high with it, the frame before it at the input was bad or abandoned. What
the AGC received of that frame, possibly a part or nothing, should be
dropped or flagged.

Backpressure of any length is allowed and does not lose a result, but it
stalls the processing while the input keeps coming. The AGC must take rows
on average as fast as lines arrive. A long stall fills the raw line buffer,
and the frame is then abandoned with ``overflow``.

Reset and start-up
------------------

1. Hold ``rst_n`` low with CLK running, and ``trst_n`` low, for at least the
   lengths given in :doc:`spec` (Resets and start-up). Both may be asserted
   together or alone.
2. After ``rst_n`` rises the block runs its clear pass and ignores the input
   until it ends. A frame start is certain to be taken once the time given in
   :doc:`spec` (Resets and start-up) has passed since ``rst_n`` rose.
3. Send one complete frame. The block counts its lines to find the frame
   boundary but processes nothing, because the weights are invalid.
4. In the blanking after that frame, send the weight packets for a whole set
   and, if the reset values do not suit, a register packet.
5. The next frame is the first with output. It is computed without the
   previous frame's state, and temporal filtering starts with the frame
   after it.

A reset of ``rst_n`` alone also drops the weights, so the steps from 3 on
are repeated. A reset of ``trst_n`` alone leaves the video path running.

Memory test from the TAP
------------------------

The memory BIST runs at 120 MHz from CLK and is controlled through the TAP.
Data registers shift least significant bit first.

1. Load instruction ``0010`` (``BIST_CTRL``). Shift ``0x7E`` into the data
   register (``start = 0``, last background 63) and pass Update-DR, then shift
   ``0x7F`` (``start = 1``) and pass Update-DR.
2. The block abandons the frame in progress and drains its pipelines before
   the march starts. A full run takes about 2.7 ms.
3. Load instruction ``0011`` (``BIST_STATUS``) and read its 20 bits until
   ``done`` (bit 0) is set. Bits 19:2 are the fail map, one bit per memory,
   in the order of :doc:`interface` (TAP registers). All zero is a pass.
4. After the run the weights, the state and the offsets are cleared as after
   reset. Repeat steps 3 to 5 of the start-up sequence before expecting
   output.

A smaller last background in ``BIST_CTRL`` gives a shorter run. A BIST start
that is pending when ``rst_n`` is released is ignored, since ``start`` has
to be seen low after reset before its rising edge counts.

Scan test
---------

1. Stop CLK, SCLK and TCK, with SCLK low. Set ``test_mode`` high and
   ``scan_en`` high. The memories are then held idle, and ``rst_n`` and
   ``trst_n`` reach the flops directly.
2. Run SCLK at 50 MHz. Each group shifts once every five SCLK cycles, group 0
   first, and ``scan_phase`` is high in the SCLK cycle that clocks group 0.
   Drive each group's ``scan_in`` and read its ``scan_out`` at the times in
   :doc:`clocking` (Scan port timing).
3. Stop SCLK low and set ``scan_en`` low. Pulse SCLK for the capture, which
   clocks all groups at once, then stop SCLK low again.
4. Set ``scan_en`` high and shift the results out while the next pattern
   goes in.

There are four chains per group on ``scan_in`` and ``scan_out``, bits
``4g+3`` to ``4g`` for group ``g``. Their lengths are in :doc:`clocking`
(scan shift); the chain that holds the TAP's falling-edge ``tdo`` flop takes
one shift fewer than its flop count. No test
patterns are delivered.

Hand-off views
--------------

``make handoff``, the last step of ``make signoff``, writes the hand-off
views of both levels under ``build/handoff/``, one folder per level.
``build/`` is a link to the build cache outside the checkout. The netlist
and the parasitics are sign-off's own, from its folders under
``build/signoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file, per level (``tnr_top`` and ``tnr_stripe``)
   * - layout
     - ``LEVEL.gds`` (the top with the stripes and macros merged)
   * - abstract
     - ``LEVEL.lef``
   * - timing model, one session a corner, without the ports' driving cells
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
   * - netlist
     - ``LEVEL.v`` (final, with scan)
   * - parasitics
     - ``LEVEL_slow_1p08V_125C.spef``, ``LEVEL_typ_1p20V_25C.spef``, ``LEVEL_fast_1p32V_m40C.spef``
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.bist.sdc``, ``LEVEL.shift.sdc``, ``LEVEL.capture.sdc``

The chip team needs only the ``tnr_top`` views. The stripe views are listed
because the top is built from them and because they help when a path
crosses into a stripe. Both levels end in SIGNOFF PASS (runs S6 and T13),
and the project's own checks pass on the same layouts.
