Design review
=============

The architecture of Huai-TNR was checked by working concrete cases through
it: ordinary frames, limits and mode changes, and the area, timing, clock and
power budgets. Each row below is a case that failed, with its severity, the
fix now in :doc:`spec` (or the reason there is none) and the test or run that
covers it. Rows R1 to R10 come from the review of the first architecture and
rows S1 to S6 from the review of the revised specification. Rows S3.1 to
S3.14 come from two reviews of the change for S3, each working cases through
the changed specification with only the requirements beside it. Rows G1 to
G3 come from one review of the stripe's clock gates (release 1.1), done the
same way on :doc:`clocking`. Rows T1 to T9 come from one review of the
plan for the top's clock gates (release 1.3, :doc:`clocking`, Clock gates in
the top), read beside the requirements and the specification with the
ungated RTL, and row T10 from the first bench run of the gated RTL. Rows O1 to O8 come
from one review of the offset fields of release 1.4 (:doc:`spec`, Offset
learning), with only the requirements and the specification beside it. Tests are
runs of the testbench ``tb/tnr_tb.sv``, named by their plusarg. Every bench
run named here passes on the RTL of the sign-off runs in the runs folder.
Where an entry says "none", no run covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With three raw rows of 16 bits, line ``r+3`` needed the slot of raw row
       ``r``, which is freed only when output row ``r`` ends. At 7,000-cycle
       line spacing with 320-cycle bursts every line came 58 cycles early,
       and an evenly paced 60 Hz input (one word every 26 cycles) overflowed
       at line 3.
     - high
     - The raw buffer keeps INT8 pixels two to a word in six row slots. Pixels
       may come at any pace up to one per cycle, and the contract asks only
       for an average line period that covers the row schedule and the
       pipeline.
     - ``+test=workload`` (minimum spacing, full-rate bursts) and ``+test=paced`` (evenly
       paced lines), both against the model and the overflow flag
   * - R2
     - The interleaved schedule computes conv1 one row ahead, so conv1 row 0
       was never computed. Output row 0 used conv1 row 240 of the previous
       frame, and X after reset.
     - high
     - A conv1-only pass over row 0 at the start of every frame. Conv1
       positions outside the image are forced to 0.
     - ``+test=workload`` with very different first and last rows, the
       four-state reset check (``make check-reset-x``, RTL and the stripe's
       netlist), which finds no unknown control output, and every run of
       the bench in four states from power-up (``make check-bench-x``,
       RTL), which compares every frame of each run with the model
   * - R3
     - The last rows run in blanking and read the weight SRAM every cycle. A
       weight packet sent right after the last line found no free cycle and
       was lost without a flag. Bias and scale words had no read slot.
     - high
     - Each configuration word takes one sequencer cycle, which is sent as a
       bubble. Bias and scale are loaded into stripe registers at frame
       start.
     - ``+test=blank_packet`` (a full set in the first cycle of blanking, next frame
       against the model)
   * - R4
     - Gate, blend and output layer depend on each other and on conv2's
       results, and could not all finish in steps 81 to 83 at the slow
       corner.
     - medium
     - The three stages work on pixels ``p-1``, ``p-2`` and ``p-3``, each with a
       whole pixel period. A row is 6,747 steps.
     - ``+test=workload`` against the model, and stripe timing at the slow
       corner (+0.331 ns at placement, run S2)
   * - R5
     - The macro forbids any access in the cycle before and the cycle after
       ``A_BIST_EN`` changes. The first architecture covered only the cycle
       before, and the input path, the write pipelines and the queues kept
       running into the macros. The Liberty has no arc on ``A_BIST_EN``, so
       timing analysis cannot catch it.
     - high
     - Each wrapper registers ``A_BIST_EN`` and holds both enables low around
       the change. BIST entry blocks the input and drains all pipelines
       first.
     - wrapper assertion in every simulation, ``+test=bist`` (start in mid-burst),
       ``+test=bist_frames`` (frames after a run); the BIST run from the TAP
       on the flat final netlist (``make check-bist-netlist``, runs S6 with
       T12 and T13: 64 backgrounds, fail map 0, every memory's march counted at its
       pins)
   * - R6
     - In shift the macros were clocked with scanned controls. Random shift
       data made illegal accesses and drew about 14 mW per stripe that the
       shift IR budget did not count.
     - medium
     - In ``test_mode`` the wrappers hold both enables low and ``A_BIST_EN`` at
       0 from a flop outside the chains.
     - scan shift simulation of the final netlists (``make
       check-scan-shift``, where the wrappers' assertions no longer exist
       and only the chains' data is checked); ``+test=tap`` on the RTL,
       whose one-background BIST run in capture must end with an empty fail
       map, since no wrapper raises ``A_BIST_EN``; and shift IR per slot (``make
       check-shift-ir``: stripe 0.106%, top 0.439% at 1 times). The IR check
       still counts the disabled macros' input-pin power from their Liberty
       (3.9 mW a stripe), so it does not show the macros at leakage only
   * - R7
     - The TAP flops had only TCK, which no mode mux switched, so they were
       unclocked in shift and capture.
     - medium
     - The TAP takes group 0's test clock through its own mux. ``test_mode``
       changes with TCK stopped as well.
     - ``+test=tap``, which reads IDCODE through the TAP on group 0's test
       clock in capture and, in shift, checks that ``tdo`` moves in slot 0
       alone, on the RTL and both netlists, and which also starts and reads
       back a BIST run through the TAP on SCLK (on the RTL alone); the scan-phase bench
       (``tb/tnr_scan_tb.sv``), which also reads IDCODE in shift on the
       RTL; the top's whole sign-off (run T13), which times the TAP's flops
       in shift and capture with every other register (worst setup +5.37 ns
       in shift and +7.79 ns in capture, both into ``u_tap.tdo``; worst hold
       +0.099 ns in both; removal +0.229 ns); and the scan shift simulation through every chain
       (``make check-scan-shift``)
   * - R8
     - Reset cleared only flops. The offsets started as X and stayed X after
       the first offset update, and after BIST the march backgrounds were
       used as weights, offsets and state.
     - medium
     - A clear pass after reset and after every BIST run. The state starts
       invalid (gate 0), the weights stay invalid until a packet and a frame
       start have passed, and ``out_valid`` stays low until then.
     - ``+test=bist_frames``, ``+test=reset_clk``, ``+test=reset_tap`` and
       ``+test=reset_both``, and the four-state reset check with the stripe's
       netlist; a four-state simulation of the whole final netlist is not run
       yet
   * - R9
     - A stripe's 84 input writes came back to back into the single-port raw
       buffer, together with conv1's reads, which made 87 accesses in 84
       cycles.
     - medium
     - Two pixels to a word, so a write comes at most every second cycle.
     - assertion in the raw buffer that no read is deferred and the write
       queue never fills, in every run; it fired under full-rate bursts with
       the first four-entry queue, which led to the eight-entry queue and
       the spread-out conv1 pass
   * - R10
     - Over a macro only Metal5 (east-west) and TopMetal1 are free. The 100 to
       250 state channel signals could not reach the main area across bank 1
       and the feature buffer, and the passage beside them was 78 um wide.
     - medium
     - The raw buffer moves to the north-east corner beside bank 0, which
       leaves a 300 um passage east of bank 1 and the feature buffer. The
       banks' BIST compare stays in the channel.
     - stripe global route (run S1: 96 tracks of overflow on 96 gcell edges,
       the tightest gcell at 99%, over bank 1 rather than in the passage;
       run S6 at the frozen outline: 83 gcells over capacity by 100 tracks
       after repair, all in the state channel between the banks and none
       in the passage, as ``runs/tnr_stripe_global_route.png`` shows, and
       0 router violations after detailed route) and the floorplan check
       of layer directions and macro orientation (passes)
   * - S1
     - The output had no frame marker. A frame cut off by a dropped line or a
       reset shifted all later images as the AGC saw it.
     - high
     - ``out_sof`` marks the first word of every frame, and ``out_prev_bad``
       says that the frame before was bad or abandoned (:doc:`spec`, Output
       stream).
     - ``+test=overflow`` (a cut-off frame and the markers after it),
       ``+test=reset_clk`` (reset in mid-frame), ``+test=backpressure`` (markers held
       under stalls)
   * - S2
     - Three output rows remain after the last input line, not two. The
       stated blanking was too short for them, and the weight set could swap
       while rows of the old frame were still to run.
     - high
     - The minimum blanking of 22,000 cycles is derived from three rows and
       the offset update. The weight set swaps only when the sequencer starts
       the next frame, after it has finished the old one. A frame that starts
       before the offset update is written keeps the offsets from before it,
       and its own pass only clears the sums.
     - ``+test=blank_packet`` at the minimum blanking, and ``+test=overflow`` for a frame
       start during the offset update
   * - S3
     - Only the INT8 pixel is kept, so the output and the offset learning lose
       the low bits of the 14-bit image. With a shift of 6 the steps are 64
       counts, and a 20-count column error is not learned.
     - high
     - Fixed after RTL freeze. The owning stripe keeps the corrected pixel in
       bank 0's spare words, the output is the corrected pixel plus the
       network's change in whole steps, and the residual compares the
       corrected pixel with the network's estimate (:doc:`spec`,
       Arithmetic and Offset learning). What learning resolves is derived
       there, with its operating condition of noise of at least 3/8 of a
       step.
     - ``+test=paced``: pass-through weights at shifts 0 to 7 with
       saturated INT8 values and learned offsets (out equal to the corrected
       pixel), two flat rows 20 counts apart at shift 6 (outputs exactly 20
       apart), and 31 columns 20 counts off under 24 counts of noise (excess
       21.96, then 7.56, then 5.37 counts); the case generator's 60-frame
       model run (settles at 0.20 counts)
   * - S3.1
     - With the corrected pixel passed through, ``out - corrected`` is a
       whole number of steps, so no weights can reduce noise below half a
       step (17.8 counts rms at best for 24 counts of noise at shift 6).
     - high
     - A limit of the design, stated in :doc:`spec` (Arithmetic) with the
       bound for each shift. ``shift`` must put the step below the noise
       where noise reduction matters.
     - none; the bound is arithmetic
   * - S3.2
     - The first residual, ``corrected - out``, equalled the old one
       whenever ``out`` was not clipped, so learning was unchanged.
     - high
     - The residual compares the corrected pixel with the network's
       estimate, and the update takes out the mean column sum.
     - ``+test=paced`` (learning); every run compares the residual path
       through the offsets bit for bit with the model
   * - S3.3
     - The statement that no sum overflows 24 bits read as if it covered
       ``(y - x) * 2^shift``, which needs 25 bits at shift 7.
     - low
     - The output is formed in 32 bits, and the specification says so.
     - none beyond the model comparison of every run
   * - S3.4
     - :doc:`interface` had no outcome for a full-precision write meeting a
       scheduled access of bank 0, and an old text for PARAM word 6.
     - low
     - A row in Requests that meet, and an assertion in the stripe that a
       pair never finds the last one waiting.
     - the assertion, on in every run
   * - S3.5
     - The stripe utilization figure predates the change.
     - low
     - Measured again at the frozen outline after synthesis of the new RTL.
     - the floorplan check and sign-off's utilization in the layout run
   * - S3.6
     - :doc:`interface` gave the raw write queue four entries, and a burst
       at the start of a row needs five.
     - medium
     - The queue has eight entries with an overflow assertion; the text was
       wrong, not the RTL.
     - the assertion, on in ``+test=workload`` with 960-word bursts
   * - S3.7
     - The mean taken as ``T * 205 / 2^16`` and the update rounded down made
       every column creep the same way, so the whole image drifted (a
       sixteenth of a count a frame in a flat scene at rate 8).
     - high
     - The update is rounded to the nearest step. The common term that the
       constant leaves (0.24 counts of sum per count of mean residual) is
       rounded away.
     - the model's flat-scene check (no offset learned); not run over 1,000
       frames
   * - S3.8
     - A residual against the whole-step estimate cut a smoothed estimate a
       second time, and flat noisy scenes grew column steps of about one
       step.
     - high
     - The residual uses the estimate before the cut, ``ao * 2^shift /
       2^oshift`` plus half a step, rounded to the nearest count.
     - ``+test=paced`` compares it bit for bit; the long soak that showed
       the steps was a model of the reviewer's and is not run here
   * - S3.9
     - With pass-through weights and ``learn`` set, the residual is the
       pixel's place within its step, and a ramp becomes a staircase.
     - medium
     - :doc:`spec` says that learning needs a smoothing network and
       ``learn`` 0 otherwise.
     - ``+test=paced`` runs its pass-through frames with ``learn`` 0
   * - S3.10
     - A column with many saturated pixels has fewer residuals, so a common
       bias of the estimate shows as a column step.
     - medium
     - Stated as a limit in :doc:`spec` (Offset learning). The estimate is
       rounded to the nearest count, so an unbiased network leaves none.
     - none
   * - S3.11
     - BIST did not clear the frame total ``T``.
     - medium
     - The clear pass after reset and BIST clears ``T`` (the RTL already
       did), and the specification says so.
     - ``+test=bist_frames`` (frames with learning after BIST, bit for bit
       with the model)
   * - S3.12
     - No lower limit on ``rate``: an alternating column pattern diverges at
       rate 3 with 240 lines.
     - medium
     - :doc:`spec` gives the rule ``2^rate > (1 - w) H / 16``. The register
       is not checked against it.
     - none
   * - S3.13
     - Widths of ``T`` and of its product with 205 were not given.
     - low
     - 33 and 41 bits, stated.
     - none beyond the model comparison
   * - S3.14
     - "A saturated pixel keeps its value" holds only where the network
       leaves it unchanged.
     - low
     - The sentence says so.
     - ``+test=paced`` pass-through frames
   * - S4
     - The test controller could not know which SCLK cycle clocks which
       group, so it could not line up its scan data with the shift slots.
     - medium
     - The ring is held at slot 0 while ``scan_en`` is low, so every load
       starts with group 0, and the ``scan_phase`` output marks slot 0
       (:doc:`clocking`).
     - ``+test=tap`` and the scan-phase bench, which check ``scan_phase``
       over loads of several lengths after one to three capture pulses and
       fail on a ring that runs free; the scan shift simulation of the final netlists, which checks
       ``scan_phase`` in every SCLK cycle of a load through all 20 chains
   * - S5
     - Configuration words could not be told from pixels or flags. After a
       reset in mid-frame, the rest of the frame could be taken as
       configuration.
     - high
     - A packet format with both flags low and a header with a sync code,
       type and count, then an address and a checksum. Configuration is
       taken only in vertical blanking, after a complete frame since reset.
     - ``+test=config`` (good and broken packets), ``+test=reset_clk`` (no configuration
       taken from the rest of a frame)
   * - S6
     - The residual queue could overflow in bursts that the input contract
       allowed.
     - medium
     - The contract limits gap-free bursts to 960 words (three lines), and
       the queue holds 16 pixel periods of four residuals. An overflow marks
       the frame that ends next bad and skips its offset update
       (``queue_overflow``).
     - ``+test=workload`` with 960-word bursts (no overflow); no run fills
       the queue, so the ``queue_overflow`` flag itself is not exercised

   * - G1
     - A change from capture to func with CLK stopped high: the stripe's
       ``clk`` port is low while SCLK is selected, so when ``test_mode``
       falls the mux gives every group, and the TAP through its own mux,
       one rising edge with no reset around it. The text fixed only SCLK's
       stop level.
     - low
     - CLK, SCLK and TCK are stopped low at every change of ``test_mode``
       and ``scan_en`` (:doc:`clocking`, Modes; :doc:`integration`). Leaving
       scan also asserts ``rst_n`` and ``trst_n`` first.
     - none; the tap run keeps CLK and TCK running across the change
   * - G2
     - The clock-gate section cited its run record by file name.
     - low
     - Cited by title and section.
     - none needed
   * - G3
     - The 4 ns left by the 16 ns shift separation was given as a balance of
       the group trees, which gated branches that land later than the
       ungated ones in the same group could break.
     - low
     - The rule is stated flop to flop, gated branches included, at each
       corner.
     - ``make check-shift-clocks`` on the final netlists and parasitics
   * - T1
     - The plan gave the BIST controller's march gate the enable "out of
       idle", but ``last_q`` loads in idle, on the cycle that accepts a
       start. It would keep its reset value 0, and every run would march one
       background (about 5,700 cycles instead of 328,000).
     - high
     - The gate's enable is ``state != IDLE`` or the accepted start.
     - ``+test=bist`` (its second run asks for two backgrounds) and
       ``make check-bist-netlist``
   * - T2
     - The plan's row for the update pass gave one enable list for four
       gates. Read as one gate each, the pass address would miss its clear
       at pass start (later passes would run from 320 through 511 and wrap)
       and the marker would miss its load at frame end (residuals of a cut
       frame would land in the next frame's sums).
     - medium
     - Each register has its own row and full enable (pass start or pass
       read for the address, frame end taken or a pop while waiting for the
       marker).
     - ``make equiv-top-gating``, the proof of the gated top against
       release 1.2's top in functional mode with the gates read as load
       enables
   * - T3
     - The table's flops add up to 3,449, not the 3,467 stated.
     - low
     - Stated as 3,449.
     - none needed
   * - T4
     - Two counts of the keep list were wrong (sequencer control 38, not
       39; wrappers, synchronizers and ring 39, not 31).
     - low
     - Corrected, with ``st`` added to the sequencer row (42).
     - none needed
   * - T5
     - The keep list left the 4-bit ``st`` to the one-to-three-bit row, gave
       a reason for the counts that the gated in-flight, release and margin
       counts contradict, and kept the wrappers for a reason that is not one.
       The in-flight gate's enable also carried the credit compare across
       the band.
     - low
     - ``st`` is named with the sequencer's control. The counts' reason is
       that their terms are true in most cycles. The wrappers must see
       every edge around an ``A_BIST_EN`` change. The in-flight gate opens
       on a pixel's first step without the credit, which only the count's
       data reads.
     - sign-off's clock-gating checks at both corners
   * - T6
     - The largest gate fan-out is 75 flops (the work entry), not 71.
     - low
     - Corrected.
     - none needed
   * - T7
     - ``q_push`` was said to start at stripe 0's ``res_valid``. It starts at
       the FIFO's gather register ``r1_valid`` at the east end of the band
       and runs to the residual queue at the west end.
     - low
     - The path is named as it is.
     - sign-off's clock-gating setup checks at the slow corner
   * - T8
     - 18.76 ns and 19.24 ns were quoted as the separations of pairs 0-1
       and 4-0. They are the least of all pairs at the slow and the typical
       corner.
     - low
     - Quoted as per-corner minima.
     - ``make check-shift-clocks``
   * - T9
     - The output FIFO's 20 gates were reported as present in release 1.2.
       They are not. The FIFO's gates had been written in the working copy
       while the review read it.
     - none
     - None needed. The count of 84 new gates stands.
     - none needed
   * - T10
     - Found by the first bench run of the gated RTL, not by the review.
       Registers with a non-zero reset value (frame records, staged and
       active registers, the sequencer's frame registers) behind a closed
       gate came out of reset at zero, because two-state simulation applies
       an asynchronous reset only on its falling edge or a clock edge, and
       the bench starts with the reset low. Every bench run but two
       failed.
     - high
     - A gate whose registers have a reset value is also open while that
       reset is asserted.
     - every bench run, which passes with release 1.2's figures
   * - O1
     - An AGC stall during frame N's last rows makes frame N+1 overflow and
       be abandoned before it gives any output. N is good and complete, yet
       frame N+2's first word carries ``out_prev_bad``, which the integration
       notes tell the AGC to read as "drop what came of the frame before".
       A bad N followed by a good N+1 gives the same port sequence.
     - medium
     - None in release 1.4, which changes no marker rule. ``out_prev_bad``
       stays defined against the frame before at the input, even one with no
       output (:doc:`spec`, Output stream); listed as open.
     - none
   * - O2
     - With ``queue_overflow`` the breach table marked bad "the frame that
       ends next", which could be read as the next frame at the input.
     - low
     - The text names the frame whose residuals were lost, which is the next
       to end in the sequencer.
     - ``+test=overflow`` does not reach ``queue_overflow``; none
   * - O3
     - The documents did not say how a frame-end pass and the next frame's
       residuals share the offset SRAM, nor how long the pass is.
     - medium
     - The pass needs at least 640 free port cycles, and the next frame's
       residuals wait in the queue until it ends (:doc:`spec`, Offset SRAM).
     - ``+test=late_lines``, ``+test=late_blanking`` (exact output of the
       frames after a late update)
   * - O4
     - A blanking shorter than the contract's now leaves the next frame good,
       with the older offsets and no learning, while the integration notes
       said that every break of the contract drops or marks a frame. A
       readout that sends every frame late gets learning from every second
       frame, and nothing in ``STATUS`` shows it.
     - low
     - The breach table and the integration notes state the outcome, and the
       specification states the halved learning. No flag was added.
     - ``+test=overflow`` (frame 5, a short blanking)
   * - O5
     - A BIST start or ``rst_n`` while frame N's last rows and its update are
       still owed and frame N+1 is at the input: the plan said what happens to
       the current frame, not to N.
     - low
     - None in release 1.4. The clear pass zeroes both offset fields and the
       sums, so no stale update survives.
     - ``+test=bist_frames`` (a start in mid-row), ``+test=reset_clk``
   * - O6
     - During a long AGC stall several frames can start, overflow and wait
       for their passes. The plan gives no depth for the frame records.
     - low
     - None in release 1.4, which adds one bit to each record and no record.
     - none
   * - O7
     - A frame start in the cycle in which a learning update ends: the plan
       did not say which field the frame takes.
     - low
     - It takes the older field, and its own pass then only clears the sums.
       Either choice keeps the frame on one set of offsets.
     - none
   * - O8
     - Outside the change: the documents do not say from which frame's
       registers ``black`` is taken for a frame's last rows, which run after
       the next frame's registers are active.
     - low
     - None in release 1.4; listed as open.
     - none

The review of the clock gates also worked through, and found sound, loads
on exactly the enabled edges, the test enable in shift and capture, the
mode changes with SCLK low, reset, chains and lockup, timing at the gate,
power in capture and shift, and BIST. It left to the runs: setup on enables
decoded from the stripe's inputs, hold in shift across gated and ungated
flops, balancing of the branches behind the gates, the four-state reset,
the gate-level BIST run and the scan shift simulation.

The review of the offset fields (release 1.4) found sound the one-bit field
per frame, since passes run in frame order, that no frame reads a field
while a pass writes it, that no learning update is lost or applied twice,
two frames that start while one update is owed, the clear pass after reset
and BIST, and the figures of the blanking, frame time, throughput and
learning gain.

The review of the top's gates found sound every other enable against the
loads of the ungated RTL, including those from ``clear_start``, ``flush``,
``block``, ``run_end`` and ``reset_state``, the resets and the reset bypass
in ``test_mode``, the gates' enables after reset, shift and capture, the
FIFO's stall, credit and empty cases, hold on the enables, and the reasons
kept for the weight unit and the capture registers. It left to the runs:
setup of the longest enables at the slow corner, the delay behind the gates
and the spread of group 0 and the TAP in shift, hold between gated and
ungated flops, the drop in func and shift, and the synthesis flop count.

The first review also found these sound: the lockup flop on the later
group's falling edge (about 10 ns of hold margin), glitch-free shift clocks
from the latch-based clock gates, the output FIFO's credit rule, the state
bank capacity (320 of 512 words), the SRAM read path (6.80 ns with OCV
against 8.08 ns), the four-cycle weight path, the port budgets, the 4 ns of
latency spread that the 16 ns shift separation leaves, the IR split between
the levels, the background counts and the choice of eight lanes.
