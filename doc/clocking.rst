Clocking and test modes
=======================

In normal operation the whole block runs on CLK at 120 MHz, and the TAP
runs on TCK. For scan we split the flops into five groups that shift at
different times, because the wafer-sort probe card cannot supply every flop
switching at once. Group 0 is the top's logic with the TAP, and groups 1
to 4 are stripes 0 to 3. Each group has a clock mux at the top, so a
stripe's ``clk`` port carries CLK, its shift clock or SCLK, depending on the
mode.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock (constraint name)
     - source
     - period
     - modes
   * - ``clk``
     - port ``clk``
     - 8.333 ns
     - func, bist
   * - ``tck``
     - port ``tck``, asynchronous to the others
     - 40 ns
     - func, bist
   * - ``sclk``
     - port ``sclk``
     - 20 ns
     - shift, capture
   * - ``shift_clk0`` to ``shift_clk4``
     - SCLK gated by bit ``g`` of the ring
     - 100 ns, 10 ns high, rising at 20g ns
     - shift

Inside a stripe the only clock is its ``clk`` port. It is 8.333 ns in func
and bist, 20 ns in capture and 100 ns with a 10 ns pulse in shift. The
constraints use a setup uncertainty of 3% of each period and a hold
uncertainty of 50 ps.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - group clocks
     - TAP flops
     - memories
   * - func
     - 0
     - 0
     - CLK
     - TCK
     - functional access
   * - bist
     - 0
     - 0
     - CLK
     - TCK
     - march from the BIST controller
   * - shift
     - 1
     - 1
     - ``shift_clk0`` to ``shift_clk4``, one per group
     - ``shift_clk0``
     - held idle
   * - capture
     - 1
     - 0
     - SCLK, every group together
     - SCLK
     - held idle

Func and bist differ only in whether a BIST run is in progress, so they share
the clock setup. ``scan_en`` must be low whenever ``test_mode`` is low.
``test_mode`` and ``scan_en`` are the static selects of the clock muxes and
must change only while CLK, SCLK and TCK are all stopped low. SCLK must be
low because the clock gates take their enables while it is low. CLK and TCK
must be low because the group and TAP muxes would otherwise give each group
and the TAP one rising edge when ``test_mode`` changes.

In ``test_mode`` the memory wrappers hold both enables low and
``A_BIST_EN`` at 0 from a flop outside the chains, so random shift data cannot
make a memory access. In shift ``scan_en`` also opens all functional clock
gates through their test enables.

Capture is a functional cycle. Each SCLK rising edge clocks every group and
the TAP once, and each flop takes the value that a CLK edge (a TCK edge for
the TAP) would give it in func, with the resets taken straight from the
ports. Only the memories behave differently, because they are held idle. A
write is lost, and a read returns the word that the macro read last, since
a disabled macro keeps its output. Work that needs no memory access
therefore goes on in capture as it would in func, one SCLK cycle for each
CLK cycle.

The end of a row is an example. Its last three output words come from the
three tail groups, whose commands follow the row's last pixel command within
9 cycles when no weight word is written meanwhile. The word before them is the result of that pixel command and
reaches the port more than 12 cycles after it, because ``res_valid`` follows
a step-83 command by 12 cycles. So once such a row's 77th word has been taken,
every command of the row has been sent, and in capture the row's last three
words leave the port with the values that func would give them. A stripe
that missed its capture clock would leave its previous pixel in its part of
those words.

A BIST run can be started from the TAP in capture. The controller then goes
through its whole sequence on SCLK, but ``A_BIST_EN`` stays 0, so no march
access reaches a memory. A read is compared only while ``A_BIST_EN`` is
high, so the run ends with ``done`` and a fail map of 0, which says nothing
about the memories. BIST is meant for func.

Shift clock generation
----------------------

