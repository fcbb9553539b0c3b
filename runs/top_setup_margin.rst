Top setup margin at its cause (T21 to T33)
==========================================

The top's sign-off setup slack fell from +0.691 ns at run T17 (release 1.0)
to +0.296 ns at run T20 (release 1.1), with the same top RTL and netlist.
Release 1.1 changed the stripe (clock gates, new views and pin places), the
top's power grid (links in the channels and margins, 28 um TopMetal2
straps) and the ECO rounds (0.3 ns setup margin). This record finds where
the slack went, fixes it in the top's flow and traces the top's timing
repair area at placement.

Every slack here is sign-off's (``signoff run signoff/tnr_top.toml --only
slack``, or the run named) on the routed top before any ECO round, unless
the row says otherwise. Experiments ran in scratch clones of ``f5db5ac``
with the release stripe views of S14, changed in one setting each.

The two figures of T20
----------------------

T20's +0.296 ns comes after its ECO round. Before the round, sign-off gave
+0.188 ns on ``u_sequencer.cmd_raw_slot0[1]`` into ``u_stripe3``, and the
offset unit's path (``u_offset.pass_rate[1]`` to ``u_offset.wq_data[2][9]``)
had +0.674 ns. The round repaired setup to its 0.3 ns margin, and because
its repair sizes all cells together for slack and area, it also sized 31
cells down on paths that met, among them the offset path, which it left at
its own margin::

    eco before: slow setup wns 0.193 tns 0.000, fast hold wns 0.068, slew 0, cap 0, fanout 0
        4b |       0 |      34 |       23 |      0 |     0 |    +0.0% |    0.301 |        0.0 |      0 | u_offset.wq_data\[2\]\[9\]$_DFFE_PP0P_/D
    [INFO RSZ-0051] Resized 34 instances: 3 up, 0 up match, 31 down, 0 VT

So the final figure of T20 is set by the ECO round's margin. The loss to
explain is the one before any round, from +0.691 ns (T17, whose rounds
repaired hold only) to +0.188 ns. We rebuilt T17 from a clean clone of
``a3a0a37``, stripe and top. Before its rounds sign-off gave +0.691 ns on
``u_write_pipe.u_int8.full[8]`` into ``u_stripe3/pw_full[8]``, and the
offset path had +0.955 ns.

Where the slack went
--------------------

The worst path of T20 before its round runs from the sequencer, in the
middle of the band, to a command pin of the easternmost stripe, about
1,900 um of wire on Metal3 and Metal5. Placement's repair had buffered it
as a chain of the smallest cells, each driving 150 to 350 fF (sign-off,
slow corner):

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - load (fF)
     - slew (ns)
     - delay (ns)
   * - ``u_sequencer.cmd_raw_slot0[1]``
     - ``sdfrbpq_2``
     - 346
     - 1.10
     - 1.15
   * - ``rebuffer4815``
     - ``buf_1``
     - 153
     - 0.96
     - 1.11
   * - ``rebuffer4816``
     - ``inv_1``
     - 173
     - 1.03
     - 1.29
   * - ``rebuffer4817``
     - ``inv_1``
     - 153
     - 1.08
     - 1.35
   * - ``rebuffer4818``
     - ``buf_2``
     - 257
     - 0.82
     - 0.93

In T17 the same kind of net had larger drivers (``buf_4``, ``inv_4``), and
``cmd_raw_slot0[1]`` met with +1.95 ns. The cells of these paths stand
close to a straight line through the band, and their routes are not
detoured. The five nets above have 4,053 um of wire, and 3,681 um with the
grid of release 1.0 (T22).

We crossed the two layout changes of the release in four runs. Each one's
worst path is a net from the band into stripe 3:

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - stripe views
     - setup (ns)
     - worst path
   * - T17 (rebuilt)
     - release 1.0
     - release 1.0
     - +0.691
     - ``u_write_pipe.u_int8.full[8]`` to ``u_stripe3``
   * - T22
     - release 1.0
     - release 1.1
     - +0.476
     - ``u_sequencer.cmd_raw_pad0`` to ``u_stripe3``
   * - T24
     - release 1.1
     - release 1.0
     - +0.354
     - ``u_sequencer.cmd_wb_block_row[4]`` to ``u_stripe3``
   * - T21
     - release 1.1
     - release 1.1
     - +0.188
     - ``u_sequencer.cmd_raw_slot0[1]`` to ``u_stripe3``
   * - T23
     - release 1.1, TopMetal2 straps 20 um
     - release 1.1
     - -0.005
     - ``u_sequencer.cmd_raw_slot0[1]`` to ``u_stripe3``

