# Bad case for the shift clock check, read after tnr_top_shift.sdc: group
# 2's clock reaches its gate output 6 ns after SCLK instead of about 1 ns in
# the layout, so groups 2 and 3 come closer than 16 ns.
set_clock_latency -source 6.0 [get_clocks shift_clk2]
