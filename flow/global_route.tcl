source [file join [file dirname [info script]] padding.tcl]

# Capacity held back for the detailed router on the crowded lower layers. Set
# here and not for the placer, which would swell cells to match and overflow.
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.35
set_global_routing_layer_adjustment met4 0.1
