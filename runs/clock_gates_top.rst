Clock gates in the top (release 1.3)
====================================

Release 1.2's top had 4,644 flops and no clock gate outside the scan clock
unit, so every register that loads under an enable reloaded through a
multiplexer on every CLK edge. Its own logic drew 41.1 mW of the 130.7 mW in
run T38 (clock tree 11.0 mW, registers 21.3 mW, logic 2.3 mW, the two SRAMs
6.4 mW) and had 20,004 cells at synthesis against the plan's 13,000. The
specification asks for clock gating throughout. The plan is in
:doc:`../doc/clocking` (Clock gates in the top), its review in
:doc:`../doc/design_review` (rows T1 to T10).

RTL and bench
-------------

84 gates (``tnr_clock_gate``, test enable ``scan_en``) now clock 3,449 of
the 4,644 flops: the offset unit's residual and write queues and pass
registers, the FIFO's store and output stage, the parser's line, packet,
record and pixel registers, the frame table's records, the write pipeline's
conversion registers, the sequencer's frame, row and release registers,
the BIST controller's march position and fail map, and the TAP's data,
instruction and control registers (commit ``adc7a12``). Synthesis fell from
20,004 to 12,629 cells of the top's own logic, with the same 4,644
registers.

The first bench run of the gated RTL failed in ten of twelve runs (review
row T10). Registers with a non-zero reset value behind a closed gate came
out of reset at zero, because two-state simulation applies an asynchronous
reset only on its falling edge or a clock edge, and the bench starts with
``rst_n`` already low. Such a gate now also opens while its reset is
asserted. The locked bench then passes with release 1.2's figures: the same
330,572 cycles of the workload run, the same steady window (1,693,711 ns to
2,729,662 ns) and 4.942 Mpix/s.

Sign-off's mutants check on the gated RTL, before any layout, caught 27 of
30 and 18 of 20 at the top (bar 26 and 14), against 26 and 18 for release
1.2. Coverage rose to 97.0% of lines and 94.3% of branches (96.9% and
93.7%). The new survivor is argued in ``tests/cases/README.rst`` (Mutants
that survive).

Equivalence with release 1.2
----------------------------

``make equiv-top-gating`` proves the gated top's RTL equal to release
1.2's top RTL in functional mode, with every gate read as the load enable
of its flops and the stripes and SRAMs as boxes compared at their pins:
EQUIVALENT in 16 s, 1,370 compare points, from reset and also from any
power-up state. It needs the checker's setting that a reset's release is
settled at the clock edge. Without it the proof finds a difference at
``out_data[11]``, where the checker lets a stage word load on the edge that
releases the reset through a gate still latched open by ``!rst_n``. In
silicon that register is still in reset there, which the removal check
times. With the golden's unknown values free instead of don't-care the job
ends without an answer after 446 s (the known out-of-range read in the
parser), and ``equiv-top-gating-bad`` finds its planted fault
(``tests/cases/output_store_gate_open.patch``) as it must. Scan and capture
are not in this proof. The routed top is proved against its own RTL in
functional and capture mode and unit by unit as in release 1.2.

Layouts
-------

