# Bad case for the flat timing check, read after tnr_top_func.sdc: a hold
# uncertainty of 0.6 ns on CLK, 0.55 ns over the committed one and more than
# the worst hold slack at either corner, so hold fails in the top and in
# the stripes.
set_clock_uncertainty -hold 0.6 [get_clocks clk]
