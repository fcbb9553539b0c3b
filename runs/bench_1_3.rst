Bench of release 1.3
====================

Release 1.3 was first run with the bench of release 1.2 (runs S20 and T48),
and its top gave SIGNOFF OPEN on one gate-level run. This record covers the
bench changes that followed, each with the run that called for it. The RTL,
the outlines, the macros and the grid are those of ``8958ef4``. The layout
changed in one respect, the scan chain order (below).

Planted cells and resets from power-up
--------------------------------------

The bist run failed from the random start seed2 on the top's synthesized
and final netlists::

    BENCH ERROR at 946683.7 ns, cycle 113607: BIST fail map 0ffcb with a stuck bit, expected 3ffcb

Release 1.2's synthesized netlist failed the same way from seed 40 (map
``3fc4b``). The simulator applies an asynchronous reset only at its falling
edge, and the bench held ``rst_n`` and ``trst_n`` low from time zero. In
the top's gate-level runs the stripes are simulated as their RTL, so a
stripe whose reset input started low kept its random state until its first
clock edge, and stripe 3's state banks could make a BIST access before
their reset acted. The SRAM model counted that access as the first BIST run
and dropped its stuck cells when ``A_BIST_EN`` fell.

We changed two things:

* Every bench that drives a reset at power-up (``tnr_tb``, ``tnr_frame_tb``,
  ``tnr_scan_tb``, ``tnr_reset_x_tb``, ``tnr_bist_netlist_tb``) now starts
  with ``test_mode``, ``rst_n`` and ``trst_n`` high, drops both resets at
  1 ns and lowers ``test_mode`` at 2 ns, before the first clock edge (CLK
  first rises at 4.17 ns). In test mode the reset synchronizers pass
  ``rst_n`` straight through and the TAP takes ``trst_n`` directly, so every
  asynchronous reset in the top, the stripes and the TAP sees a falling
  edge at 1 ns, in RTL and in gates. The synchronizer stages are cleared by
  that edge, so the reset nets stay low when ``test_mode`` falls. The clock
  muxes see only low clocks during the sequence. ``tnr_scan_tb`` stays in
  test mode and only drops the resets. ``tnr_scan_shift_tb`` asserts no
  reset and is unchanged.
* A planted cell (``+stuck``) is now a defect of the array. It holds its
  value from time zero in every access on either port, and nothing ends it.
  The bist run therefore names words that the function never reads, taken
  from the RTL's address terms (offset 320 to 511, weights 90 to 127 and
  218 to 255, raw 252 to 255, feature 246 to 255, state bank 0 440 to 511,
  state bank 1 320 to 511), and the model reports a functional read of a
  stuck word as an error. A list naming word 17 of stripe 0's feature
  buffer, which the frames read, fails with ``functional read of word 17,
  whose bit 45 is stuck``.

With the reset sequence alone (old model, old list) seed2 and seed 40
already pass, so the sequence removes the failure, and the model change
makes the defect's life independent of the start. The bist run now plants
one cell in each of the 18 memories, in the bits of the former entries, and
expects the map ``3ffff`` in both of its BIST runs. Gate-level bist runs
rebuilt from sign-off's commands with the new bench:

.. list-table::
   :header-rows: 1

   * - netlist
     - starts
     - release 1.2 bench
     - new bench
   * - T48 synthesized
     - seeds 1 to 10, all ones
     - seed2 fails (``0ffcb``), others ``3ffcb``
     - all pass, ``3ffff`` in both runs
   * - T48 final
     - seeds 1 to 10, all ones
     - seed2 fails (``0ffcb``), others ``3ffcb``
     - all pass, ``3ffff`` in both runs
   * - release 1.2 synthesized
     - seeds 40, 1, 2, 3, all ones
     - seed 40 fails (``3fc4b``), others ``3ffcb``
     - all pass, ``3ffff`` in both runs

The other eleven runs pass on T48's synthesized and final netlists from
seeds 1, 2, 3 and all ones (88 runs), and the stripe's bist run passes on
the stripe's synthesized and final netlists from seeds 1 to 10 and all ones.
The bad input stays: with ``bist_bank1_out_of_bist.patch`` (a wrapper that
never enters BIST) the run fails with ``BIST fail map 0cccf with a stuck
bit, expected 3ffff``. A fail staying in its own bit is shown by the
final-netlist BIST check's planted cell in stripe 0's feature buffer, which
gives ``00008`` alone.

The tap run from a defined state
--------------------------------

The tap run loads the chains part way and starts a one-background BIST from
the TAP in capture. From two of four random starts of release 1.2's final
netlist, ``done`` came up to 325 SCLK cycles late (6,047 against 5,722),
and T48 gave 5,897 from every start. The BIST controller waits in its drain
state until the offset unit is idle, and the load left the offset unit's
clear pass running. Synthesis keeps each of the 83 flops that reset to 1
inverted in a flop that resets to 0, so a 0 shifted into
``u_offset.clear_active`` means that a pass is running, and its address
takes whatever its chain neighbours held. A monitored run of T48 from seed
1 showed the pass ending 210 cycles into the run and the controller leaving
its drain state at 229 instead of 53. Which values arrive depends on the
chain order, and on the random start where the neighbours have no reset.