The top divides SCLK by five with a one-hot ring of five flops on SCLK. Bit
``g`` of the ring drives the enable of a latch-based clock gate
(``sg13g2_slgcp_1``) on SCLK, whose output is ``shift_clk<g>``. The gate
latches its enable while SCLK is low, so a pulse appears one SCLK cycle after
the ring bit is set and is always a whole 10 ns SCLK high phase, with no
glitch. This gives five 10 MHz clocks rising 20 ns apart:

.. list-table::
   :header-rows: 1

   * - slot
     - clock
     - group
     - rises at
     - chains
   * - 0
     - ``shift_clk0``
     - top logic and TAP
     - 0 ns
     - ``scan_in[3:0]``
   * - 1
     - ``shift_clk1``
     - stripe 0
     - 20 ns
     - ``scan_in[7:4]``
   * - 2
     - ``shift_clk2``
     - stripe 1
     - 40 ns
     - ``scan_in[11:8]``
   * - 3
     - ``shift_clk3``
     - stripe 2
     - 60 ns
     - ``scan_in[15:12]``
   * - 4
     - ``shift_clk4``
     - stripe 3
     - 80 ns
     - ``scan_in[19:16]``

While ``scan_en`` is low the ring is loaded with slot 0 at every SCLK edge.
The tester gives at least one SCLK edge with ``scan_en`` low before each
load (the capture cycle does this), so the first SCLK rising edge after
``scan_en`` rises always clocks group 0, and each load starts with group 0. The ``scan_phase`` output is
high during the SCLK cycle of slot 0, which starts at the rising edge that
clocks group 0. A tester that loses count can find the phase again from it.

The ring flops, the five clock gates, the group clock muxes, the TAP clock
mux and the wrappers' ``A_BIST_EN`` flops are not in any chain.

Clock muxes
-----------

Each group has a mux of two ``tnr_clock_mux`` stages at the top. The first
picks the shift clock or SCLK by ``scan_en``, the second picks that test
clock or CLK by ``test_mode``. The group's clock tree starts at the mux
output, and for a stripe the tree continues inside the partition from its
``clk`` port.

The TAP flops have a separate mux, which picks TCK in func and bist and
group 0's test clock in shift and capture. Without it the TAP would be
unclocked in both scan modes.

Clock gates in the stripe
-------------------------

A stripe data register that loads only on some cycles takes its clock from
a latch-based gate (``tnr_clock_gate``, ``sg13g2_slgcp_1``) instead of an
enable multiplexer in front of its flops. Registers that load every cycle
(the window, operand, product and pipeline registers) need neither. The
small control registers (counters, pointers, valid bits), the 9-bit conv1
result address and the memory wrappers' flops keep their multiplexers, 44
flops in all. The gate's enable is the register's
load condition, and its test enable is the stripe's ``scan_en``, so every
gate is open in shift and works from its enable in capture, func and bist.
The enable is latched while ``clk`` is low, so the gated clock has no
glitch and a register loads exactly on the edges where its enable was high,
as with a multiplexer.

.. list-table::
   :header-rows: 1

   * - registers
     - gates
     - enable
   * - biases, shifts and staged tail parameters
     - 7
     - a PARAM word of step 0 to 6
   * - active tail parameters
     - 1
     - the commit, 16 cycles after the last PARAM word
   * - tail context, per entry and field
     - 24
     - the step that writes the field for that entry
   * - tail residual outputs
     - 1
     - a result leaving stage 11
   * - raw write queue, per entry, and the even pixel
     - 9
     - a push to that entry, an even column
   * - pending conv1 result
     - 1
     - a finished conv1 result
   * - state unit: even pixel, pixel pair, block sum, write-back mean
     - 4
     - the input pixel, the pair, the flush of stage 5, the write-back read
   * - lane accumulator and result, per lane
     - 16
     - the lane's accumulate and final-step controls

The 63 gates replace 1,705 enable multiplexers and their enable fan-out
(run record *Stripe area at its cause*, section Area by unit). Each gate drives up to 64 flops, so the tree
builder puts its own buffers behind the gate and balances those branches
against the ungated ones. The gates are not scan flops and are not in any
chain.

Separation at the flops
-----------------------

