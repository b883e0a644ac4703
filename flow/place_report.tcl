# Placement report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/3_place_report.txt
set report [open $report_file w]

# Hand over the placed design
write_def $::env(RESULTS_DIR)/3_place.def
puts "place_report: wrote $::env(RESULTS_DIR)/3_place.def"

# Count cells and area
set cells 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2" $cells $cell_area $macro_area $core_area]
puts $report [format "utilization %.1f%%, cell density outside macros %.1f%%" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] [expr {100 * $cell_area / ($core_area - $macro_area)}]]

# Time the slow corner with placement parasitics
estimate_parasitics -placement
set period [get_property [get_clocks core_clk] period]
set slack [worst_slack -max -corner slow]
set negative [total_negative_slack -max -corner slow]
puts $report [format "setup at slow: WNS %.3f ns, TNS %.3f ns, stage margin %.3f ns" $slack $negative [expr {0.1 * $period}]]
puts "place_report: worst setup slack [format %.3f $slack] ns"
tee -variable endpoints -quiet { report_checks -path_delay max -corner slow -group_path_count 20 -format end }
tee -variable paths -quiet { report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} }
puts $report $endpoints
puts $report $paths

# Estimate congestion with a global route
source [file join [file dirname [info script]] route_layers.tcl]
tee -variable routing -quiet [list global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt]
puts $report [join [lsearch -all -inline -regexp [split $routing \n] {overflow|Total|met[1-5] }] \n]
estimate_parasitics -global_routing
puts $report [format "setup at slow with routed parasitics: WNS %.3f ns, TNS %.3f ns" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
tee -variable routed_path -quiet { report_checks -path_delay max -corner slow -path_group core_clk -fields {fanout cap slew} }
puts $report $routed_path
# Estimate static IR drop from the edge feed points
# Each SRAM draws 10 mW, the cells their power at the default activity.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.010 -corner slow
  }
}
set sources [open $::env(RESULTS_DIR)/power_sources.toml]
set feed [read $sources]
close $sources
foreach {net_name volts} {VPWR 1.60 VGND 0.0} {
  set line [lsearch -inline [split $feed \n] "sources.$net_name =*"]
  set vsrc_file $::env(OBJECTS_DIR)/$net_name.vsrc
  set vsrc [open $vsrc_file w]
  foreach {point x y} [regexp -all -inline {"met[45]", ([0-9.]+), ([0-9.]+)} $line] {
    puts $vsrc "$x, $y, 1.6, $volts"
  }
  close $vsrc
  tee -variable drop -quiet [list analyze_power_grid -net $net_name -corner slow -vsrc $vsrc_file]
  puts $report "$net_name: [join [lsearch -all -inline -regexp [split $drop \n] {Total power|Worstcase IR|Percentage}] {, }]"
}
close $report
puts "place_report: wrote $report_file"
