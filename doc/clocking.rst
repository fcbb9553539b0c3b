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

A scan load leaves every flop in the chains with whatever was shifted into
it, and the controller waits in its drain until the input parser, the write
pipeline, the sequencer, the offset unit and the weight unit are idle. After
a load, the tester therefore pulses ``rst_n`` and ``trst_n`` with SCLK
stopped before it starts a run. In test mode both reach their flops
directly, so this works for any chain order. The reset starts the offset
unit's clear pass of 320 cycles, and a run started after the pass raises
``done`` 5,120 x (``last`` + 1) + 595 SCLK cycles after the edge that sets
the start bit (5,715 for ``last`` 0). A run
started during the pass waits out the rest of it in the drain.

A full load would serve as well only with a pattern made for each layout's
chain order. A load of zeros is not the reset state, because the netlist
keeps flops that reset to 1 (the offset unit's ``clear_active``, for
example) inverted in a resetting flop, so a zero there starts the clear
pass. It would also take 5,795 SCLK cycles against the reset's few.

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

While ``scan_en`` is low the ring is held at slot 0 and ``scan_phase`` low
through an asynchronous reset, because SCLK is stopped in func and bist and
the first load after power-up comes with no SCLK edge before it. The first
SCLK rising edge after ``scan_en`` rises therefore clocks group 0 alone, and
each load starts with group 0. ``scan_en`` changes only with SCLK stopped
low (Modes), so the release meets no SCLK edge. The ``scan_phase`` output is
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

Clock gates in the top
----------------------

The top's own logic uses the same gate as the stripe (``tnr_clock_gate``,
test enable ``scan_en``). Every gate is open in shift and follows its
enable in capture, func and bist, so a register loads on exactly the edges
where its multiplexer used to select the new value. A gate covers one
register or a set of registers that load under one condition. Where a set
has inner conditions (the sequencer's frame registers, the parser's packet
state), those stay as multiplexers behind the gate, and the gate only stops
the clock in the cycles where nothing in the set can change.

A gate whose registers have a reset value is also open while that reset
(``rst_n`` inside the top, ``trst_n`` in the TAP) is asserted. The reset is
asynchronous and needs no clock edge in silicon, but a two-state simulation
applies an asynchronous reset only on its falling edge or on a clock edge,
and at power-up the reset can start low with no falling edge. Without the
term, the RTL bench saw those registers at zero instead of their reset
values (review row T10).

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - enable
     - gates
     - flops
   * - offset unit
     - residual queue, per entry (column, four residuals)
     - a push to that entry (``q_push``, ``q_tail`` equal to the entry)
     - 16
     - 1,136
   * - offset unit
     - write queue, per entry (address, word, full-word flag)
     - a computed word for that entry (``r2_valid``, ``wq_tail``)
     - 4
     - 232
   * - offset unit
     - work entry (``w_k``, ``w_addr``, ``w_res``)
     - a queue pop or a read of the entry's next column
     - 1
     - 75
   * - offset unit
     - frame residual total
     - the start of an update pass, a residual word, or the clear start
     - 1
     - 33
   * - offset unit
     - mean column sum
     - the start of an update pass
     - 1
     - 24
   * - offset unit
     - pass address
     - the start of an update pass, or a read of the pass
     - 1
     - 9
   * - offset unit
     - rate and apply flag of the pass
     - a frame end taken in idle
     - 1
     - 5
   * - offset unit
     - marker (residuals still owed to the ending frame)
     - a frame end taken in idle, or a queue pop while waiting
     - 1
     - 5
   * - offset unit
     - clear address, queue head, queue tail
     - a clear write or clear start, a pop or clear start, a push or clear
       start
     - 3
     - 17
   * - output FIFO
     - word store, per entry
     - a gathered word for that entry (``r1_valid``, ``wr_ptr``)
     - 16
     - 1,056
   * - output FIFO
     - output stage, per word
     - a fill of that word (``fill``, ``fill_sel``)
     - 2
     - 132
   * - output FIFO
     - write and read pointers
     - ``r1_valid``, ``fill``
     - 2
     - 8
   * - input parser
     - line state (line and column counts, slots, frame number, slot owners)
     - an accepted word, or the rising edge of the memory test block
     - 1
     - 50
   * - input parser
     - packet state (type, counts, address, checksum, byte, bad flag)
     - a configuration word
     - 1
     - 37
   * - input parser
     - packet bytes 0 to 6
     - a data word at that byte position
     - 7
     - 56
   * - input parser
     - weight word to the weight unit
     - the eighth byte of a good weight word
     - 1
     - 71
   * - input parser
     - staged, active and frame-record registers, pixel event fields
     - a good register packet's checksum, a frame start with staged
       registers, a frame start, a pixel or line start
     - 4
     - 117
   * - frame table
     - record fields, per record
     - a frame start for that record
     - 4
     - 128
   * - frame table
     - line count, per record
     - a frame start or a line for that record
     - 4
     - 32
   * - write pipeline
     - conversion registers, line margin count
     - a frame's first pixel, the line's last pixel or a running count
     - 2
     - 24
   * - sequencer
     - frame registers (base, last row, black level, shift, rate, flags,
       last height)
     - a frame start that is taken
     - 1
     - 41
   * - sequencer
     - row context, row position (row, raw slot, feature slot)
     - the start of the conv1 pass or of a row, the end of a row's last
       tail group or of the conv1 pass
     - 2
     - 44
   * - sequencer
     - frame end (apply flag, rate, last block row), row release,
       pixels in flight
     - the end of a frame's drain, a row end or a running release count,
       a result, a pixel's first step (without the credit, which only the
       count's data sees) or the end of a memory test
     - 3
     - 27
   * - BIST controller
     - march position (address count, element, background, last background)
     - the controller is out of idle, or a start is accepted in idle
     - 1
     - 25
   * - BIST controller
     - fail map
     - the end of the tail wait
     - 1
     - 18
   * - TAP
     - data shift register, instruction registers, BIST control
     - capture or shift of a data register, an instruction register step
       or reset, an update of BIST control or reset
     - 3
     - 47

