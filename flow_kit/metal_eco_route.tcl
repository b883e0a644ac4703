# Scratch route of the metal-only ECO

# Read the released layout without its fill
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set cells [llength [$block getInsts]]

# Apply the connection changes and the routing keep-outs of the release
source $::env(ECO_EDITS)
set changed {}
foreach name $eco_changed {
  dict set changed $name 1
}

# Hold every other net as special wiring
# The router moves wires of ordinary nets to make way, the clock trunk's too, whatever their wire
# type or dont_touch. Special wiring stays where it is, so each held net is turned special with its
# shapes copied as special wires. These carry no non-default rule, so a wire of such a rule is
# grown by the rule's extra spacing, which keeps new wires as far from it as the release did.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set grown 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  $net setSpecial
  lappend held $net
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set rule [$net getNonDefaultRule]
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      continue
    }
    set layer [$shape getTechLayer]
    set grow 0
    if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"
      && min([$shape getDX], [$shape getDY]) >= [$layer_rule getWidth]} {
      set grow [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
    }
    odb::dbSBox_create $special $layer [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
      [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] NONE
    if {$grow} {
      incr grown
    }
  }
  odb::dbWire_destroy $wire
}
puts "metal_eco_route: [llength $held] nets held as special wiring, $grown wires grown for their non-default\
  spacing, [dict size $changed] nets to route"

# Remove the old wiring of the changed nets
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the changed nets
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
global_route -verbose
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1 {*}$::env(ECO_DETAILED_ROUTE_ARGS)

# Check that the route added no cells
# An antenna cure by diodes or repeaters would change the base layers.
if {[llength [$block getInsts]] != $cells} {
  utl::error FLW 981 "metal_eco_route: the route changed the cell count from $cells to [llength [$block getInsts]]"
}

# Drop the held wiring, which the DEF writer can't express as paths, and write the changed nets
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(ECO_ROUTED_DEF)
