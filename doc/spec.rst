Huai-TNR specification
======================

Huai-TNR is the temporal noise-reduction block of a 320x240 thermal camera
ASIC. It takes the readout's 14-bit pixel stream, removes column offsets,
runs a small convolutional network in four image stripes, blends each pixel
with state kept from the previous frame, and streams the result to the AGC
block. It is built in IHP SG13G2 at 120 MHz as one top level (``tnr_top``)
and four copies of one hardened partition (``tnr_stripe``), with 18 SRAM
macros. Ports and registers are listed in :doc:`interface`. The floorplan and
clocking are in :doc:`floorplan` and :doc:`clocking`.

Levels and data flow
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - first estimate (cells)
     - at RTL freeze (cells)
     - with clock gates (cells)
   * - top
     - ``tnr_top``
     - 1
     - 13,000 of its own logic
     - 18,637 of its own logic
     - 12,629 of its own logic
   * - partition
     - ``tnr_stripe``
     - ``u_stripe0`` to ``u_stripe3``
     - 18,000 each
     - 17,685 each
     - 15,429 each

The counts are synthesis counts with every register kept, before scan. The
last column is the corrected estimate. At the RTL freeze the top's own
logic came out 43% above its first estimate, mostly in registers (4,575):
the 16-entry residual queue of four 16-bit residuals, the 16-word output
FIFO, the frame table and the pipelines to the four stripes. Those
registers then each had an enable multiplexer, because the kit's flops
have no load enable. With clock gates in their place (the stripe in
release 1.1, the top in release 1.3, :doc:`clocking`) the top's own logic
is 3% under its first estimate, with the same 4,644 registers, and the
stripe 14% under its own. Nothing was padded or cut to reach a size.

The RTL is frozen, and the outlines are fixed from the signed-off stripe's
final cell area (run S5) at 56% stripe utilization. The arithmetic is in
:doc:`floorplan` (RTL freeze outline). After the freeze an RTL change needs
a reason from a report, a review or a failing test. Three such changes have
been made. For review case S3 in :doc:`design_review` the stripe keeps the
corrected 14-bit pixel and forms the output and the residual from it, which
adds one 14-bit input port to the stripe and no memory. For the clock-gating
requirement the stripe's load-enabled registers took clock gates in release
1.1 and the top's in release 1.3 (:doc:`clocking`, Clock gates in the
stripe and Clock gates in the top). The outlines stay as they are.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - utilization
   * - stripe
     - 1,100.16 x 1,318.32
     - 1,094.4 x 1,311.66 (347 rows)
     - 56.1% from run S5's 383,285 um2 of cells and 421,512 um2 of macros
   * - top
     - 4,600 x 1,696
     - 4,580.8 x 1,675.18
     - four stripes, two SRAMs and a band of about 355 um

Stripe ``s`` produces image columns ``80s`` to ``80s+79``. It holds 84
columns, its own 80 and a halo of two on each side, so its local column
``j`` (0 to 83) is image column ``80s + j - 2``. Output pixels are at local
columns 2 to 81. Stripe 0 sits furthest west and stripe 3 furthest east.

A pixel goes through these steps:

1. The top reads the column's offset, corrects the pixel and converts it to
   INT8.
2. The top writes the INT8 value into the raw line buffer of the stripe (or
   the two stripes, for a halo column) that holds the column. The owning
   stripe also keeps the corrected 14-bit pixel.
3. The top's sequencer broadcasts one 64-bit weight word and one command per
   cycle to the four stripes, which run in lockstep.
4. Each stripe runs conv1, conv2, the gate, the blend and the output layer
   over 84 steps per output pixel. It applies the network's change to the
   kept 14-bit pixel and returns the output pixel and its residual.
5. The top packs the four stripes' pixels into one 64-bit output word, and
   adds each residual to its column's sum for offset learning.

Arithmetic
----------

All values are two's complement integers. ``sat(v, lo, hi)`` clamps ``v``
to the range, ``>>>`` is an arithmetic shift right (rounding towards minus
infinity) and ``H`` is the configured frame height. The reference model
(``model/tnr_model.py``) follows these formulas bit for bit.

Offset correction and INT8 conversion, for input pixel ``p`` (14 bits,
unsigned) at image column ``c``::

    corrected = sat(p - (offset[c] >>> 4), 0, 16383)
    x         = sat((corrected - black) >>> shift, -128, 127)

``offset[c]`` is signed 16-bit with four fraction bits. ``black`` (14 bits)
and ``shift`` (0 to 7) come from the control register. ``X(i, j)`` is ``x``
at row ``i`` and image column ``j``, and 0 outside the image (``i < 0``,
``i >= H``, ``j < 0`` or ``j >= 320``).

