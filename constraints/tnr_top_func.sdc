# tnr_top in functional and BIST modes

# clocks
create_clock -name clk -period 8.333 [get_ports clk]
create_clock -name tck -period 40.0 [get_ports tck]
# SCLK is stopped in these modes. We still time the shift ring and the
# scan_phase flop on it, so that no register is left without a clock.
create_clock -name sclk -period 20.0 [get_ports sclk]

set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.2 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]
set_clock_uncertainty -setup 0.6 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# Scan is off in these modes, so every clock mux selects CLK or TCK and
# every scan flop takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl

# pixel input
set outside [at_mean_arrival clk]
set inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -max 3.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# output stream
set outputs [get_ports {out_valid out_data[*] out_sof out_prev_bad}]
set_output_delay {*}$outside -max 4.2 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
set_input_delay {*}$outside -max 4.2 [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# scan ports, idle here but still driven from and into CLK flops
set_input_delay {*}$outside -max 3.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4.2 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# slot marker, from the shift ring on SCLK
set marker [at_mean_arrival sclk]
set_output_delay {*}$marker -max 4.0 [get_ports scan_phase]
set_output_delay {*}$marker -min 0.0 [get_ports scan_phase]

# TAP
# The test controller drives TMS and TDI at the falling edge of TCK and
# samples TDO at the rising edge.
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 24.0 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 16.0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# asynchronous resets
# Both are asserted at any time. rst_n is released through synchronizer
# stages, and trst_n reaches the TAP directly but is released with tms high,
# so the TAP stays in Test-Logic-Reset whichever edge sees the release. We
# bound only their delay (one CLK period less its setup uncertainty) and
# leave hold unchecked.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n trst_n}]

# TCK and CLK crossings
# Every signal between TCK and CLK passes a two-flop synchronizer or is
# held while a synchronized flag qualifies it. We bound the path to one CLK
# period less its setup uncertainty, so qualified data settles before the
# flag leaves its second stage, and leave hold unchecked.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
