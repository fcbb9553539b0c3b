Stripe, first whole sign-off (S3)
=================================

``signoff run signoff/tnr_stripe.toml -j 8`` on the layout of run S3 took
21 minutes and ended in SIGNOFF FAIL with 24 checks passed and five failed.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or failing line
   * - slack
     - pass, 78 items
     - setup 0.123 ns, hold 0.054 ns (worst over four modes and three corners)
   * - clocks, sdc, constrained, exceptions, crossings
     - pass
     - clock skew 0.231 ns, latency 1.61 ns
   * - equiv, placement, macros, grid, routing, antenna
     - pass
     - 0 router violations, utilization 57.6%
   * - power, ir
     - pass
     - 26.8 mW on the workload, static drop 0.054% (limit 0.6%)
   * - drc, lvs
     - pass
     -
   * - bench, coverage, mutants
     - pass
     - lines 98.6%, branches 97.8%, mutants 93.3% and 85.0% in control
   * - structure
     - fail
     - ``fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]``
   * - electrical
     - fail
     - ``slew/func/slow_1p08V_125C: 3 pins over; worst _27351_/A 2.947 ns (at most 2.507)``, ``capacitance/func/slow_1p08V_125C: 1 pins over; worst u_state.sum_data[23]$_DFF_P_/Q 318.1 fF (at most 300)``, the same in every mode
   * - gatesim
     - fail, 0 of 24
     - ``%Error: tnr_sram.sv:74: Assertion failed in tnr_tb.dut.u_offset.u_sram: tnr_sram: access while A_BIST_EN is changing`` at 4 ns
   * - rtl
     - fail
     - ``40 of 3376 registers' next states differ from the RTL: u_tail.valid_q[5], u_tail.valid_q[6], u_tail.res_col[0] ...``; ``u_tail.valid_q[11]`` has no partner
   * - record
     - error
     - ``runs/signoff.csv has no row for tnr_stripe``

Causes and fixes:

* structure: the scan stitch took each ``scan_out`` port from its tie cell
  but left the buffer that synthesis had put between tie and port, which
  the netlist then shows as a second driver. The stitch now removes the
  buffers and ties back along the old net.
* electrical: ``u_state.sum_data[23]`` drives the bank's data pin across
  the state channel; repair at estimated parasitics left it 6% over its
  load after extraction. Repair now keeps 20% headroom on slew and load.
* gatesim: the run starts every flop at random, and the SRAM wrapper's
  assertion fired at the first CLK edge, before reset had acted. Every
  assertion now waits until its reset has been seen.
* rtl: the tail declared its stage arrays with ascending ranges
  (``valid_q [5:11]``), and the check paired the valid pipeline wrongly,
  which carried into the result registers. The ranges are now descending
  with the same indices.
* record: the next whole run is made with ``--record``.