Conv1 (3x3, 1 to 8 channels), for lane ``k`` and tap ``t = 3(dy+1) + (dx+1)``
with ``dy, dx`` in -1, 0, 1::

    a1[k]   = bias1[k] + sum over t of w1[k][t] * X(i+dy, j+dx)
    F[k](i, j) = sat(a1[k] >>> shift1[k], 0, 127)

``F`` is 0 at every position outside the image. Those positions are forced
to 0 and never computed from padded pixels.

Weights (``w1``, ``w2``, ``wg``, ``wo``) are signed 8-bit, biases (``bias1``,
``bias2``, ``gbias``, ``obias``) are signed 16-bit and shifts (``shift1``,
``shift2``, ``gshift``, ``oshift``) are unsigned 4-bit.

Conv2 (3x3, 8 to 8 channels), for output pixel ``(r, c)``::

    a2[k] = bias2[k] + sum over t, ch of w2[k][ch][t] * F[ch](r+dy, c+dx)
    h[k]  = sat(a2[k] >>> shift2[k], 0, 127)

Gate (1x1, 8 to 1) and blend, with ``s[0..3]`` the INT8 state of the
pixel's 4x4 block from the previous frame::

    ag = gbias + sum over k of wg[k] * h[k]
    g  = sat((ag >>> gshift) + 64, 0, 128)        (0 when the state is invalid)
    b[n] = h[n] + ((g * (s[n] - h[n])) >>> 7)     for n = 0 to 3
    b[n] = h[n]                                   for n = 4 to 7

So ``g/128`` is the weight that the previous frame gets. When the state is
invalid, ``b = h`` is selected directly, without using ``s``.

Output layer (1x1, a sum across the eight lanes) and residual, with
``corrected(r, c)`` the corrected 14-bit pixel and ``x(r, c)`` its INT8
value::

    ao       = obias + sum over k of wo[k] * b[k]
    y        = ao >>> oshift
    out      = sat(corrected(r, c) + (y - x(r, c)) * 2^shift, 0, 16383)
    estimate = (ao * 2^(shift+1) + 2^(shift+oshift)) >>> (oshift + 1)
    residual = sat(corrected(r, c) - black - estimate, -32768, 32767)
    residual = 0                  where x(r, c) is -128 or 127

The network sees only the INT8 pixel, and ``y - x`` is the change that it
makes to it. That change is scaled back by ``2^shift`` and added to the
full-precision pixel, so the low ``shift`` bits of the image pass to the
output untouched. A pixel whose ``x`` saturated at -128 or 127 keeps its
value too, as long as the network leaves it unchanged (``y = x``). The output is formed in 32 bits (``ao`` stays under 2^18 and
``(y - x) * 2^shift`` under 2^31), so nothing wraps before the clamp.

The residual compares the full-precision pixel with the network's estimate
of it, ``ao * 2^shift / 2^oshift`` plus half a step, rounded to the nearest
count. The estimate keeps the fraction that ``y`` drops, so a smoothed
estimate is not cut to whole steps a second time. A saturated ``x`` tells the
network nothing about where the pixel lies, so such a pixel adds nothing to
learning.

Noise below one INT8 step passes to the output with the low bits. Whatever
the weights, ``out - corrected`` is a whole number of steps ``D = 2^shift``,
so even a network that knew each pixel's noise could only bring it into
``-D/2`` to ``D/2``. For temporal noise of 24 counts rms that bound is 4.6
counts rms at ``shift`` 4, 9.2 at 5, 17.8 at 6 and 23.7 at 7. So ``shift``
should put ``D`` well below the camera's noise wherever noise reduction
matters more than the INT8 range.

Weights that pass the pixel through (``y = x`` for every ``x`` from -128 to
127) give ``out = corrected`` exactly, at every ``shift``. Conv1 clamps at 0
and 127, so ``x + 128`` (0 to 255) is carried in three channels and the
output layer joins them again:

.. list-table::
   :header-rows: 1

   * - layer
     - weights
     - result
   * - conv1
     - ``w1[k][4] = 1`` and ``bias1[k]`` = 128, 1, -126 for ``k`` = 0 to 2, every other ``w1`` and ``bias1`` 0, ``shift1`` 0
     - ``F[0] = sat(x + 128, 0, 127)``, ``F[1] = sat(x + 1, 0, 127)``, ``F[2] = sat(x - 126, 0, 127)``
   * - conv2
     - ``w2[k][k][4] = 1`` for ``k`` = 0 to 2, every other ``w2`` and ``bias2`` 0, ``shift2`` 0
     - ``h[k] = F[k]``
   * - gate
     - ``wg`` 0, ``gbias = -64``, ``gshift = 0``
     - ``g = 0``, so ``b = h``
   * - output
     - ``wo[k] = 1`` for ``k`` = 0 to 2, every other ``wo`` 0, ``obias = -128``, ``oshift = 0``
     - ``y = F[0] + F[1] + F[2] - 128 = x``

For ``x`` up to -1 only the first channel is non-zero. From 0 to 126 the
first is 127 and the second ``x + 1``, and at 127 the third adds the last
count.

