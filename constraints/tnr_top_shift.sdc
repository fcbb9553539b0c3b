# tnr_top in scan shift mode

# clocks
create_clock -name sclk -period 20.0 [get_ports sclk]

# The ring gates SCLK in slot g, so group g shifts on a 10 ns pulse at
# 20g ns of every 100 ns.
create_generated_clock -name shift_clk0 -source [get_ports sclk] -edges {1 2 11} [get_pins u_scan_clocks.u_gate0.u_cell/GCLK]
create_generated_clock -name shift_clk1 -source [get_ports sclk] -edges {3 4 13} [get_pins u_scan_clocks.u_gate1.u_cell/GCLK]
create_generated_clock -name shift_clk2 -source [get_ports sclk] -edges {5 6 15} [get_pins u_scan_clocks.u_gate2.u_cell/GCLK]
create_generated_clock -name shift_clk3 -source [get_ports sclk] -edges {7 8 17} [get_pins u_scan_clocks.u_gate3.u_cell/GCLK]
create_generated_clock -name shift_clk4 -source [get_ports sclk] -edges {9 10 19} [get_pins u_scan_clocks.u_gate4.u_cell/GCLK]

set_clock_uncertainty -setup 0.6 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]
set_clock_uncertainty -setup 3.0 [get_clocks shift_clk*]
set_clock_uncertainty -hold 0.05 [get_clocks shift_clk*]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# Shift selects each group's shift clock at the clock muxes and the scan
# input of every scan flop.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while it shifts, because a reset
# in test_mode reaches every flop directly and would stop the chains.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports trst_n]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl

# Inputs change at the falling edge of their group clock, 10 ns after it
# rises, and outputs are read by 90 ns, 10 ns before its next rising edge.

# group 0: top chains, TAP and the top's own ports
set group [at_mean_arrival shift_clk0]
set inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] in_valid in_data[*] out_ready tms tdi}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] out_valid out_data[*] out_sof out_prev_bad tdo}]
set_input_delay {*}$group -max 10.0 $inputs
set_input_delay {*}$group -min 10.0 $inputs
set_output_delay {*}$group -max 10.0 $outputs
set_output_delay {*}$group -min 0.0 $outputs

# group 1: stripe 0
set group [at_mean_arrival shift_clk1]
set_input_delay {*}$group -max 10.0 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$group -min 10.0 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$group -max 10.0 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$group -min 0.0 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# group 2: stripe 1
set group [at_mean_arrival shift_clk2]
set_input_delay {*}$group -max 10.0 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$group -min 10.0 [get_ports {scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_output_delay {*}$group -max 10.0 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$group -min 0.0 [get_ports {scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

# group 3: stripe 2
set group [at_mean_arrival shift_clk3]
set_input_delay {*}$group -max 10.0 [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$group -min 10.0 [get_ports {scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$group -max 10.0 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$group -min 0.0 [get_ports {scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]

# group 4: stripe 3
set group [at_mean_arrival shift_clk4]
set_input_delay {*}$group -max 10.0 [get_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_input_delay {*}$group -min 10.0 [get_ports {scan_in[16] scan_in[17] scan_in[18] scan_in[19]}]
set_output_delay {*}$group -max 10.0 [get_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]
set_output_delay {*}$group -min 0.0 [get_ports {scan_out[16] scan_out[17] scan_out[18] scan_out[19]}]

# slot marker, read on SCLK
set marker [at_mean_arrival sclk]
set_output_delay {*}$marker -max 4.0 [get_ports scan_phase]
set_output_delay {*}$marker -min 0.0 [get_ports scan_phase]