Every layout below is the top on release 1.2's stripe (the stripe is
unchanged), routed, with no ECO round. Sign-off figures come from its
slack, electrical, clocks and gate-level checks (``--only``), and flat
timing from ``make check-flat-timing`` where it was run.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - sign-off setup, hold
     - result
   * - T39
     - gated RTL (``adc7a12``), release 1.2's flow
     - +0.405 ns, -0.109 ns
     - ``rst_n`` removal at ``u_rst_port.stage2`` missed in capture
   * - T40
     - ``rst_n`` removal timed in the layout against CLK (not committed)
     - +0.766 ns, +0.030 ns
     - ``trst_n`` removal at the TAP's gated data register below the
       margin; one net at 302.1 fF against 300
   * - T41
     - both resets timed against SCLK (``9820609``)
     - +0.767 ns, +0.084 ns
     - gate-level tap run fails from every start
   * - T42
     - BIST controller's state heads its chain (``442678a``)
     - +0.330 ns, +0.069 ns
     - tap run passes
   * - S19, T43
     - ``make signoff`` from a clean clone of ``476bb4b`` (T42's layout)
     - +0.330 ns, +0.069 ns
     - flat setup -0.003 ns at ``scan_out[10]``; three bad-input
       targets named registers that the gates renamed
   * - T44
     - setup repair to 0.3 ns
     - +0.655 ns, +0.059 ns
     - flat timing passes; tap run fails again
   * - T45
     - the controller's arming flag and start synchronizer head the chain
     - +0.459 ns, +0.047 ns
     - tap run passes; ``in_data[11]`` hold in capture below the margin
   * - T46
     - capture's port holds timed in the layout against SCLK
     - +0.490 ns, +0.075 ns
     - clock slew 202 ps (limit 150) at the offset SRAM's capture flops
   * - T47
     - each SRAM's clock pin on the nearest leaf of its capture flops
       (``f3cef5f``)
     - +0.490 ns, +0.081 ns
     - every check passes but the gate-level bist run from seed2; flat
       setup +0.356 ns, hold +0.081 ns

Reset ports (T39 to T41). In capture the tester drives ``rst_n`` like
data, and sign-off times its release at the flops that it clears directly,
the reset synchronizer's two stages, against SCLK's mean arrival. The
functional constraints set a false hold path from ``rst_n`` (in func the
synchronizer takes care of the release), and the layout is repaired with
them, so no hold was ever repaired on that path. Release 1.2 passed it by
0.061 ns in sign-off and 0.048 ns in flat timing. The gates moved the tree,
and the check missed::

    fail removal/capture/slow_1p08V_125C: -0.10877 ns (at least 0), rst_n to u_rst_port.stage2$_DFF_PN0_/RESET_B

The layout's constraints (``flow/tnr_top/layout.sdc``) now take that false
path off for the repair and give both reset ports a minimum input delay
against SCLK's mean arrival, as capture has it. With ``rst_n`` alone and
against CLK (T40), ``trst_n`` was next, since the TAP's data register is
behind its new gate and its clock comes later. From T41 on, both removal
checks keep well over the margin (+0.258 ns for ``rst_n`` and +0.311 ns for
``trst_n`` at the fast corner in T45 and T41). T45 showed the same for the
other ports: ``in_data[11]`` had +0.070 ns of hold in func and +0.047 ns in
capture, because the two modes refer to different mean arrivals, so the
layout now repairs the capture holds of every port as well (T46).

Partial scan loads (T41 to T45). The tap run loads the chains part way
(nine shifts of group 0 with ``scan_in`` low), resets only the TAP and
starts a memory test from the TAP in capture. On T41's final netlist it
failed from all four starts::

    BENCH ERROR at 60131.0 ns, cycle 7216: BIST_STATUS 00000 2000 SCLK cycles into a run in capture, expected busy

The BIST controller's three state flops sat together in chain 0, and the
load shifted the march state into them with ``busy`` low, so the start was
never accepted. Release 1.2's chain order had left them idle by chance. The
chains are stitched by location, so every new layout reorders them.
``SCAN_FIRST`` puts the named flops at the head of their chain, where a load
with ``scan_in`` low writes zeros. With the state alone there (T42, T43)
the run passed. On T44's final netlist the controller was already draining
for a run of 64 backgrounds (the TAP's reset value of 63 for the last one)
during the capture IDCODE read, before the run's own start. With the TAP
just reset, only the loaded values of the arming flag and the start
synchronizer can have accepted that start. The run's own start then found
the controller busy::

    BENCH ERROR at 167126.0 ns, cycle 20056: BIST in capture not done after 7097 SCLK cycles

From T45 on those three flops head the chain with the state, and the tap
run passes on every layout since.

Flat setup (T43, T44). T43 passed sign-off with +0.330 ns, on a stripe's
scan output in func, but flat timing gave -0.003 ns on the same kind of
path::

    FAIL  flat-timing func/slow  setup -0.003 ns, hold 0.248 ns, tns -0.003/0.000 ns, failing ends 1/0
          setup worst     -0.003 ns  u_stripe1/g_lane[5].u_lane.acc[19]$_DFF_P_/Q -> scan_out[10] (boundary)

In func the scan outputs are idle but held to their port budget (4.2 ns
against the top's mean arrival, which is 2.5 ns later in the tree than the
stripes' clock pins). Hold repair at the fast corner puts three or four
delay cells on each, which take up to 2.5 ns at the slow corner, and the
top's flow repaired setup only to zero margin. It now repairs to 0.3 ns,
as the stripe's does, and flat setup is +0.356 ns (inside a stripe) from
T44 on, with the scan outputs at +1.27 ns in sign-off.

Clock slew (T46). After the tree, each SRAM's clock pin joins a leaf net of
its own capture flops. The hook took the leaf with the fewest sinks, which
in T46 stood far from the offset SRAM, and the capture flops' clock edge
took 202 ps against the 150 ps limit. It now takes the leaf whose buffer
stands nearest the pin (58 um for the offset SRAM in T47).

Gate-level bist run from seed2 (open). Every layout from T41 on fails one
gate-level run, the bist run from the random start seed2, on the
synthesized netlist and from T44 on also on the final one::

    fail synth/test=bist,...: fails from seed2: BENCH FAIL: 1 errors, after: BIST of 1 backgrounds with a stuck bit done after 5827 cycles, fail map 0ffcb

At the top the stripes are simulated as their RTL, whose asynchronous
resets act only on an edge. From this start stripe 3's reset input is low
from time zero with no falling edge, so its retiming stages keep a random 1
until the first CLK edge, and at that edge both state banks' wrappers make
a BIST access from random state. Our SRAM model counts that as the first
BIST run and ends the stuck cell when ``A_BIST_EN`` falls a cycle later.
Release 1.2's synthesized netlist fails the same way from seed 40 (fail
map ``3fc4b``, stripe 1's memories), and of 40 starts tried by hand it
failed once, this release's synthesized netlist five times in 36. In
silicon the stripe's reset acts on its level, so the design is not at
fault. The fix belongs in the SRAM model, which should count only accesses
after reset, but the bench is held unchanged in release 1.3. The item
stands in ``signoff/pending``, and the top gives SIGNOFF OPEN, not PASS.
``make check-bist-netlist`` runs BIST on the flat final netlist and passes.

Figures before and after
------------------------

Release 1.2 is run T38 (commit ``58a817d``), release 1.3 run T48 (commit
``07959ff``, the same layout as T47), both from ``make signoff`` in a clean
clone. Power is sign-off's, over the workload run's steady window at the
typical corner; the top's own power is its clock tree, registers and logic
and its two SRAMs (the four stripes give 89.6 mW in both).

.. list-table::
   :header-rows: 1

   * - figure
     - T38
     - T48
   * - top's own power: clock tree, registers, logic, SRAMs
     - 11.0, 21.3, 2.3, 6.4 mW
     - 5.5, 6.5, 2.2, 6.4 mW
   * - top's own power, total
     - 41.1 mW
     - 20.7 mW
   * - top with the four stripes
     - 130.7 mW
     - 110.4 mW
   * - static drop, VDD and VSS
     - 0.54%, 0.47%
     - 0.52%, 0.45%
   * - shift IR, top, worst slot (slot 4)
     - 0.307%
     - 0.307%

The registers' power fell by 70%, since most of the flops now see a clock
only in the cycles where they load, and the clock tree's by half, since the
branches behind the gates stop with them. The aim of 30 mW is met with 9 mW
to spare.

By kind of cell (``make area-table``, um2 and cells):

.. list-table::
   :header-rows: 1

   * - kind
     - T38 synthesis
     - T38 routed
     - T48 synthesis
     - T48 routed
   * - registers
     - 227,524 / 4,644
     - 295,072 / 4,644
     - 227,528 / 4,644
     - 294,985 / 4,644
   * - clock gates
     - 154 / 5
     - 154 / 5
     - 2,745 / 89
     - 2,745 / 89
   * - clock tree
     - 0
     - 20,018 / 1,682
     - 0
     - 34,105 / 2,682
   * - hold
     - 0
     - 11,369 / 900
     - 0
     - 17,522 / 1,582
   * - design and timing repair
     - 0
     - 43,888 / 5,919
     - 0
     - 36,549 / 4,759
   * - tie cells and antenna diodes
     - 15 / 2
     - 8,981 / 1,454
     - 15 / 2
     - 8,873 / 1,439
   * - logic
     - 137,625 / 15,353
     - 123,748 / 13,427
     - 75,183 / 7,894
     - 71,458 / 7,159
   * - total
     - 365,318 / 20,004
     - 503,231 / 28,031
     - 305,470 / 12,629
     - 466,237 / 22,354

By unit at synthesis (um2 and cells, the area table's synthesis that keeps
every module): offset unit 144,104 / 8,529 to 115,374 / 5,135, output FIFO
101,977 / 5,418 to 77,199 / 2,433, input parser 28,356 / 1,542 to 23,796 /
1,013, sequencer 28,148 / 1,410 to 26,894 / 1,275, frame table 11,790 / 591
to 9,117 / 280, write pipeline with the INT8 conversion 14,016 / 549 to
13,772 / 518, weight unit 7,704 / 167 to 7,693 / 166, and the 84 new gates
2,428 um2 in 139 cells with their enable logic.

Clocks (sign-off, func, slow, and ``make check-shift-clocks``):

.. list-table::
   :header-rows: 1

   * - figure
     - T38
     - T48
   * - group 0 insertion delay (mean) and skew, func
     - 4.86 ns, 0.24 ns
     - 5.12 ns, 0.36 ns
   * - group 0 arrivals in shift, slow, typical, fast
     - 4.53 to 5.27, 2.82 to 3.27, 1.89 to 2.18 ns
     - 4.62 to 5.39, 2.87 to 3.36, 1.91 to 2.24 ns
   * - least separation of adjacent shift clocks, slow, typical, fast
     - 18.76, 19.24, 19.48 ns
     - 18.70, 19.17, 19.43 ns
   * - setup and hold before any ECO round (sign-off)
     - +0.672 ns, +0.061 ns
     - +0.490 ns, +0.081 ns
   * - flat timing, setup and hold
     - +0.356 ns, +0.048 ns
     - +0.356 ns, +0.081 ns
   * - hold buffers at global route (``make check-hold-area``)
     - 2.09%
     - 3.49%

Group 0's mean insertion delay rose by 0.26 ns with the gates in its
branches, and the tree builder balanced the gated branches against the
ungated flops within 0.77 ns at the slow corner. The groups' separation lost 0.06 ns. Each
stripe's internal tree is unchanged.
