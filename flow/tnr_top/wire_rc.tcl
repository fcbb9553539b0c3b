# Wire values for the top's estimates
source $::env(PLATFORM_DIR)/setRC.tcl

# Slow corner as sign-off extracts it
# The platform's values were fitted on small blocks. On the top's long
# wires through the band they gave 17% (placement) and 31% (global route)
# less capacitance than sign-off's slow extraction, so repair left chains
# of the smallest buffers on the command nets into the far stripe. These
# are fitted to sign-off's slow parasitics of run T21, nets over 40 fF.
set_wire_rc -signal -corner slow -resistance 1.07E-03 -capacitance 2.09E-04
set_layer_rc -corner slow -layer Metal2 -resistance 2.53519E-03 -capacitance 3.06E-04
set_layer_rc -corner slow -layer Metal3 -resistance 1.54329E-03 -capacitance 1.94E-04
set_layer_rc -corner slow -layer Metal4 -resistance 6.31424E-04 -capacitance 1.46E-04
set_layer_rc -corner slow -layer Metal5 -resistance 6.84051E-04 -capacitance 1.63E-04
