ECO of the stripe and the top's first whole sign-off (S5, T7, T8)
=================================================================

The stripe's second whole sign-off, on run S4, still failed two checks::

    fail slew/func/slow_1p08V_125C: 6 pins over; worst _27405_/A1 2.699 ns (at most 2.507)
    fail setup/func/slow_1p08V_125C: -0.21674 ns, u_state.inv2$_DFF_PP0_/Q to
         u_state.g_compare[1].u_compare.group_fail_q[0]$_DFF_PP0_/D; 1 of 7377 endpoints

The nets behind both run from the state channel to cells below the feature
buffer, a span of 363 um, but are routed round the east end of the SRAM
column (net ``_13102_``, 1,545 um of wire, 2.71 ns of slew). Repair before
routing estimated the straight length and never saw them. The ECO stage
(``make eco-stripe``) repairs the routed database with sign-off's
parasitics, reroutes the touched nets, and buffers any SRAM input pin still
over its limit. Its first round fixed both faults, but the router took two
untouched BIST address nets round the column too (529 to 2,064 um), which
put ``A_BIST_ADDR[4]`` and ``[7]`` just over their limits; the third round
buffered them. The result is run S5.

.. list-table::
   :header-rows: 1

   * - stripe, sign-off ``--only slack,electrical,routing,antenna,structure``
     - before (S4)
     - after (S5)
   * - setup, worst over modes and corners
     - -0.217 ns
     - +0.352 ns
   * - hold
     - +0.064 ns
     - +0.066 ns
   * - slew
     - 6 pins over
     - none over (worst ``A_BIST_REN``, 0.430 ns against 0.595)

The top's whole sign-off on run T7 (stripe views of S4) passed 27 checks,
among them slack in all four modes and both corners, electrical, rtl,
equiv, crossings, clocks, coverage, mutants and gate simulation. It failed
``antenna``::

    fail nets: 21 nets break an antenna rule: net4640 on Metal3 at
         u_stripe2/cmd_block_row[0] (ratio 249.49, at most 200.00) ...

and ``lvs`` could not judge the stripe inside it::

    error inside/tnr_stripe: nothing shows that this macro is clean

The stripe's abstract has no diode near its pins, so the top's long Metal3
nets into them break the ratio. The top now puts an antenna diode beside
each stripe input (644) and each gate a stripe drives (160) before global
route. Run T8 (the top again on the views of S5) has no antenna fault, but
its new clock tree for SCLK leaves one removal check 0.012 ns short::

    rst_n to u_rst_port.stage1$_DFF_PN0_/RESET_B, capture mode, fast corner,
    2 of 2225 endpoints, 0.023 ns in all

The whole top run started on T7 and its later checks (DRC among them) ran
while T8 rewrote the top's layout, so they are not taken as judged here.
The top's LVS needs the stripe's clean DRC and LVS on the same GDS, which
run S5's whole sign-off gives once it has passed.
