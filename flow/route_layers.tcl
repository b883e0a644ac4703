# Global routing layers

source [file join [file dirname [info script]] tie_padding.tcl]

# Derate the lower layers, which the cells' pins and the rails crowd
# At 0.45 and 0.35 on met1 and met2, and 0.1 above, the middle of the south band overflowed by
# 2,290 tracks beside the crossbar's pins. With the placement padding, 0.2 on both and none above
# leave at most a few tracks over the derated capacity, all of them with free tracks.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3-$::env(MAX_ROUTING_LAYER) 0.0