That is 84 gates over 3,449 of the 4,644 flops. These keep their
multiplexers, or have none:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - reason
   * - pipeline and capture stages: the sequencer's three command stages,
       the write pipeline's four stages, the offset unit's read pipeline,
       the FIFO's gather stage, the parser's port register, the weight
       write stage, the capture registers at both SRAMs' outputs and the
       BIST fan-out
     - about 1,000
     - no load enable, since they take a new value on every edge. The
       capture registers also keep nothing in front of them, because the
       SRAM read path is the slowest path of the top
   * - counts and flags written in every cycle (queue counts, write queue
       count, FIFO count, slot busy bits, sticky status)
     - 30
     - each is written in every cycle from push, pop, release or set
       terms that are true in most cycles of a frame, so a gate would
       seldom close. The in-flight count, the release count and the line
       margin count are gated because they stay idle for most of a row
   * - the sequencer's state (``st``), step, column, tail group and drain
       count, and its issue stage (``s0_op``, ``s0_step``, ``s0_col``)
     - 42
     - step and the issue stage load in almost every cycle of a row. The
       state, column, group and drain load from five arms of the state
       machine, and a separate enable would repeat its decode for 19 flops
   * - registers of one to three bits (state, flags, two-bit pointers, tag
       queue, record abandon flags)
     - about 90
     - below the four-bit rule
   * - memory wrappers, synchronizers, the shift-clock ring and gates, the
       clock muxes and ``tdo``
     - 39
     - kept as in the stripe. The wrappers must see every edge around an
       ``A_BIST_EN`` change, the synchronizers must see every edge, and
       ``tdo`` loads on the falling edge of every TCK cycle
   * - weight unit
     - 0 gated
     - it holds no load-enabled register of four bits or more. Its write
       stage and capture register load every cycle, and the set state is
       three single flops

The flop counts are the RTL's. Synthesis removes the constant upper bits
of the gathered pixels and may merge others, so its counts come out a little
lower.

Place in the tree
~~~~~~~~~~~~~~~~~

