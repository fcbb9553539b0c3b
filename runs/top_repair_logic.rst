Routed top's equivalence and the repair's rebuilt logic
=======================================================

In the release run of 1.2 (T34) the routed top's functional proof
(``make equiv-top-final``) ended without an answer, where the same job had
proved T20's routed top in seconds. The checker found no correspondence
between the registers, and the compare points that it could not decide
were seven bits of ``u_write_pipe.u_int8.x``, the INT8 conversion's
register. The log lines are in ``tools/README.rst``.

Cause
-----

The top's global-route stage found setup misses in T34 and none in T20.
T34's slow-corner wire values were fitted to sign-off's extraction
(:doc:`top_setup_margin`), so the estimates at global route are longer,
75 endpoints failed (worst -0.741 ns), and the repair rebuilt 1,159 logic
cones on them, as the router's log of that stage reports.

T20's global route ran no setup repair at all. Rebuilt cones keep the
function but not the gate structure that synthesis left. Our reading is
that the checker then no longer pairs the internal points it relies on,
and that the INT8 conversion's shift and saturation are too deep to decide
as a whole. The experiment below shows the setting to be the cause, not
which cones mattered.

Fix
---

``SKIP_PIN_SWAP = 1`` in the top's flow settings. Repair then only sizes
cells and inserts or removes buffers, and keeps the logic that synthesis
wrote. The ECO script already repaired that way. The stripe keeps the
default, since its routed netlist proves in seconds with its 110 rebuilt
cones.

Run T35 is T34's build with only this setting changed (same netlist,
stripe views and flow). Its global-route repair took 88 endpoints from
-0.831 ns to +0.064 ns by sizing and buffering alone, and rebuilt no cone.

.. list-table::
   :header-rows: 1

   * - figure
     - T34
     - T35
   * - global-route repair: failing endpoints, worst before
     - 75, -0.741 ns
     - 88, -0.831 ns
   * - global-route repair: resized, inserted, removed, pin swaps
     - 2,609, 840, 202, 319
     - 1,093, 637, 94, 0
   * - logic cones rebuilt
     - 1,159
     - 0
   * - sign-off setup before any ECO round (func, slow)
     - +0.785 ns
     - +0.672 ns
   * - sign-off hold before any ECO round
     - +0.020 ns (capture)
     - +0.061 ns (capture, fast)
   * - ``equiv-top-final`` on the routed top
     - no answer after 4 minutes (exit 2)
     - proved in 6 s

The T35 figures come from sign-off's slack and electrical checks on T35's
routed top (``--only slack,electrical``), which pass with no ECO round, and
from ``make equiv-top-final`` on the same database. The whole release run
on the commit with this setting is in :doc:`release_1_2`.
