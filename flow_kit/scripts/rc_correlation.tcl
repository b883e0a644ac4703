# Estimated against extracted parasitics

set platform $::env(FLOW_HOME)/platforms/sky130hd
set out $::env(RC_OUT)
set path_count $::env(RC_PATHS)

# Read the routed block at the corner under comparison
# The technology LEF is the kit's for the rules' corner. OpenRCX takes via resistance from the cut
# layers of the LEF alone, and the flow's technology LEF has none.
puts "rc_correlation: reading $::env(RC_DEF) at the $::env(RC_CORNER) corner"
define_corners $::env(RC_CORNER)
read_lef $::env(RC_TECH_LEF)
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(RC_SRAM_LEF)
read_liberty $::env(RC_LIBERTY)
read_liberty $::env(RC_SRAM_LIB)
read_def $::env(RC_DEF)
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)

# Find the nets under comparison
set nets {}
set missing 0
set stream [open $::env(RC_NETS)]
foreach name [split [string trim [read $stream]] \n] {
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    incr missing
    puts "rc_correlation: net $name not found"
    continue
  }
  lappend nets $name $net
}
close $stream
if {$missing} {
  puts "rc_correlation: $missing nets not found"
  exit 1
}
puts "rc_correlation: [expr {[llength $nets] / 2}] nets"

proc net_caps {nets} {
  set scene [sta::cmd_scene]
  set caps {}
  foreach {name net} $nets {
    lappend caps [list [expr {[$net capacitance $scene max] * 1e15}] [expr {[$net wire_capacitance $scene max] * 1e15}]]
  }
  return $caps
}

proc path_delay {path_end} {
  set points [get_property $path_end points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

proc path_pins {path_end} {
  set points [get_property $path_end points]
  list [get_full_name [get_property [lindex $points 0] pin]] [get_full_name [get_property [lindex $points end] pin]]
}

proc pin_or_port {name} {
  set pin [get_pins -quiet $name]
  expr {[llength $pin] ? $pin : [get_ports -quiet $name]}
}

# Extract the routed wires with the kit's rules
define_process_corner -ext_model_index 0 $::env(RC_CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $out/extracted.spef
puts "rc_correlation: extracted with [file tail $::env(RC_RULES)]"

# Time on the flow's estimate
# The estimate was made on the global route stage. Pins that detailed routing added since (antenna
# diodes) are missing from it and are warned of.
read_spef $out/estimated.spef
set estimated_caps [net_caps $nets]

# Worst setup paths with the estimate
set paths {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  lappend paths [concat [path_pins $path_end] [path_delay $path_end] [get_property $path_end slack]]
}
set paths [lrange [lsort -real -index 3 $paths] 0 [expr {$path_count - 1}]]
puts "rc_correlation: [llength $paths] paths, worst slack [format %.3f [lindex $paths 0 3]] ns with the estimate"

# Time on the extracted wires
read_spef $out/extracted.spef
set extracted_caps [net_caps $nets]

# Write nets
set stream [open $out/nets.csv w]
puts $stream "net,estimated_total,estimated_wire,extracted_total,extracted_wire"
foreach {name net} $nets estimated $estimated_caps extracted $extracted_caps {
  puts $stream [join [concat [list $name] $estimated $extracted] ,]
}
close $stream

# Time the same start and end points on the extracted wires
set stream [open $out/paths.csv w]
puts $stream "start,end,estimated_delay,estimated_slack,extracted_delay,extracted_slack"
foreach path $paths {
  lassign $path start end delay slack
  set path_end [lindex [find_timing_paths -from [pin_or_port $start] -to [pin_or_port $end] -path_delay max] 0]
  if {$path_end eq ""} {
    puts "rc_correlation: no path from $start to $end on the extracted wires"
    exit 1
  }
  puts $stream [join [list $start $end $delay $slack [path_delay $path_end] [get_property $path_end slack]] ,]
}
close $stream
puts "rc_correlation: wrote $out/nets.csv and $out/paths.csv"
