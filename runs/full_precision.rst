Full-precision output after RTL freeze (S8 to S10, T15 and T16)
================================================================

Review case S3 was the one reason for an RTL change after the freeze. The
stripe now keeps the corrected 14-bit pixel of its own columns in words 320
to 439 of state bank 0, adds the network's change in whole INT8 steps to it,
and forms the residual against the network's estimate before it is cut to
whole steps. The top sends the corrected pixel with every raw write
(``pw_full``) and takes the mean column sum out of each offset update. Two
reviews of the changed specification found S3.1 to S3.14
(:doc:`../doc/design_review`). All runs here are ``make signoff`` in a clean
clone with ``SIGNOFF_JOBS=4``, at the frozen outlines.

Run S8 (commit ``be4313e``)
---------------------------

The first RTL of the change (the residual still against the whole-step
estimate) synthesized to 18,758 stripe cells, 505 more than before. Layout
and the ECO check passed on the first try, and the stripe's whole sign-off
came out OPEN on a single item::

    OPEN  rtl  5 of 6 items passed
      fail registers: 39 of 3577 registers' next states differ from the RTL:
      u_tail.valid_q[5], u_tail.res_col[0] ... and 34 more

``rtl/points.txt`` showed the cause: ``valid_q[5]`` differs, ``valid_q[10]``
and ``[11]`` appear only in the final netlist, and the other 36 are the
result registers that ``valid_q[11]`` enables. The register check's RTL
reader numbers an unpacked array from 0, while synthesis keeps the declared
indices ``[11:5]`` (the case in ``tests/cases/rtl_pairing_*.sv``). The tail's
other flag pipelines were already packed vectors, so ``valid_q`` became one
too, and the ``[[retimed]]`` entry and the pending row for it went away. The
run was stopped before the top, because the residual changed again after
the second review.

Runs S9 and T15 (commit ``373dd48``)
------------------------------------

The final RTL. Synthesis gave 19,323 stripe cells and 20,010 for the top's
own logic. The stripe needed no ECO round. The top needed three:

.. list-table::
   :header-rows: 1

   * - round
     - worst miss
     - fix
   * - 1 (func)
     - hold -0.052 ns (fast), ``u_bist_fanout.top_wdata[26]`` to the weight SRAM's ``A_BIST_DIN[26]``
     - ECO round in the func constraints on sign-off's parasitics
   * - 2 (capture)
     - removal -0.017 ns (fast), ``rst_n`` to ``u_rst_port.stage1``
     - ECO round in the capture constraints (before it: fast hold -0.034 ns in the flow's own timing)
   * - 3
     - none
     -

Both levels then signed off in full:

.. list-table::
   :header-rows: 1

   * - figure
     - stripe S6
     - stripe S9
     - top T13
     - top T15
   * - verdict
     - PASS, 27 checks
     - PASS, 28 checks
     - PASS, 29 checks
     - PASS, 29 checks
   * - setup (slow) ns
     - +0.264
     - +0.405
     - +0.771
     - +0.691
   * - hold (fast) ns
     - +0.076
     - +0.071
     - +0.068
     - +0.079
   * - cell area um2
     - 384,611
     - 409,984
     - 471,082
     - 489,768
   * - utilization (sign-off)
     - 56.2%
     - 57.9%
     -
     -
   * - power mW
     - 27.2 (whole run)
     - 30.5 (steady frame)
     - 149.5 (whole run)
     - 162.6 (steady frame)
   * - static IR drop
     - 0.065%
     - 0.056%
     - 0.891%
     - 0.998%

The stripe grew by 25,400 um2 of cells (6.6%), from the full-precision
write and read path, the 32-bit output and estimate arithmetic of the tail
and the repair that follows them. At the frozen outline that is 57.9% in
sign-off and 57.0% in the floorplan check at placement, inside its 56 +- 2%
window but near its top. Power is now taken over the workload's steady
frame (:doc:`power_window`), which with the larger stripes puts the top's
drop at 0.998% against its 1.0% share. It passes by 0.002%, so any further
growth of the stripe's power needs the top grid widened first.

Run S10 and T16 (commit ``ceeaf8d``)
------------------------------------

The uninterrupted ``make signoff`` of record, from a clean clone of a commit
whose build inputs equal those of ``373dd48`` (the later commits change only
documents and case notes). Its comparison with S9 and T15 is in
:doc:`release_1_0`.

Not checked
-----------

The learning soaks of the second review (1,000 frames of a flat noisy scene,
a half-saturated scene) were run on the reviewer's own model, not on this
project's. The register ``rate`` is not checked against the rule
``2^rate > (1 - w) H / 16``.