A tester would reset the design after the load, so the bench now pulses
``rst_n`` with ``trst_n`` while SCLK is stopped. In test mode both reach
every flop's asynchronous reset directly. A full load would take 5,795 SCLK
cycles and a pattern built for each chain order, since a load of zeros is
not the reset state. The bench starts the BIST once the reset's 320-cycle
clear pass is over. ``done`` then comes 5,715 SCLK cycles after the start
bit (the controller's fixed 595 cycles and the march's 5,120), and the
window after the march drops from 2,000 to 650 cycles, which the polls, 25
cycles apart, need to read a ``done`` up to 31 cycles late. The old
sequence held to the new window fails on T48's final netlist from all
starts.

.. list-table::
   :header-rows: 1

   * - final netlist
     - old bench (SCLK cycles to ``done``)
     - new bench
   * - T48 (controller at the head of chain 0)
     - 5,897 from all 11 starts
     - 5,722 from all 11 starts
   * - release 1.2
     - 6,047, 6,022, 5,797 or 5,772 by start
     - 5,722 from all 11 starts
   * - T49 (chains in placement order)
     - fails from all 11 starts (the start is never accepted)
     - 5,722 from all 11 starts

The run no longer depends on the chain order, so the BIST controller's
flops no longer head their chain (``SCAN_FIRST`` removed). The T49 runs
above used our own flattening of the netlist, which reproduces sign-off's
figures on T48's.

Exit status
-----------

``tnr_tb``, ``tnr_frame_tb``, ``tnr_scan_tb`` and ``tnr_sram_model_tb``
printed their failing line and then exited 0, because ``$finish`` ends a
run with status 0 in both simulators on this machine whatever its argument.
Every bench now prints its failing line and stops with ``$fatal``, which
exits 1, on a failed verdict, a watchdog and a missing case or plusarg.
Each make target that runs a bench keeps the exit status beside its log,
and each bad-input target needs it non-zero before it reads the failing
line. ``make check-bench-status-bad`` runs ``tnr_tb`` on the config case and
on a copy with one expected word changed (``bench_word_changed.py``) and
takes its verdict from the exit status alone. With the old bench the copy
printed ``BENCH FAIL`` and exited 0, and the target failed.

Survivor 96
-----------

Top mutant 96 (bit 7 of frame record 2's next line count stuck at 0) shows
only in a computed frame of 128 lines or more on record 2, and only at row
125. A frame skipped for invalid weights gives the same words with the
mutant. The shortest such run is 968,000 cycles, about 12 s against the
twelve runs' 43 s, so it is not one of them. It runs instead as a second
extra bench of the top's sign-off (``long_frame``, the full-frame bench with
the 240-line frame and then one computed 128-line frame), which catches the
mutant in working runs. A release run counts only the twelve runs, so there
the mutant still survives and is argued in ``tests/cases/README.rst``.

Scores on the new bench (sign-off's mutants and coverage, working runs):

.. list-table::
   :header-rows: 1

   * - level
     - mutants
     - control mutants
     - coverage, lines and branches
   * - top, release 1.3 bench of S20
     - 27 of 30
     - 18 of 20
     - 97.0%, 94.3%
   * - top, new bench
     - 27 of 30
     - 19 of 20 (18 without the extra bench)
     - 97.0%, 94.3%
   * - stripe, both benches
     - 29 of 30
     - 17 of 20
     - 99.7%, 99.5%

No other argued survivor can be reached by a run, and their arguments stay.

Bench time
----------

Sign-off's sum of the twelve runs' times follows the machine's load. Every
run simulates the same number of cycles as before except the tap run, which
waits out the reset's clear pass (20,075 to 20,824 CLK cycles). Sign-off's
bench check on release 1.3's first bench (``54816eb``) and on the new one
(``2b69b43``), run in turn with ``-j 4`` from separate checkouts while run
S22 was under way (load average 5 to 8):

.. list-table::
   :header-rows: 1

   * - level
     - first bench
     - new bench
   * - top
     - 47 s, 44 s
     - 43 s, 44 s
   * - stripe
     - 50 s, 45 s
     - 43 s, 43 s

So the new bench is not slower. In the release runs, where the bench runs
beside the other checks, sign-off gave 45 s (stripe) and 44 s (top) in S22 and
T50, and 41 s (stripe) and 48 s (top) in the release runs (release 1.3's
first run gave 42 s and 43 s).

Not checked
-----------

* The power-up sequence was checked by the runs above, not by a proof that
  no clock edge comes before the resets act in every netlist.
* The reset after the tap run's load makes the run independent of the
  order, so nothing now tests what a partial load leaves behind.