T21 is the release flow again and gives T20's DEF before the ECO round,
byte for byte. Both changes cost slack here, but not in any steady way,
since taking the TopMetal2 straps alone back to 20 um (T23) made the top
fail. The grid adds or resizes no cell at placement (T21, T22 and T23
place the same 23,825 cells) and moves cells by 4 um on average, 44 um at
most. It takes 2.5% of the Metal2 and 1.9% of the Metal4 capacity at
global route and 36% of TopMetal2. Global route left 0 to 4 tracks of
overflow with either grid, and detailed routing no violation. The stripe
views do change placement. Their pins moved by 125 um on average along the
south edge, and their clock insertion rose from 2.21 to 2.70 ns at the
slow corner. Either change moves these long nets a little, and their slack
then swings by tenths of a nanosecond.

Cause
-----

The top's flow estimates wires with the platform's values, which were
fitted on small blocks. On the top's nets over 40 fF, T21's estimates fall
short of sign-off's slow extraction:

.. list-table::
   :header-rows: 1

   * - parasitics
     - capacitance / sign-off
     - resistance / sign-off
   * - placement estimate
     - 0.83
     - 1.94
   * - global-route estimate
     - 0.69
     - 1.02
   * - the flow's own extraction (nominal)
     - 0.90
     - 0.49

Global route prices Metal5, which carries 64% of these wires, at
0.086 fF/um, about half of what sign-off extracts there. Every repair step
(placement, after the tree, after global route) therefore saw the long
nets into stripe 3 with 0.5 to 1.6 ns to spare and left them as chains of
``inv_1`` and ``buf_1``. One net of T27 shows the spread:

.. list-table::
   :header-rows: 1

   * - timing of ``cmd_raw_slot0[0]`` into ``u_stripe3``
     - slack (ns)
   * - placement estimate
     - +1.115
   * - global-route estimate
     - +1.573
   * - the flow's own extraction
     - +0.532
   * - sign-off, slow corner
     - -0.112

The flow's own final report of T20 gave +0.690 ns where sign-off gave
+0.188 ns. The loss since T17 is this blind spot and not a cost of the
grid's wires. Whichever way the grid and the stripe's pins moved these
nets, nothing in the flow could see where they landed.

Fix
---

``flow/tnr_top/wire_rc.tcl`` (``LAYER_PARASITICS_FILE``) keeps the
platform's values and sets the slow corner to sign-off's slow extraction,
fitted on T21's nets over 40 fF. The placement estimate gets 0.209 fF/um
and 1.07 ohm/um, and global route 0.306, 0.194, 0.146 and 0.163 fF/um on
Metal2 to Metal5. Fitted the same way, T17's layout gives Metal3 to Metal5
within 3% of these (Metal2, with 2% of the length, is loose). With them
the estimates of T21's nets come to 1.00 (placement) and 1.01 (global
route) of sign-off's capacitance. The fast corner keeps the platform's
values, so hold repair works as before.

Run T28 is the committed flow (``f75a0ab``) in the build folder, routed and
then signed off with ``signoff run signoff/tnr_top.toml --only
timing,grid,ir -j 4 --out build/so_top_timing``. All ten checks that ran
passed. Its worst setup path is now the offset SRAM's read into
``u_offset.rdata_q[1]``, which the macro's access time sets, and every
stripe input keeps at least +1.16 ns. The same flow with the stripe views
of release 1.0 (T29), with the TopMetal2 straps at 20 um (T30) and with the
grid of release 1.0 (T31) gives +0.787, +0.721 and +0.815 ns, each time on
the SRAM's read path, so setup no longer hangs on those details. T30
missed the removal check of ``rst_n`` at the port reset synchronizer in
capture mode by 0.027 ns (see Open items).