The shift clocks leave the gates 20 ns apart. At the flops, adjacent slots
must stay at least 16 ns apart at each corner, measured from the latest
edge of one group to the earliest edge of the next. The pairs are 0 and 1, 1
and 2, 2 and 3, 3 and 4, and 4 and the next period's 0. This leaves 4 ns for
the spread of insertion delay, counted from the latest flop of one group to
the earliest flop of the next, with the branches behind the stripes' clock
gates included, at each corner.

Lockup rule
-----------

No chain crosses a group today. If a chain ever has to run from an earlier
group into a later one, it passes a lockup flop clocked on the falling edge
of the later group's shift clock. Without it the later group would take, 20
ns later, the bit that the earlier group has just shifted, and the chain
would lose a bit. The lockup flop takes the bit 10 ns after the later group's
rising edge and holds it for a whole period, which leaves about 10 ns of hold
margin at the later group. A chain that runs from a later group into an
earlier one needs nothing, because the earlier group takes the bit 80 ns
after it was launched.

Reset synchronization
---------------------

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer (``tnr_reset_sync``) at the top. Its output is retimed by two
more stages in each group, including group 0, so the top and all four
stripes leave reset on the same CLK edge. The path from the synchronizer to
each group's first retiming stage is an ordinary one-cycle path. ``trst_n``
acts on the TAP directly, as IEEE 1149.1 has it, and ``tms`` is held high
while it is released.

In ``test_mode`` the synchronizer and the retiming stages are bypassed, so
the reset ports drive the flops' resets directly during scan.

Crossings
---------

TCK and CLK are the only asynchronous pair. ``BIST_CTRL.start`` crosses
into CLK through a two-stage synchronizer (``tnr_sync``), and the CLK side
takes ``BIST_CTRL.last`` only on the synchronized rising edge of ``start``,
after it has been stable for at least two CLK cycles. ``BIST_STATUS`` and
``STATUS`` cross into TCK the same way. The fail map is stable before
``done`` rises and stays stable until the next run.

Scan port timing
----------------

The scan inputs of group ``g`` are sampled by the group's rising edge. The
tester changes them at the group's falling edge and reads the group's
``scan_out`` before the next rising edge of the same group. All times below
are at the block's pins, relative to the SCLK rising edge that clocks group
``g``.

.. list-table::
   :header-rows: 1

   * - port
     - event
     - time
   * - ``scan_in`` of group ``g``
     - changes
     - 10 ns (the falling edge)
   * - ``scan_in`` of group ``g``
     - sampled
     - 0 ns and 100 ns
   * - ``scan_out`` of group ``g``
     - changes
     - after 0 ns
   * - ``scan_out`` of group ``g``
     - read by the tester
     - by 90 ns
   * - ``scan_phase``
     - high
     - from the edge that clocks group 0 to the next SCLK rising edge

The constraints therefore give ``scan_in`` an input delay of 10 ns and
``scan_out`` an output delay of 10 ns, both against the group's shift
clock. In capture the scan ports carry no data, and all groups run on SCLK
with its 20 ns period.

A load of chains of length ``n`` takes ``5n`` SCLK cycles, because each
group shifts once every five cycles. The chains are stitched by location
after placement, so their lengths and order follow the layout. In the final
netlists of runs S6, T12 and T13 the scan shift simulation
(``make check-scan-shift``) measured these, and the layout's
``scan_chains.txt`` lists the order:

.. list-table::
   :header-rows: 1

   * - chains
     - scan flops
     - shift cycles
   * - 0 to 3 (top)
     - 1,141, 1,141, 1,141, 1,142
     - 1,141, 1,140, 1,141, 1,142
   * - 4 to 19 (stripes, four each)
     - 843, 843, 843, 844 in every stripe
     - the same

Chain 1 is one cycle shorter than its flop count because it holds
``u_tap.tdo``, a falling-edge flop. It takes the bit of the flop before it
at the falling edge of the same period, so a pattern for that chain must be
1,140 bits long, not 1,141. Which chain holds the flop depends on the
stitching (it was chain 0 in run T8).
