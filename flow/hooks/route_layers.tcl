# Global route capacity by layer
# Metal2 carries most cell pins, so it gets the largest reserve; the placer
# has already run with the flat reserve of fastroute.tcl, which keeps it
# from inflating cells for these values.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
