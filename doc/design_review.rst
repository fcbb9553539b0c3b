Design review
=============

The architecture of Huai-TNR was checked by working concrete cases through
it: ordinary frames, limits and mode changes, and the area, timing, clock and
power budgets. Each row below is a case that failed, with its severity, the
fix now in :doc:`spec` (or the reason there is none) and the test or run that
covers it. Rows R1 to R10 come from the review of the first architecture and
rows S1 to S6 from the review of the revised specification. Tests are runs of
the testbench ``tb/tnr_tb.sv``, named by their plusarg. Every bench run named
here passes on the RTL at commit ``3825071`` (sign-off's bench check, 12 runs
in 16 s). Layout runs are those of the runs folder. Where an entry says
"not run yet", that part is still open.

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
     - ``+test=workload`` with very different first and last rows, and the
       four-state reset check (``make check-reset-x``, RTL and the stripe's
       netlist), which finds no unknown control output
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
       and only the chains' data is checked), and shift IR per slot (``make
       check-shift-ir``: stripe 0.106%, top 0.439% at 1 times). The IR check
       still counts the disabled macros' input-pin power from their Liberty
       (3.9 mW a stripe), so it does not show the macros at leakage only
   * - R7
     - The TAP flops had only TCK, which no mode mux switched, so they were
       unclocked in shift and capture.
     - medium
     - The TAP takes group 0's test clock through its own mux. ``test_mode``
       changes with TCK stopped as well.
     - ``+test=tap``, and the scan-phase bench (``tb/tnr_scan_tb.sv``), which
       reads IDCODE through the TAP on group 0's test clock in capture and
       in shift; the top's whole sign-off (run T13), which times the TAP's
       flops in shift and capture with every other register (worst setup
       +5.37 ns in shift and +7.79 ns in capture, both into ``u_tap.tdo``;
       worst hold +0.099 ns in both; removal +0.229 ns);
       and the scan shift simulation through every chain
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
       before the offset update has ended is marked bad (``early_frame``).
     - ``+test=blank_packet`` at the minimum blanking, and ``+test=overflow`` for a frame
       start during the offset update
   * - S3
     - Only the INT8 pixel is kept, so the output and the offset learning lose
       the low bits of the 14-bit image. With a shift of 6 the steps are 64
       counts, and a 20-count column error is not learned.
     - high
     - Open, not built. A fix would keep the full-precision centre pixels
       beside the raw buffer (for example in the state banks' spare words)
       and form the output as the corrected pixel minus a correction from
       the network.
     - none
   * - S4
     - The test controller could not know which SCLK cycle clocks which
       group, so it could not line up its scan data with the shift slots.
     - medium
     - The ring is held at slot 0 while ``scan_en`` is low, so every load
       starts with group 0, and the ``scan_phase`` output marks slot 0
       (:doc:`clocking`).
     - the scan-phase bench, which checks ``scan_phase`` over loads of every
       length after one to three capture pulses and fails on a ring that runs
       free; the scan shift simulation of the final netlists, which checks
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

The first review also found these sound: the lockup flop on the later
group's falling edge (about 10 ns of hold margin), glitch-free shift clocks
from the latch-based clock gates, the output FIFO's credit rule, the state
bank capacity (320 of 512 words), the SRAM read path (6.80 ns with OCV
against 8.08 ns), the four-cycle weight path, the port budgets, the 4 ns of
latency spread that the 16 ns shift separation leaves, the IR split between
the levels, the background counts and the choice of eight lanes.
