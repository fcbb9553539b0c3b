Equivalence of the routed top and of capture mode
==================================================

Until now only the routed stripe was proved equal to its RTL, in functional
mode. The top's trial on its synthesized netlist ended twice without an
answer, and sign-off's own RTL comparison reaches ``u_offset.pass_mean``
only on random cycles. All runs below are on the layouts of release 1.1
(runs S14 and T20, the final DEF files that sign-off read), copied into the
build folder, with 3 threads.

Why the top had no answer
-------------------------

Every register named in the top trial's report belongs to the input
parser, not to the offset unit. The parser reads ``busy[slot_next]`` with a
3-bit index into six slots. Past the sixth slot the RTL gives x, and
synthesis warns that the netlist may give any value there. With unknown
values free, the checker asks the netlist to agree for every value of that
x, and no register correspondence holds without knowing that ``slot_next``
never passes 5. From reset it never does, since the index wraps at 5.

We took two ways round it. The routed top is checked with the reference's
unknown values taken as don't-care, which is what the RTL itself says at
that read. Separately, a synthesis that keeps each of the 13 units of the
top at its own ports is checked unit by unit against each unit's RTL, and
the glue with all units and stripes as boxes, with unknown values free.
There every unit proves without a reset except the parser, which proves
from one clock of reset. That synthesis is not the netlist laid out. Its
proof shows that the RTL never reads the x after a reset, and the routed
proof covers the laid-out gates. The offset unit proves in both, with ``pass_mean`` and the
whole update datapath inside the proved logic.

Capture mode
------------

Capture holds ``test_mode`` high and ``scan_en`` low. The clock gates' test
enables are wired to ``scan_en``, so in capture they gate exactly as in
functional mode. What changes is the clock muxes (SCLK reaches every group
and the TAP), the reset synchronizers (``rst_n`` passes straight through)
and the memory wrappers, which block every access. Both routed levels prove
in capture mode. A first bad input tied one stripe clock gate's test enable
low, and the capture proof still passed, which is how we found that these
enables follow ``scan_en``.

Targets
-------

Times are the whole make target (reference, netlist, job and proof) with
3 threads, on a machine shared with other work. Runs of the same job varied
by up to three times (6 to 18 s for the stripe in capture mode). Compare
points are those of the RTL side.

.. list-table::
   :header-rows: 1

   * - target
     - what is proved
     - compare points
     - time
   * - ``equiv-stripe-final``
     - routed stripe, functional (unchanged job)
     - 1,173 (44 outputs, 189 register inputs, 940 SRAM pins)
     - 7 s
   * - ``equiv-stripe-capture``
     - routed stripe, capture
     - 1,173, as above
     - 6 s
   * - ``equiv-top-final``
     - routed top, functional, stripes and SRAMs as boxes
     - 1,350 (69 outputs, 15 register inputs, 1,266 box pins)
     - 6 s
   * - ``equiv-top-capture``
     - routed top, capture
     - 1,350, as above
     - 7 s
   * - ``equiv-top-units``
     - synthesis with units kept, 13 units and the glue, unknowns free
     - 3,040 (glue 1,644, offset unit 302, weight unit 350, parser 167)
     - 27 to 29 s with its synthesis

Each new target has a ``-bad`` twin that plants one fault in a copy of the
netlist in the build folder and passes only where the check reports a
difference.

.. list-table::
   :header-rows: 1

   * - bad target
     - planted fault
     - result
     - time
   * - ``equiv-stripe-capture-bad``
     - the stripe's ``test_mode`` port tied low inside the netlist
     - difference at 793 points, first the SRAM enables
     - 19 s
   * - ``equiv-top-final-bad``
     - an inverter before ``u_offset.clear_addr[3]``
     - difference, the flop named as the suspect
     - 18 s
   * - ``equiv-top-capture-bad``
     - the select of the core clock mux ``u_scan_clocks.u_mux_func0`` tied low
     - difference, the CLK leaf buffers named
     - 21 s
   * - ``equiv-top-units-bad``
     - an inverter before ``pass_mean[5]`` of the offset unit
     - difference in the offset unit, the flop named
     - 46 to 57 s

The two capture faults leave functional mode as it was. The functional
proofs pass on both copies (6 s each), so only the capture proofs see them.
The top's capture fault is of the same kind as the top's surviving mutant
17 (a group clock mux's test-mode input stuck at 0).

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - netlist
     - result
     - time
   * - unknowns free, no reset (earlier trial)
     - synthesized top
     - no answer, parser registers open
     - 4 min
   * - unknowns free, reset of 4 clocks (earlier trial)
     - synthesized top
     - no answer, budget used up
     - 20 min
   * - offset unit alone against its RTL
     - synthesis with units kept
     - proved
     - 2 s
   * - parser alone, unknowns free, no reset
     - synthesis with units kept
     - no answer, the reference's x named as the cause
     - 121 s
   * - parser alone, unknowns free, one clock of reset
     - synthesis with units kept
     - proved
     - 6 s
   * - unknowns as don't-care
     - routed top
     - proved, functional and capture
     - 8 s each
   * - unknowns free, reset of 4 clocks, registers without reset chosen after it
     - routed top
     - no answer, budget used up, the same parser registers open
     - 660 s
   * - inverter before ``u_offset.pass_mean[5]``, as a bad input
     - routed top
     - no answer, the flop named as a suspect, no run found that shows it
     - 400 s
   * - one stripe clock gate's test enable tied low, as a bad input
     - routed stripe
     - proved (the enable follows ``scan_en``)
     - 13 s

The ``pass_mean`` fault still fails the routed target, since only a proof
passes, but the search ended without finding a run that shows it. The
update pass needs a frame end, a wait for the residual queue and a read
pipeline before a changed mean reaches an SRAM pin. The units target finds
the same fault as a difference in under a minute, so it serves as that
target's bad input, and the routed target's bad input is a clear-address
bit, which reaches the SRAM address in one clock.

What is open
------------

The routed top is not proved with unknown values free, which stays a
listed miss after three attempts without an answer (the two earlier
trials and the third above, whose search budget ran out after 660 s at the
same parser registers). The gap is covered by the units target, on the
synthesis that keeps the units rather than on the laid-out netlist. The
log lines that ended each attempt are kept with the tools' notes.

Shift mode (``scan_en`` high) is not checked by equivalence. The placed
stripe's CI target (``equiv-stripe``) was not rerun, because this build
holds no placed stripe. ``make signoff`` can take ``equiv-stripe-capture``,
``equiv-top-final``, ``equiv-top-capture`` and ``equiv-top-units``, which
together add about 50 s to the stripe's 7 s, and their four ``-bad`` twins,
about 2 minutes more.

The release runs
----------------

In the first release run of 1.2 (S15 and T34, :doc:`release_1_2`) every
target above proved or found its planted fault except ``equiv-top-final``,
which ended without an answer (exit 2) on T34's routed top after 4
minutes, where it proves T20's in seconds. With ``rst_n`` and ``trst_n``
named as a 4-cycle reset its search budget ran out after 650 s, and on
T34's netlist before its ECO rounds it ended without an answer again.

The cause was the timing repair at T34's global route, which rebuilt 1,159
logic cones once the top's wire estimates had been fitted to sign-off's
extraction (:doc:`top_repair_logic`). With the top's repair held to sizing
and buffering (``SKIP_PIN_SWAP = 1``) the same job proves the routed top in
6 s (T35), and in runs S16 and T36 and the release run S18 and T38 every
target above proved and every planted fault was found, ``equiv-top-final``
included. ``signoff/pending`` holds no row.