That sign-off run found no report of the stripe's sign-off in the build
folder, so it counted the top's own 40.6 mW alone and gave a drop of
0.249% on VDD. The drop in the table below comes from a second run
(``--only grid,power,ir``) with the report of S14's stripe sign-off in
place, as in a whole run (22.41 mW a stripe, 130.3 mW in all). T21 was
run the same way for its column.

.. list-table::
   :header-rows: 1

   * - figure
     - T21 (T20 before its ECO round)
     - T20 after its ECO round
     - T28 before any ECO round
     - T28 after two ECO rounds (copy)
   * - setup, func and bist: slow, typical, fast (ns)
     - +0.188, +2.445, +2.945
     - +0.296, +2.397, +2.929
     - +0.785, +2.445, +2.988
     - +0.785, +2.443, +2.969
   * - setup, shift (ns)
     - +5.203, +5.963, +6.291
     - +5.203, +5.963, +6.291
     - +5.623, +6.198, +6.454
     - +5.622, +6.198, +6.454
   * - setup, capture (ns)
     - +3.743, +4.411, +4.731
     - +3.745, +4.413, +4.732
     - +3.047, +3.954, +4.414
     - +3.103, +3.990, +4.438
   * - hold, func and bist (ns)
     - +0.225, +0.131, +0.068
     - +0.281, +0.186, +0.099
     - +0.197, +0.088, +0.026
     - +0.273, +0.182, +0.117
   * - hold, shift (ns)
     - +0.322, +0.185, +0.099
     - +0.365, +0.211, +0.121
     - +0.290, +0.171, +0.098
     - +0.373, +0.216, +0.117
   * - hold, capture (ns)
     - +0.279, +0.141, +0.073
     - +0.279, +0.141, +0.073
     - +0.029, +0.020, +0.021
     - +0.290, +0.156, +0.090
   * - static drop, VDD and VSS
     - 0.540%, 0.474%
     - 0.54%, 0.47%
     - 0.539%, 0.474%
     - not run
   * - widest channel
     - 30.24 um
     - 30.24 um
     - 30.24 um
     - 30.24 um
   * - standard cells, routed
     - 493,727 um2, 27,152 cells
     - 495,162 um2, 27,353 cells
     - 504,661 um2, 28,110 cells
     - 506,392 um2, 28,334 cells

The added 10,900 um2 come mostly from the repair after global route, which
now sees the offset unit's long adder paths 0.385 ns short and rebuilds
1,159 cones of logic to meet them (1,719 ``remap`` cells, 17,228 um2).

Setup holds at least 0.25 ns in every mode and corner before any ECO
round. Hold passes everywhere, but some values lie under the 0.05 ns that
the ECO rounds of ``make signoff`` keep: the TAP's ``trst_n`` removal in
capture at all three corners (+0.020 ns at worst) and the offset SRAM's
data-in hold at the fast corner in func and bist (+0.026 ns). On a copy
of T28 we ran the rounds as ``make signoff`` would, one in capture mode
(165 hold buffers) and one in func mode (59). Neither found a setup path
to repair, so neither sized cells down, and the copy ends at +0.785 ns
setup and +0.090 ns hold (last column).

Rejected fixes
--------------

Two settings were tried first and dropped. Placement that keeps none of
its own repair buffers (``GPL_KEEP_OVERFLOW = 0``, T25) gave +0.699 ns,
but the same flow with one more delay cell at ``rst_n`` (T27) gave
-0.112 ns on another command net into stripe 3, because the estimates
were still blind to those nets. The stripe's setup margin of 0.3 ns for the top
(T26) gave +0.395 ns and a removal miss of 0.240 ns at the port reset
synchronizer in capture mode.

Timing repair at the top's placement
------------------------------------

The 33,906 um2 of ``rebuffer`` cells at T19's and T20's placement, with
2,595 um2 of ``fanout`` and ``load_slew`` cells, come from the repair passes
inside timing-driven global placement (``GPL-0107 Timing-driven:
repair_design delta area: 31501.614 um^2``). T17's placement had
36,382 um2 the same way, so the release did not add them. Traced back to
the net that each tree of repair cells was built for (T21, placed):

