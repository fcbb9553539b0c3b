# tnr_stripe in scan capture mode

# clock
create_clock -name clk -period 20.0 [get_ports clk]

set_clock_uncertainty -setup 0.6 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# Capture takes the functional input of every scan flop, on SCLK. The
# retiming stages are bypassed, so rst_n reaches every flop directly.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl

# Every port is registered at the stripe's edge, so the top gets 60% of
# the cycle on each side and the stripe keeps 40%.
set outside [at_mean_arrival clk]
set inputs [get_ports {rst_n edge_west edge_east pw_* cmd_* bist_en bist_valid bist_write bist_addr[*] bist_bg[*] bist_inv bist_clear scan_in[*]}]
set_input_delay {*}$outside -max 12.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 12.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
