Sign-off power over the steady frame
====================================

Sign-off took power, and with it the static drop, as the average over the
whole workload run of 2.755 ms, start-up and configuration included. The
bench measures its throughput over the last frame only, and the workload
run prints that window (``FIGURE steady_start_ns 1693711.4`` and
``FIGURE steady_end_ns 2729661.6``, 1.036 ms). Both levels' ``[power]``
tables now name these two figures as ``from_ns`` and ``to_ns``, so power is
the steady frame's. Sign-off notes the window in each power check::

    note: activity is counted from 1.69371e+06 to 2.72966e+06 ns of the run's 2.75466e+06
    note: each tnr_stripe counts with the 28.71 mW of its own run

We ran ``--only power,ir`` at both levels, with ``-j 4``, on the layouts of
the uninterrupted ``make signoff`` (runs S7 and T14, commit ``4aeb2c3``),
with the window set as committed in ``b9d5164``. The whole-run figures are
those of S7 and T14.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - whole run (S7, T14)
     - steady frame
     - limit
   * - stripe
     - power
     - 27.25 mW
     - 28.71 mW
     - none
   * - stripe
     - drop VDD
     - 0.061% (0.73 mV)
     - 0.069% (0.83 mV)
     - 0.6%
   * - stripe
     - drop VSS
     - 0.065% (0.78 mV)
     - 0.073% (0.88 mV)
     - 0.6%
   * - top
     - power, four stripes included
     - 149.46 mW
     - 156.04 mW
     - none
   * - top
     - drop VDD
     - 0.891% (10.69 mV)
     - 0.938% (11.26 mV)
     - 1.0%
   * - top
     - drop VSS
     - 0.745% (8.94 mV)
     - 0.783% (9.39 mV)
     - 1.0%

The steady frame draws 5.4% more in the stripe and 4.4% more at the top. In
the stripe the combinational logic (1.93 to 2.59 mW) and the registers
(17.15 to 17.80 mW) account for most of it, while the clock tree stays at
7.10 mW. The worst drop is still on VDD at ``u_stripe2``, now 0.938% of the
top's 1.0% share, which leaves 0.062% (0.74 mV). The grid was not changed.

The top counts each stripe with the power of the stripe's own sign-off run,
which it looks for under ``build/signoff``. It takes only a run whose inputs
name the stripe's GDS, and a full run before a partial one. A first top run
beside the whole-run stripe report counted the stripes at 27.25 mW (VDD
0.891%), and a stripe run of ``--only power,ir`` names no GDS. So the stripe
ran with ``--only power,ir,lvs`` (LVS passed) in the place of that report,
and the top run then showed 28.71 mW a stripe, as quoted above.

The shift IR check (``make check-shift-ir``) takes nothing of the workload's
power. ``scripts/check_shift_ir.tcl`` sets its own activity, random scan
data at 0.5 toggles per shift cycle in a 20 ns slot, with every other
register still, and reads from sign-off only the final DEF and the typical
SPEF of each level. ``scripts/shift_ir_sources.py`` reads only
``[power] sources`` of ``signoff/tnr_top.toml``, and it writes the same taps
with the window as without it. Nothing there was changed, and that check was
not run again.

``runs/signoff.csv`` holds power_mw of both levels for the record check,
which allows 2%. Both levels' power runs were therefore repeated with
``--only power --record``, which renewed those two rows (28.7125 and
156.037 mW) and gave the same power as above.

Wall times, each at four cores:

.. list-table::
   :header-rows: 1

   * - run
     - wall time
   * - stripe, ``--only power,ir``
     - 7 min 0 s
   * - stripe, ``--only power,ir,lvs``
     - 8 min 35 s
   * - top, ``--only power,ir``, stripes at the whole run's 27.25 mW
     - 4 min 50 s
   * - top, ``--only power,ir``, stripes at 28.71 mW
     - 5 min 14 s
   * - stripe, ``--only power --record``
     - 6 min 49 s
   * - top, ``--only power --record``
     - 2 min 28 s

Not checked: a whole sign-off of either level with the window, and the shift
IR check. The 1.0% share stands for a 2% drop at 1.25 times the workload's
power (``signoff/tnr_top.limits.toml``), and no run at 1.25 times was made.
The window holds one frame of one workload, and glitch power is left out, as
before.
