Testbench in four states
========================

Sign-off runs the testbench in Verilator, in two states, and CI's four-state
reset check (``make check-reset-x``) keeps the input idle. A register that
reset no longer clears can therefore escape every CI check when its users
follow whatever value it starts with. The input parser's ``slot_next``, the
raw row slot of the next line, is such a register. Its value is copied into
each frame's record as the frame's base slot (``fs_base``) and into each
pixel event (``pix_slot``), and the sequencer reads every row at its place
relative to that base. A start at any of slots 0 to 5 therefore gives the
same output words, so no two-state run from zeros, and no ``rst_n`` in
mid-traffic (after which the register holds one of slots 0 to 5), can show
the lost reset at the ports. From an unknown start it shows. In four states
``busy[slot_next]`` is unknown, no line of the first frame is written and
no word comes out. At power-up in silicon the register may also hold 6 or
7, which name no slot; that case was not simulated.

``make check-bench-x`` now runs every run of ``tb/tnr_tb.sv`` that the
top's sign-off makes (the twelve of the main bench and the three of its
extra bench on ``tnr_tb``, listed by ``scripts/bench_runs.py`` from the
design file and the sign-off configuration) in the four-state simulator
from power-up, on our SRAM model, whose array starts unknown. CI runs it
with its bad target. The bench itself changed in two places, so that a
four-state run cannot pass on unknown values: an unknown ``out_valid``
once reset has acted is an error, and output words, ``out_sof`` and
``out_prev_bad`` are compared with ``!==``, so an unknown bit no longer
compares as equal.

Runs of commit ``ed9518f`` on this machine, six runs side by side with two
threads each::

    PASS  bench-x workload cycles 330838
    PASS  bench-x paced cycles 808885
    PASS  bench-x config cycles 312157
    PASS  bench-x late_blanking cycles 732142
    PASS  bench-x 15 of 15 runs

The fifteen runs simulate 5.2 million CLK cycles in about one minute. The
``make signoff`` of runs S29 and T56 (``e565d45``) gave the same lines, and
its bad target failed on all three planted inputs as required.

The bad target runs the config case on three planted copies of the RTL
(``tests/cases``) and needs each to fail at the error it names. The
column for the earlier bench is the same run with ``tb/tnr_tb.sv`` of
``85dbe80``.

.. list-table::
   :header-rows: 1

   * - planted input
     - earlier bench, four states
     - bench now, four states
   * - ``parser_slot_reset.patch`` (``slot_next`` out of reset)
     - fails: watchdog, 0 words taken
     - fails: watchdog, 0 words taken
   * - ``output_word_unknown.patch`` (bit 0 of every word unknown)
     - passes
     - fails: ``frame 0.1 row 0 word 0: got 10240eba0f470c0X``
   * - ``reset_x_stage_valid.patch`` (output stage valid bits out of reset)
     - fails: watchdog, 0 words taken
     - fails at cycle 10: ``out_valid unknown after reset``

The earlier bench already found the first fault in four states, but no CI
step ran it so. Of the checks before this change, only
``check-bench-status-bad``, which runs the config case in four states on the
kit's SRAM models, fails on it, and that target runs in ``make signoff``,
not in CI.

Not covered: the four-state runs use the RTL of both levels, not a
netlist, and no run starts from 6 or 7 in ``slot_next``. The sign-off
mutant counts do not include this check.