Accumulators are 24 bits wide, and no sum above can overflow them
(conv2 reaches at most 72 x 128 x 127 + 32,768, under 2^21).

Block state. Block ``(by, bx)`` covers rows ``4by`` to ``4by+3`` and image
columns ``4bx`` to ``4bx+3``. Over the 16 pixels of a block, the stripe sums
``b[0..3]`` and at the end of the block row stores ``sum >> 4`` (the floor of
the mean, 0 to 127) as the block's new state. The new state is used by the
next frame, unless this frame is bad or abandoned (see Input contract) or
the next frame has another height.

Offset learning. Over a frame, each column's residuals are summed in a
32-bit signed sum, and all of them in the frame's 33-bit total ``T``. When
every residual of a frame has arrived, and if the frame is good, its own
``learn`` bit is set and no learning update was written after its frame
start, each column's offset becomes::

    m      = (T * 205) >>> 16                 (T / 319.7, a 41-bit product)
    offset = sat(offset + ((sum - m + (2^rate >> 1)) >>> rate), -32768, 32767)

with the frame's own ``rate``. Taking out the mean column sum leaves the
image's level alone, so learning only evens out the columns, and the update
is rounded to the nearest step so that a column with no error does not
creep. ``205 / 2^16`` is 0.1% above ``1/320``, so a frame whose residuals
average ``a`` counts leaves a common term of ``0.24 a`` in every ``sum - m``.
That term is rounded away while it stays under half a step of ``2^rate``.
Every sum and ``T`` are then cleared, whatever the frame's outcome, so an
abandoned frame still gets a pass that only clears them. The clear pass after
reset and after BIST clears ``T`` too.

Every frame is corrected, all through, with the offsets of the last learning
update written before its frame start. The last rows of a frame run in its
blanking, so the next frame can start while that frame's update is still
owed. The update is then written for the frames after it and leaves the
started frame's offsets alone. That frame's residuals were measured against
the older offsets, and applying them on top of the update would correct the
same error twice, so its own pass only clears the sums. In every other way
the frame is good: it sets no flag and its state is used by the next frame.

Learning needs a network that smooths (``w < 1`` below). With weights that
pass the pixel through, the residual is the pixel's place within its step,
and learning would build a staircase of whole steps on a ramp, so ``learn``
must then be 0. A pattern of alternate columns high and low is corrected
with gain ``2 (1 - w) H / (16 * 2^rate)``, which must stay under 2 for the
update to settle, so ``2^rate`` must exceed ``(1 - w) H / 16``. At ``H`` =
240 that needs ``rate`` 4 or more for any ``w``, and at ``H`` = 16 any
``rate`` serves. Pixels whose ``x`` saturated add nothing, so a
column with many of them has fewer residuals than its neighbours, and any
common bias of the network's estimate then shows between them.

What offset learning can resolve. Take a flat region in which column ``c``
is ``e`` counts off its neighbours, and a network whose estimate ``y`` is a
weighted mean of ``x`` over a neighbourhood, with weight ``w`` on the pixel
itself. The residual of column ``c`` then exceeds its neighbours' by
``e - D w (x_c - x_n)`` on average, with ``D = 2^shift``. The first term
comes from the full-precision pixel, and the second from the network's own
quantized view of the error. Learning moves the offset until that
difference is zero.

