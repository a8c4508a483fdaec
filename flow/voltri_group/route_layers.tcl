# Global routing capacity by layer
# Metal2 keeps most of its tracks for pin access and Metal3 half, while
# the long wires go to Metal4 and Metal5.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Antenna diodes, placed before the routes so that the router sees them
source [file join [file dirname [info script]] diodes.tcl]
group_add_diodes
detailed_placement
check_placement -verbose