The gates sit at the leaves of group 0's tree. Group 0's mux output is the
root, the tree builder drives every gate's clock pin and every ungated flop
from it, and puts its own buffers behind each gate for the gate's flops. A
gate drives at most 75 flops (the offset unit's work entry), so each gated branch
is one or two buffer levels deep. The TAP's three gates sit behind the
TAP's own mux in the same way. The placer puts each gate with its
registers, so the 16 gates of one queue or FIFO stand together in their
unit's part of the band.

Enable timing
~~~~~~~~~~~~~

The gate latches its enable while its clock is low and must have it before
the clock rises at the gate, which is earlier than at the flops by the
branch below the gate (gate and buffers, about 0.4 to 0.6 ns at the slow
corner). An enable therefore has less time than the same flops' data had
through a multiplexer. The per-entry enables are decoded from a four-bit
pointer and one valid bit (``q_tail`` with ``q_push``, ``wr_ptr`` with
``r1_valid``), two levels of logic from registers. Note that the offset
unit's per-column residual sums are not registers. They are held in the
offset SRAM, one word per column, and updated by read-modify-write, so no
enable is decoded from a column index. The longest enable is
``q_push``. It starts at the FIFO's gather register ``r1_valid`` at the
east end of the band and runs to the residual queue under stripe 0 at the
west end, about 3.5 mm. The in-flight count's gate leaves out the credit
compare, which also crosses the band, so only the count's data waits for
it. Sign-off times each enable against its gate's clock at both corners in
every mode, as a clock-gating check.

Shift separation and insertion spread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift every gate is open, so group 0's flops see ``shift_clk0`` through
the gate and its branch. The gated branches add the gate's delay to those
flops' insertion, and the tree builder balances them against group 0's
ungated flops as it does in the stripe. The 16 ns separation at the flops
is checked flop to flop, gated branches included, at each corner, against
the 4 ns that the 20 ns slots leave for spread (Separation at the flops).
In release 1.2 the least separation of any adjacent pair was 18.76 ns at
the slow corner and 19.24 ns at the typical one, so the gates can take up to
about 2.7 ns of extra spread before the rule binds. In capture and func the gates follow their enables and group 0's
skew is judged by setup and hold.

TAP and BIST clocks
~~~~~~~~~~~~~~~~~~~

The TAP's gates use ``tap_clk``, the output of the TAP's own mux: TCK in
func and bist, group 0's test clock in shift and capture. Their enables
come from the TAP state machine on the same clock. ``trst_n`` still clears
the gated registers directly. The memory test runs on CLK. The BIST
controller's march registers stop when it is idle, which is all of
functional operation. The macros' ``A_CLK`` and ``A_BIST_CLK`` stay on the
ungated group clock, and so do the memory wrappers, which must see every
edge around an ``A_BIST_EN`` change.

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
``done`` rises and stays stable until the next run. It is loaded at the end
of a run's tail, while ``done`` is low, and ``rst_n`` leaves it alone. A
``BIST_STATUS`` capture that still sees the synchronized ``done`` high after
``rst_n`` has cleared ``done`` therefore reads the run's map with it.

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
after placement, so their lengths and order follow the layout. Nothing
depends on that order, because a memory test after a load starts from the
reset described above. In the final
netlists of runs S22 and T50 the scan shift simulation (``make
check-scan-shift``) measured these, and the layout's ``scan_chains.txt``
lists the order:

.. list-table::
   :header-rows: 1

   * - chains
     - scan flops
     - shift cycles
   * - 0 to 3 (top)
     - 1,159 each
     - 1,158, 1,159, 1,159, 1,159
   * - 4 to 19 (stripes, four each)
     - 900, 900, 900, 901 in every stripe
     - the same

Chain 0 is one cycle shorter than its flop count because it holds
``u_tap.tdo``, a falling-edge flop. It takes the bit of the flop before it
at the falling edge of the same period, so a pattern for that chain must be
1,158 bits long, not 1,159. Which chain holds the flop depends on the
stitching (it was chain 1 in the layouts of release 1.2).
