# Global-route estimate of the flow

set out $::env(RC_OUT)

# Read the global route stage at the corner under comparison
# The corner's name picks its RC set in the layer RC file.
puts "rc_estimate: reading $::env(RC_DB) at the $::env(RC_CORNER) corner"
define_corners $::env(RC_CORNER)
read_liberty $::env(RC_LIBERTY)
read_liberty $::env(RC_SRAM_LIB)
read_db $::env(RC_DB)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
source $::env(RC_LAYER_RC)

# Find the nets under comparison
set nets {}
set stream [open $::env(RC_NETS)]
foreach name [split [string trim [read $stream]] \n] {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    puts "rc_estimate: net $name not found in the global route"
    exit 1
  }
  lappend nets $name $net
}
close $stream

# Estimate as the flow does before detailed routing
estimate_parasitics -global_routing -spef_file $out/estimated.spef
puts "rc_estimate: wrote $out/estimated.spef"

# Measure the estimate's length on each layer
# With 1 fF/um on one layer and none on the others, a net's wire capacitance in fF is its length
# in um on that layer. The values of the set-up are gone after this step.
set layers {met1 met2 met3 met4 met5}
set scene [sta::cmd_scene]
set lengths {}
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1e-3 : 0.0}] -resistance 1e-3
  }
  estimate_parasitics -global_routing
  foreach {name net} $nets {
    dict lappend lengths $name [format %.1f [expr {[$net wire_capacitance $scene max] * 1e15}]]
  }
}
set stream [open $out/estimated_lengths.csv w]
puts $stream [join [concat net $layers] ,]
dict for {name values} $lengths {
  puts $stream [join [concat [list $name] $values] ,]
}
close $stream
puts "rc_estimate: wrote $out/estimated_lengths.csv"
