# Global routing layers

source [file join [file dirname [info script]] tie_padding.tcl]

# Derate the lower layers, which the cells' pins and the rails crowd
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3-$::env(MAX_ROUTING_LAYER) 0.10
