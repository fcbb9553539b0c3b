# tnr_top in scan capture mode

# clocks
create_clock -name sclk -period 20.0 [get_ports sclk]

set_clock_uncertainty -setup 0.6 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# Capture clocks every group and the TAP on SCLK and takes the functional
# input of every scan flop. The reset synchronizers are bypassed, so the
# tester drives rst_n like any other input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl

# Inputs change in the first 4 ns after SCLK rises, clear of the edge that
# the falling-edge TDO flop takes at 10 ns. Outputs are read 4 ns before
# the next rising edge. The layout's constraints take these port lists
# from here, so each set line must stay on one line.
set capture_reset_ports {rst_n trst_n}
set capture_input_ports {in_valid in_data[*] out_ready scan_in[*] tms tdi}
set capture_output_ports {out_valid out_data[*] out_sof out_prev_bad scan_out[*] scan_phase tdo}
set tester [at_mean_arrival sclk]
set inputs [get_ports [concat $capture_input_ports $capture_reset_ports]]
set outputs [get_ports $capture_output_ports]
set_input_delay {*}$tester -max 4.0 $inputs
set_input_delay {*}$tester -min 0.0 $inputs
set_output_delay {*}$tester -max 4.0 $outputs
set_output_delay {*}$tester -min 0.0 $outputs
