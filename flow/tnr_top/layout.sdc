# Layout additions to the functional constraints of the top

# clock muxes
# The layout leaves test_mode free, so the clock muxes pass SCLK wherever
# CLK and TCK go. A mux passes one clock at a time, so no path between SCLK
# and the other two is timed. Shift paths are still timed on each clock.
set_clock_groups -logically_exclusive -group sclk -group {clk tck}
