source [file join [file dirname [info script]] .. global_route.tcl]

# The strip's east-west wires have Metal3 and Metal5 only, and over the
# parameter SRAMs Metal5 alone, so the top keeps more of those layers for the
# global router than the partition does: with the partition's 0.4 on Metal3,
# the router used 68% of Metal2 and left Metal5 at 60% while Metal3 overflowed
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.1
