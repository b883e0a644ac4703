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

# Route the clock nets above the leaves on met4 and met5
# Left to choose, the router gave the trunk's west half slower layers than its east half, so the
# taps spread 0.155 ns at ss with equal wire lengths. On met5, at about a tenth of met3's
# resistance, a trunk segment depends far less on its layer.
set_routing_layers -clock met4-met5

# Keep signal wires off met5 over the SRAMs
# Extraction sees no metal under met5 over a macro, so the wires that crossed a bank there came out
# at about two thirds of the estimate's capacitance. The power straps over the macros stay.
set block [ord::get_db_block]
set top_layer [[ord::get_db_tech] findLayer met5]
set keep_outs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbObstruction_create $block $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr keep_outs
  }
}
puts "route_layers: met5 kept clear of signal wires over $keep_outs macros"