Without noise ``x_c - x_n`` is 0 or 1, so the column can settle where
``e = w D`` (16 counts at ``shift`` 6 with ``w = 1/4``). Temporal noise of
``sigma`` counts rms dithers the quantization: the mean of
``D * floor((v + n) / D)`` then follows ``v`` up to a periodic error of
amplitude ``(D / pi) exp(-2 pi^2 sigma^2 / D^2)`` (the first term of the
Fourier series of the floor's sawtooth), so the difference becomes
``(1 - w) e`` up to ``w`` times that error. This holds because the estimate
keeps its fraction. Had it been cut to whole steps, its own, smaller noise
would have had to dither that second cut too. Two columns can take the error
with opposite signs, so the smallest column error that learning resolves
is::

    e_min = (2 w D / pi) exp(-2 pi^2 sigma^2 / D^2) / (1 - w)    with noise
    e_min = w D                                                   without

A network that passes the pixel through (``w = 1``) cannot learn offsets.
The operating condition for offset learning is temporal noise of at least
``3D/8`` rms, for example 24 counts at ``shift`` 6. For a camera whose noise
is 24 counts and a network with ``w = 1/4``:

.. list-table::
   :header-rows: 1

   * - ``shift``
     - 0 to 5
     - 6
     - 7
   * - ``D`` (counts)
     - 1 to 32
     - 64
     - 128
   * - ``e_min`` (counts)
     - under 0.01
     - 0.85
     - 13.6

A local smoother hardly sees an offset pattern that changes slowly across
many columns, so such a pattern is learned much more slowly than an isolated
column. Each frame moves an isolated column's offset by
``H (1 - w) e / (16 * 2^rate)`` counts (the offset has four fraction bits), and the noise adds a random step of
``sigma_r sqrt(H) / (16 * 2^rate)`` counts, with ``sigma_r`` the residual's
rms. At ``H`` = 240, ``w`` = 1/4, ``sigma_r`` = 24 counts and ``rate`` 5 that
is 35% of the error and 0.7 counts a frame.

Network parameters
------------------

The weight SRAM (256x64) holds two sets of 128 words, set 0 at words 0 to 127
and set 1 at words 128 to 255. Byte ``k`` of a word is bits ``8k+7:8k`` and
feeds lane ``k``. Within a set:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0 to 8
     - conv1 step ``t``: byte ``k`` is ``w1[k][t]``
   * - 9 to 80
     - conv2 step ``9 + 8t + ch``: byte ``k`` is ``w2[k][ch][t]``
   * - 81
     - gate: byte ``k`` is ``wg[k]``
   * - 82
     - blend step (not read as weights, should be 0)
   * - 83
     - output layer: byte ``k`` is ``wo[k]``
   * - 84, 85
     - ``bias1[0..3]``, ``bias1[4..7]``, 16 bits each, lane ``n`` at bits ``16n+15:16n``
   * - 86, 87
     - ``bias2[0..3]``, ``bias2[4..7]``
   * - 88
     - ``shift1[k]`` at bits ``4k+3:4k``, ``shift2[k]`` at bits ``32+4k+3:32+4k``
   * - 89
     - ``gbias`` [15:0], ``gshift`` [19:16], ``obias`` [35:20], ``oshift`` [39:36]
   * - 90 to 127
     - unused

After reset set 0 is active, so the first weight packet writes set 1.
The sequencer reads word ``s`` of the active set at step ``s`` of every
pixel. At the start of each frame it reads words 84 to 89 once and broadcasts
them, with the top's control register, into registers in every stripe.

Input stream
------------

Each input word with ``in_valid`` high is one of:

.. list-table::
   :header-rows: 1

   * - ``in_data[15:14]``
     - meaning
   * - ``11`` or ``10``
     - frame start: the first pixel of line 0 of a new frame
   * - ``01``
     - line start: the first pixel of the next line
   * - ``00``
     - within a line (words 1 to 319 after a line start), the next pixel; otherwise a configuration word

``in_data[13:0]`` is the pixel. A line has exactly 320 pixels, image column 0
first. ``in_valid`` has no backpressure.

A frame has ``H`` lines (the control register's height, 240 after reset).
Once its ``H``-th line has 320 pixels the frame is complete, and the input is
in vertical blanking until the next frame start. Configuration words are
accepted only in vertical blanking, and only after a complete frame has been
seen since reset or the last BIST run, so words that arrive after a reset in
mid-frame are never taken as configuration. Every word before the first
frame start after reset or BIST is ignored without a flag.

Words with both flags low that arrive between lines of a frame (for example
a 321st word after a line) are ignored and set the sticky ``format_error``
flag, and the frame goes on. A line start after the ``H``-th line sets
``format_error`` too, and that word and the 319 words after it are ignored.
A packet in progress continues after them. A frame start among those words
is taken.

An abandoned frame (see Input contract) still counts its lines, so that its
blanking is found and configuration in that blanking is taken. It counts as
complete once its ``H``-th line has 320 pixels. A line start that cuts the
``H``-th line also completes the frame.

A frame that starts while the weights are invalid is not computed. The input
side counts its lines to find its end, and its raw rows are freed as they
arrive. It gives no output, no residuals, no offset update and no state
write, and the state is invalid for the next frame.

Configuration packets
---------------------

A packet is a sequence of configuration words, each with
``in_data[15:14] = 00``:

.. list-table::
   :header-rows: 1

   * - word
     - ``in_data[13:0]``
   * - header
     - ``[13:10] = 1011``, ``[9:8]`` type (0 weights, 1 registers), ``[7:0]`` count ``N`` of 64-bit words (1 to 255)
   * - address
     - ``[7:0]`` first word address (weights: 0 to 127 within a set; registers: register index), ``[13:8] = 0``
   * - data
     - ``8N`` words, one byte each in ``[7:0]``, byte 0 of each 64-bit word first, ``[13:8] = 0``
   * - checksum
     - ``[7:0]`` chosen so that the address, every data byte and the checksum sum to 0 modulo 256, ``[13:8] = 0``

A weight packet writes set words ``address`` to ``address + N - 1`` of the
set that is not in use. Each write takes one cycle from the sequencer,
which broadcasts a bubble in that cycle. A register packet writes staging
copies of the registers in :doc:`interface`.

A header word that is wrong sets the sticky ``cfg_error`` flag and is
ignored, so every word up to the next valid header counts as another wrong
header. Once a valid header has been taken, the packet is dropped and
``cfg_error`` is set when a word has ``[13:8]`` not zero, the checksum fails,
the address range is wrong, or a frame start arrives before its last word.
After any error but a frame start, the words up to the packet's checksum (as
its count gives them) are consumed before the packet is dropped, and they are
never taken as a new header. ``cfg_error`` is set when the packet is dropped,
at its checksum word or at the frame start that cuts it.

The address range is checked at the address word. A weight packet needs
``address + N`` to be at most 128. A register packet passes only with index
0 and ``N = 1``, and its height is checked with the checksum. A packet that
fails these checks writes nothing.

A weight packet writes each 64-bit word into the inactive set as soon as its
eight bytes are in. So a dropped weight packet leaves the inactive set marked
invalid, and it also cancels a set that an earlier packet left pending. A
packet that passes marks the inactive set (weights) or the staged registers
as pending.

At the next frame start that the input sees, pending registers become the
input side's active registers. The pending weight set becomes the active set
when the sequencer starts that frame, after it has finished every row of
the frame before. So a frame is computed with one set of weights and one set
of registers throughout. Weights count as valid from the first frame start
after a complete weight packet (all 90 words need not be in one packet, but
the set must have been written since the last reset or BIST run).

Input contract
--------------

* Within a line, pixels may come at any pace up to one per cycle.
* The average line period must cover the row schedule plus the pipeline:
  at least 6,800 cycles (56.7 us), measured from line start to line start
  and averaged over the lines of each frame, from the start of line 0 to the
  start of line ``H-1``. It binds only frames that are computed.
* At most three lines may be ahead of processing. The raw line buffer has six
  row slots. Processing output row ``r`` needs raw rows ``r`` to ``r+2``.
* A gap-free burst (consecutive cycles with ``in_valid`` high) may be at most
  960 words long (three lines).
* The vertical blanking (from the last pixel of line ``H-1`` to the next frame
  start) must be at least 22,000 cycles (183 us). Three output rows remain
  after the last line (rows ``H-3`` to ``H-1``, 3 x 6,748 cycles), then the
  output FIFO, the residual queue and the 320-column offset update. At 240
  lines that gives a frame time of 1,654,000 cycles, 13.8 ms of the 16.7 ms
  at 60 Hz.

A stream within the contract can still push the last rows past the next
frame start, for example with a slow line near the end of the frame, the
last lines in bursts, weight packets in the blanking or an AGC stall. The
next frame then keeps the offsets from before the update and learns nothing
(see Offset learning), and no frame is lost. A readout that sends every
frame this way gets a learning update from every second frame.

With lines at the minimum spacing the block delivers
320 x 120 MHz / 6,800 = 5.65 Mpix/s against 4.61 Mpix/s for 60 Hz.

What breaks the contract, and what happens:

.. list-table::
   :header-rows: 1

   * - case
     - effect
   * - a line would overwrite a raw row that is still needed
     - the line is dropped, sticky ``overflow`` is set, the frame is abandoned
   * - a line start or frame start before 320 pixels of a line
     - the frame is abandoned (``format_error``), and a frame start also begins the new frame
   * - a frame start at a line boundary before ``H`` lines
     - the old frame is abandoned without ``format_error`` and the new frame begins
   * - a frame start less than 22,000 cycles after the last pixel
     - as above for a late update: the new frame keeps the older offsets and learns nothing, and no flag is set
   * - the residual queue is full when residuals arrive
     - sticky ``queue_overflow``, the frame whose residuals were lost is marked bad and its offset update is skipped

Within the input contract the residual queue never fills. A row keeps its
three raw rows until it ends, so at most three lines of offset reads can hold
the SRAM port while its residuals arrive, and the offset unit needs at most
nine free port cycles for each entry. ``queue_overflow`` is a guard for
streams that break the contract: when it is set, residuals were lost from
the column sums, so the frame whose residuals were lost (the next to end in
the sequencer) is marked bad and its offset update is skipped.

An abandoned frame is marked bad. The sequencer finishes the row that it has
started, skips the frame's other rows, frees its raw rows and skips its
state write-back. Its offset pass only clears the sums. A bad frame's
output rows that were already sent stay sent. A bad or abandoned frame also
leaves the block state invalid, so the next frame is computed with the gate
at 0, as after reset.

Output stream
-------------

Each output word carries one output pixel of each stripe from the same step:
stripe ``s`` in ``out_data[16s+15:16s]``, with bits 15:14 of each pixel
zero. A row is 80 words, image column ``80s + j - 2`` for local column ``j =
2`` to 81 in order, and a frame is ``H`` rows. ``out_sof`` is high with the
first word of each frame. ``out_prev_bad`` is high with that word when the
frame before it at the input was computed (with valid weights) and was bad
or abandoned, even if that frame gave no output. It is low on the first
output frame after reset or after a BIST run. A transfer happens in each
cycle in which ``out_valid`` and ``out_ready`` are both high. ``out_valid``
stays low until the weights are valid. A word, once offered, stays on the
port until it is taken.

The output path has a 16-word FIFO. The sequencer starts a pixel only when
the FIFO has room for that pixel and every pixel still in flight, so
backpressure of any length never drops a result. It only stalls the
schedule, at pixel boundaries.

Sequencer and schedule
----------------------

Each output pixel takes 84 steps. Lane ``k`` works on output channel ``k``.

.. list-table::
   :header-rows: 1

   * - steps
     - work (pixel ``p`` at local column ``c`` of row ``r``)
   * - 0 to 8
     - conv1 at ``(r+1, c+1)``, tap ``t = step``
   * - 9 to 80
     - conv2 at ``(r, c)``, tap ``t = (step - 9) / 8``, input channel ``(step - 9) mod 8``
   * - 81
     - gate of pixel ``p-1``
   * - 82
     - blend of pixel ``p-2`` (lanes 0 to 3)
   * - 83
     - output layer and residual of pixel ``p-3``

Gate, blend and output depend on each other, so each runs one pixel later
than the one before it, and every hand-off gets a whole pixel period. A row
is:

* two conv1-only computations of 9 steps (row ``r+1`` at local columns 1 and 2)
  to prime the window,
* 80 pixels of 84 steps (``c = 2`` to 81),
* three tail groups of steps 81 to 83 that drain the gate, blend and output
  stages,

6,747 steps and 6,748 cycles in all. Each frame starts with a parameter load (7 cycles) and a
conv1-only pass over row 0 (82 computations of 9 steps) once line 1 is in,
because the interleaved schedule computes conv1 one row ahead. The pass sends
a step every second cycle (1,476 cycles), because back-to-back conv1-only
computations read the raw buffer in two cycles of three and a line arriving
at full rate would then outrun its write queue.

Output row ``r`` starts when raw line ``min(r+2, H-1)`` has reached every
stripe. Raw row ``r`` is freed when output row ``r`` ends. At the end of a
frame the remaining rows are freed. A line counts as in 16 cycles after its
last pixel is written to the stripes, and a raw row is freed 16 cycles after
the last command of its output row reaches the stripes. Both margins are
part of the pipeline time that the input contract covers.

Every cycle carries one step or a bubble. A bubble is sent in the first cycle
of each row, when the weight SRAM is being written, when the next row's lines are not in, or when the
FIFO has no room at a pixel boundary. Each stripe's pipelines run every
cycle, so a bubble delays the following steps and breaks no dependency.

Stripe command interface
------------------------

The sequencer decides everything, and the stripes follow its commands. The
command fields (``cmd_*`` ports of ``tnr_stripe``) are listed in
:doc:`interface`. The operations are:

.. list-table::
   :header-rows: 1

   * - ``cmd_op``
     - name
     - meaning
   * - 0
     - ``PIXEL``
     - step ``cmd_step`` (0 to 83) of output pixel at local column ``cmd_col``
   * - 1
     - ``CONV1``
     - step ``cmd_step`` (0 to 8) of a conv1-only computation at local column ``cmd_col``
   * - 2
     - ``TAIL``
     - step ``cmd_step`` (81 to 83) of a drain group
   * - 3
     - ``PARAM``
     - load parameter word ``cmd_step`` (0 to 5: set words 84 to 89; 6: the control register, of which the stripe keeps ``shift``)

For ``PIXEL`` and ``CONV1`` the conv1 position's raw rows ``dy = -1, 0, +1``
are in raw slots ``cmd_raw_slot0`` to ``cmd_raw_slot2``. ``cmd_raw_pad0``
and ``cmd_raw_pad2`` say that the first or last of them lies outside the
image, and ``cmd_c1_pad`` that the conv1 position itself does (its result is
then written as 0). The conv1 result is written to feature slot
``cmd_feat_slot``. Conv2 reads feature rows ``r-1``, ``r`` and ``r+1`` from
slots ``cmd_feat_slot + 1``, ``+ 2`` and ``+ 0`` (modulo 3), with
``cmd_feat_pad0`` saying that row ``r-1`` lies outside the image.
``cmd_block_row`` and ``cmd_row_phase`` are ``r >> 2`` and ``r & 3``.
``cmd_wb_en`` and ``cmd_wb_block_row`` ask the stripe to write back the
block row named, which is in the other state bank, during this row.
``cmd_wb_en`` is high for the whole of every row with ``r & 3 = 0``. From
row 4 on it names block row ``r/4 - 1``. In row 0 it names the previous
frame's last block row, and only when the state is valid for this frame, so
that block row is written back during the next frame's row 0. It is low in
the conv1 pass over row 0. ``cmd_state_valid`` low forces the gate to 0.

Raw line buffer (256x16). Raw row slot ``n`` (0 to 5) holds local columns
``2m`` and ``2m+1`` in word ``42n + m``, the even column in bits 7:0. A
stripe writes a word when it has both pixels of a pair, and reads have
priority over writes, which wait in a small queue. Local columns that lie
outside the image (columns 0 and 1 of stripe 0, 82 and 83 of stripe 3, as
the ``edge_west`` and ``edge_east`` ports say) are read as 0.

Feature line buffer (256x64). Feature slot ``n`` (0 to 2) holds local
columns 1 to 82 in words ``82n + j - 1``, channel ``k`` in byte ``k``.

State banks (two 512x64). Block row ``by`` lives in bank ``by & 1``. Local
block ``b = 0`` to 19 (image block ``20s + b``) of block row ``by`` is at word
``10(by >> 1) + (b >> 1)``, the even block in bits 31:0, channel ``n`` in
byte ``n``. Words 300 to 319 of the bank hold the block row's running sums,
four 16-bit channels per block. The first row of a block row writes its sums
directly rather than adding to the old word, so the sums never need
clearing. Write-back reads the 20 sum words of the finished block row and
writes the means over its old state, in the bank that the current row does
not use. So no bank needs two accesses in one cycle. ``H`` must be at least
8, and a multiple of 8 so that the last block row of a frame and the first
of the next lie in different banks.

Full-precision pixels. Words 320 to 439 of bank 0 hold the corrected 14-bit
pixels of the stripe's own columns, in the same six row slots as the raw
buffer. Local column ``j`` (2 to 81) of raw slot ``n`` is at word
``320 + 20n + ((j - 2) >> 2)``, bits ``16i+13:16i`` with ``i = (j - 2) & 3``.
The top sends the corrected pixel with every raw write (``pw_full``), and the
stripe keeps it only for its own columns. It writes the two pixels of a pair
(``j`` even, then ``j + 1``) with one 32-bit masked write once it has both.
That write waits for a cycle in which bank 0 has no scheduled access. The
stripe reads pixel ``(r, c)`` at step 40 of its ``PIXEL`` command, from raw
slot ``cmd_raw_slot0``, and the read has priority. Scheduled accesses to one
bank never fall in consecutive cycles and a pair is complete at most every
second cycle, so one waiting write is enough. An assertion in the stripe
checks that a new pair never finds the last one still waiting.

Offset SRAM (512x64). Word ``c`` (0 to 319) holds column ``c``'s residual
sum in bits 47:16 and two offset fields, in bits 15:0 and 63:48. Words 320
to 511 are unused. A bit ``latest`` names the field of the last learning
update, and each input frame reads the field that ``latest`` named at its
frame start. Each input pixel reads its column's word, and this read has
priority. Residuals wait in a queue of 16 entries, plus the entry being
added (one entry per pixel period, the four stripes' residuals together),
and are added by read-modify-write of the sum field, with the byte mask
keeping the offsets, in cycles with no input. So a pixel read between the
read and the write of a residual update sees the right offset.

The frame-end pass rewrites all 320 words once, a read and a write each in
cycles with no input, so it needs at least 640 free port cycles. The next
frame's residuals wait in the queue until it has ended. A learning update reads the
field ``latest``, writes the new offset into the other field and clears the
sum, and ``latest`` changes when the pass ends, so a frame at the input
keeps reading its own field. A frame start in the cycle in which the update
ends takes the older field. Any other pass only clears the sums. A frame's
pass learns only if its field is still ``latest``. One bit is enough,
because passes run in frame order. If two updates were written between a
frame's start and its own pass, the second would belong to a frame that
started before the first was written, and that frame's pass cannot learn.

Resets and start-up
-------------------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - what it does alone
   * - ``rst_n``
     - CLK, both levels
     - 8 CLK cycles
     - Clears every CLK-domain register but the BIST fail map, aborts a BIST run, drops the current frame and any packet, and clears the sticky flags. TCK-domain registers and a TAP access in progress are unaffected.
   * - ``trst_n``
     - TCK
     - 2 TCK cycles (or five TCK cycles with ``tms`` high)
     - Puts the TAP in Test-Logic-Reset and clears its registers. A running BIST run and the frame in progress go on.

Both are asserted asynchronously. ``rst_n`` is synchronized once at the top (two stages) and then retimed by
two more stages in every group, so the top and all four stripes leave reset
on the same CLK edge. ``trst_n`` acts on the TAP directly, as IEEE 1149.1
has it, so the TAP follows TMS from the first TCK rising edge after
``trst_n`` rises. ``tms`` must be high while ``trst_n`` is released. In
``test_mode`` the synchronizer is bypassed, so that scan controls the reset
directly.

While ``rst_n`` is low and until the clear pass ends, ``out_valid`` is low,
every input word is ignored and ``out_ready`` has no effect. The clear pass
zeroes the 320 offset words and marks the weights and the block state
invalid. It takes 320 cycles. The first frame start is taken 512 CLK cycles
after ``rst_n`` rises at the latest. The first frame after reset only serves
to find the frame boundary, so the first output comes from the first frame
after a frame in whose blanking a weight packet arrived.

A BIST start request is the rising edge of the TAP's ``BIST_CTRL.start``
bit. After ``rst_n`` the CLK side waits to see that bit low before it takes
a new rising edge, so a reset never restarts a run. A start edge during a run
is ignored, and a start bit still high at ``done`` starts no second run.

Memory BIST
-----------

A March C- runs over all 18 memories at once, at 120 MHz, started from the
TAP::

    up/down(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up/down(r0)

Here 0 is the data background and 1 its inverse. The address counter spans
512 words, and the 256-word memories take part only in the lower half. One
background takes 10 x 512 = 5,120 cycles.

The data backgrounds follow the iterative two-dimensional scaling of
Yarmolik, Mrozek and Brantsevich on controlled random tests (section 2, its
corollary and Table 6). The two-bit template ``{11, 01}`` is scaled with the
test ``{00, 01}``: each step replaces each word ``T`` by ``T T`` and appends
``T ~T``. After ``k`` steps there are ``2^(k+1)`` words of ``2^(k+1)`` bits,
and any two differ in exactly half their bits. Written with bit position
``j`` counted from the left of the table (the most significant bit), word
``w`` of the test is::

    bit(w, j) = (j[0] | ~w[0]) ^ (w[1] & j[1]) ^ ... ^ (w[k] & j[k])

and bit ``j`` from the left is bit ``width - 1 - j`` of the memory word. The
64-bit memories use ``k = 5`` (64 backgrounds) and the 16-bit raw buffers
``k = 3`` (16 backgrounds, the raw buffers idle for backgrounds 16 to 63).
Examples that the tests use:

.. list-table::
   :header-rows: 1

   * - background
     - 16 bits
     - 64 bits
   * - 0
     - ``FFFF``
     - ``FFFFFFFFFFFFFFFF``
   * - 1
     - ``5555``
     - ``5555555555555555``
   * - 2
     - ``CCCC``
     - ``CCCCCCCCCCCCCCCC``
   * - 3
     - ``6666``
     - ``6666666666666666``
   * - 4
     - ``F0F0``
     - ``F0F0F0F0F0F0F0F0``
   * - 15
     - ``6996``
     - ``6996699669966996``
   * - 16
     - (idle)
     - ``FFFF0000FFFF0000``
   * - 63
     - (idle)
     - ``6996966996696996``

The march of a full run takes 64 x 5,120 = 327,680 cycles (2.7 ms).
``BIST_STATUS.done`` rises 560 cycles after the march ends, and on an idle
block a run takes 5,120 x (``last`` + 1) + 592 cycles from the accepted start
to ``done``, 328,272 for a full run.
``BIST_CTRL.last``
sets the last background index, 63 after reset, and a smaller value gives a
shorter run.

Procedure from the TAP:

1. Write ``BIST_CTRL`` with ``start = 0``, then with ``start = 1`` and
   ``last``.
2. The block stops taking input (the current frame is abandoned, and a
   packet in progress is dropped without ``cfg_error``), lets the sequencer
   finish its current pixel, drains the stripe write pipelines and the
   residual queue, and then raises ``A_BIST_EN`` in every wrapper. A row cut
   this way stays partial on the output. The stripes drop the pixels still
   in the gate, blend and output stages as the enable rises, and none of
   them comes out or enters the block sums later.
3. The march runs. Each stripe builds the background locally, compares each
   registered read word and keeps a sticky fail bit per memory.
4. ``A_BIST_EN`` falls, the clear pass runs, and ``BIST_STATUS.done`` rises
   with the 18-bit fail map.

After a run both weight sets and the state are invalid and the offsets are
zero, as after reset. The frame that BIST stopped gets no offset pass,
because the clear pass covers it. The input behaves as after reset (see
Input stream), but the active and staged registers and the sticky flags are
kept.

Test clocks and scan
--------------------

See :doc:`clocking`. Scan is full. In shift mode the top derives five 10 MHz
clocks from SCLK. Group 0 (the top's own logic and the TAP) shifts at slot 0
and groups 1 to 4 (stripes 0 to 3) at slots 1 to 4, 20 ns apart. The ring
that makes them is held at slot 0 while ``scan_en`` is low, with no SCLK
edge needed, so every load starts with group 0, the first one after
power-up included. The ``scan_phase`` output is high during the SCLK cycle
of slot 0 and low while ``scan_en`` is low. The scan inputs of group ``g`` are sampled by that group's
rising edge, so the tester changes them at the falling edge of the group's
shift clock, 10 ns after it rises, and reads the group's ``scan_out`` before
its next rising edge. In capture every group and the TAP take one
functional cycle at each SCLK rising edge while the memories are held idle,
and a BIST run started there makes no access and reports no failure.
