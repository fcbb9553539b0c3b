Release 1.0 (S11 and T17, and the release bars)
===============================================

Release 1.0 is commit ``a3a0a37``. Its figures come from run S11 and T17,
one uninterrupted ``make signoff`` from a clean clone of that commit with
``SIGNOFF_JOBS=4``, and from ``signoff run --release`` on each level. The
layouts have the same build inputs as runs S9/T15 (``373dd48``) and
S10/T16 (``ceeaf8d``): since then only the bench, the documents and one
bad-input target have changed.

make signoff
------------

S11 and T17 took 111 minutes and ended in ``PASS every level and every own
check``. The stripe needed one ECO round (electrical) and the top two (func,
then capture), as in S10 and T16. Every figure that the README gives came
out as in S9/T15 and S10/T16, except coverage, which the new tap run raised:

.. list-table::
   :header-rows: 1

   * - figure
     - S10 and T16
     - S11 and T17
   * - stripe sign-off
     - PASS, 28 checks, setup +0.405 ns, hold +0.071 ns
     - the same
   * - top sign-off
     - PASS, 29 checks, setup +0.691 ns, hold +0.079 ns
     - the same
   * - IR drop, stripe and top
     - 0.056%, 0.998%
     - the same
   * - power, stripe and top
     - 30.5 mW, 162.6 mW
     - the same
   * - coverage, stripe (lines, branches)
     - 99.3%, 98.8%
     - 99.7%, 99.6%
   * - coverage, top (lines, branches)
     - 96.8%, 93.9%
     - 96.9%, 94.0%
   * - mutants, stripe and top (all, control)
     - 29 and 18; 26 and 17
     - the same, the top's now by the main bench alone
   * - flat timing, shift clocks, shift IR, BIST, throughput
     - as the README
     - the same
   * - ``check-scan-shift-bad``
     - FAIL on its message match
     - pass

``runs/signoff.csv`` did not change.

Release bars
------------

``signoff run --release`` allows nothing open, and counts only the main
bench (``tb/tnr_tb.sv``) for coverage and mutants. Each run went into a
folder of its own, on the final layouts of S10/T16 in a clone updated to
the bench of each row:

.. list-table::
   :header-rows: 1

   * - bench
     - ``tnr_stripe``
     - ``tnr_top``
   * - ``373dd48``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF FAIL on mutants, 24 of 30
   * - ``cb5c95a``
     - SIGNOFF FAIL on gatesim
     - SIGNOFF FAIL on gatesim, and on mutants, 25 of 30
   * - ``a3a0a37``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks

The first top run missed the mutant bar because the scan clock ring's
mutants 21 and 27 were caught only by the extra bench (``tb/tnr_scan_tb.sv``).
Commit ``7c85e43`` added ``scan_phase`` checks to the main bench's tap run.
On the RTL that run passed, but it was never run on a netlist before the
second release run::

    FAIL  gatesim      23 of 24 items passed
        fail final/test=tap: fails from seed1, seed2, seed3, ones: BENCH FAIL: 17 errors,
        after: BENCH ERROR at 15678.5 ns, cycle 1881: unexpected output word
        202106431dbc2e40 (sof 0, prev_bad 0): no frame expected here
    FAIL  mutants      1 of 2 items passed
        fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
        note: survivor 27 (all): rtl/common/tnr_clock_gate.sv:9: u_scan_clocks.ring[0]
        inverted at pin GATE of u_scan_clocks.u_gate0.u_cell

Two causes. In the netlist the output flops are in scan chains, so
``out_valid`` moved with the scan data while ``test_mode`` was high, and the
bench took those words as transfers. The run also left test mode without a
reset and kept checking the port. Mutant 27 makes group 0's shift clock pulse
in slots 1 to 4 instead of slot 0. ``scan_phase`` comes from the ring itself,
so it does not show this. Only the TAP, which runs on group 0's test clock,
shows it.

Commit ``a3a0a37`` changes the tap run as follows. The output port is not
read while ``test_mode`` is high. After the ``scan_phase`` loads the run
reads IDCODE on group 0's test clock in capture. In shift it checks that
``tdo`` moves only in slot 0, because in the netlist the TAP's flops are in a
chain and their data is not IDCODE. Then ``rst_n`` and ``trst_n`` are
asserted before ``test_mode`` falls and held for their minimum lengths. The
interface and integration notes now give this exit from test mode. Before
the release run, the tap run was built against both final netlists of
S10/T16 and passed from three random starts and from all ones. The RTL with
mutant 27 written in by hand fails it::

    fail run/test=tap: BENCH FAIL: 14 errors, after: BENCH ERROR at 17054.0 ns,
    cycle 2047: shift group 1: tdo moved from 1 to 0 in slot 2

Release verdicts on the bench of ``a3a0a37``::

    SIGNOFF PASS tnr_stripe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tnr_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    tnr_top mutants all: 86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)
    tnr_top mutants control: 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

``lock`` is not applicable in a clone outside the project's workspace, since
sign-off finds no lock there to compare. ``signoff lock`` passes in the
project's own checkout.

Antenna probe
-------------

A stricter copy of the kit's antenna deck, with its diode allowance
changed as the sign-off command's notes on IHP give it, was run once by
hand on both final GDS files of S10/T16. This is a probe, not a project
check. Sign-off's antenna check
passes both levels, and this stricter reading looks for nets across the
stripe's edge that the abstracts leave unseen. It reported no item on
``tnr_top`` (17 minutes, stripes merged) or on ``tnr_stripe`` (5 minutes).
The changed deck was not run on a layout known to be bad, so a result of
zero only shows that it found nothing.
