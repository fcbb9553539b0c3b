# Layout additions to the functional constraints of the top

# The capture port lists are the capture constraints' own: the build puts
# their set lines from constraints/tnr_top_capture.sdc ahead of this file.

# clock muxes
# The layout leaves test_mode free, so the clock muxes pass SCLK wherever
# CLK and TCK go. A mux passes one clock at a time, so no path between SCLK
# and the other two is timed. Shift paths are still timed on each clock.
set_clock_groups -logically_exclusive -group sclk -group {clk tck}

# reset ports
# In capture the tester drives rst_n and trst_n like data, and their
# release is timed against SCLK at the flops that they clear directly: the
# reset synchronizer's two stages and the TAP. Those clocks leave the tree
# later than the mean that the port budget refers to, and the TAP's data
# register sits behind a clock gate. The functional constraints leave these
# removal checks out, since in func both resets are released through
# synchronizers or with TCK stopped, so the layout would repair no hold on
# them. We put them back here against SCLK's mean arrival, as capture has
# them. SCLK reaches every flop here because test_mode is left free.
unset_path_exceptions -hold -from [get_ports $capture_reset_ports]
set tester [at_mean_arrival sclk]
set_input_delay {*}$tester -min 0.0 [get_ports $capture_reset_ports]

# capture ports
# The other inputs and the outputs change and are read against SCLK's mean
# arrival in capture, and the functional constraints give their holds
# against CLK's. Both are repaired here, since the two means differ.
set_input_delay {*}$tester -min 0.0 -add_delay [get_ports $capture_input_ports]
set_output_delay {*}$tester -min 0.0 -add_delay [get_ports $capture_output_ports]