.. list-table::
   :header-rows: 1

   * - nets the repair split
     - nets
     - area (um2)
   * - ``scan_en``, 4,650 loads
     - 1
     - 5,757
   * - reset of the registers in test mode (``_16438_``), 2,206 loads
     - 1
     - 3,237
   * - 33 to 256 loads (enables, selects, stripe buses)
     - 112
     - 10,284
   * - 9 to 32 loads
     - 325
     - 4,841
   * - 8 loads or fewer (long wires and timing)
     - 635
     - 12,381
   * - all
     - 1,074
     - 36,500

By cell, 16,852 um2 are ``buf_1`` and 9,487 um2 ``inv_1``. Two thirds of the
area serves nets with more than eight loads, which Liberty's fanout limit
of 8, held by sign-off's electrical check, forbids. The rest buffers long
wires, the chains into stripe 3 among them. With placement keeping none of
its own buffers (T25), the repair after placement put in 33,254 um2 in
their place (23,399 of ``load_slew``, 7,323 of ``fanout``), so the area
is needed for the limits, whoever puts it in. T25 read -1.168 ns at placement
before the tree's repair and +0.780 ns at global route in the flow's own
timing, against +0.992 and +0.613 ns for T21.

Open items
----------

The flow never times ``rst_n`` for removal, because the functional
constraints leave hold from that port unchecked, while capture mode times
it as a tester input against the mean clock arrival. The synchronizer's two
flops clock up to 0.2 ns after that mean, so the check lands near zero by
chance. Before any ECO round it missed by 0.017 ns (T17), 0.052 ns (T25),
0.240 ns (T26) and 0.027 ns (T30), and passed in T21, T28, T29 and T31. The ECO
round in capture mode mends it, as it did for T17. A delay cell behind
``rst_n`` among the port delays after the tree takes it off the ECO round
if it is large enough. ``dlygate4sd2_1`` (T27) gives only 0.124 ns at the
fast corner. With ``dlygate4sd3_1`` (about 0.25 ns there) on T28's flow,
T32 gave +0.783 ns setup and +0.012 ns hold (the offset SRAM's data-in at
the fast corner), and T33, the same with 20 um TopMetal2 straps, gave
+0.732 and +0.040 ns where T30 had missed. Hold in the other places stays
under 0.05 ns either way, so the ECO rounds are still needed for hold, and
this change is left as a candidate, not committed.

What went unchecked
-------------------

On T28 sign-off ran its timing group, grid, power and IR, then
``equiv``, ``structure`` and ``rtl``, and then placement, macros, routing
and antenna, and all passed. The repair after global route now rebuilds
logic cones, and the final netlist still proves equal to the synthesized
one. The RTL check leaves 12 compare points of ``u_offset.pass_mean`` to
its random cycles (11 in release 1.1). The bench, gate simulation,
crossings, DRC and LVS were not run on T28. The fitted values come
from one layout and were compared with one other. The fast corner's
estimates were not fitted. The stage reports of the flow
(``build/tnr_top/*.slack``) still time with the platform's values, and the
final one with the flow's nominal extraction. They stay blind to the long
nets of the band (+0.690 ns on T21 against sign-off's +0.188 ns). T25 to T27 were judged on their routed layouts
and not at global route. The stripe was not changed, and the ECO rounds on
the copy of T28 were not followed by a whole sign-off.

After the first release run
---------------------------

The repair that rebuilt logic cones left the routed top of T34 without an
equivalence proof (sign-off's own ``equiv`` check, which compares the
final netlist with the synthesized one, passed throughout). From ``ceb63a4``
the top's repair sizes and buffers only (:doc:`top_repair_logic`). On the
same fitted wire values this gives setup +0.672 ns and hold +0.061 ns
before any ECO round (T35, and T36 to T38 in the release runs), against
+0.785 ns and +0.020 ns for T34, so the top now meets both of the project's
margins in its own sign-off without a round and keeps +0.25 ns of setup
in every mode and corner. Flat timing, with its own port reference, gives
+0.048 ns on the ``rst_n`` removal check in capture at the fast corner
(``u_rst_port.stage1``), 0.002 ns short of the hold margin. The ECO rounds
read sign-off's figures only, so no round mended it.
