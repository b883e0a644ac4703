# Routed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/6_route_report.txt
set report [open $report_file w]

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
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![string match *fill* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Count router and antenna violations
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
set drc_count 0
if {[file exists $drc_file]} {
  set stream [open $drc_file]
  set drc_count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
tee -variable antennas -quiet { check_antennas }
set antenna_count 0
regexp {(\d+) net violations} $antennas -> antenna_count
puts $report "router violations $drc_count, antenna violations $antenna_count"

# Read the extraction of each corner
# Sign-off extracts with OpenRCX, so the flow's figures come from the same extractor.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(EXTRACT_DIR)/final_$corner.spef
}

# Time setup at slow and hold at fast
set setup [worst_slack -max -corner slow]
set hold [worst_slack -min -corner fast]
puts $report [format "setup at slow: WNS %.3f ns, TNS %.3f ns" $setup [total_negative_slack -max -corner slow]]
puts $report [format "hold at fast: WNS %.3f ns, TNS %.3f ns" $hold [total_negative_slack -min -corner fast]]
puts $report [format "setup at fast: WNS %.3f ns; hold at slow: WNS %.3f ns" \
  [worst_slack -max -corner fast] [worst_slack -min -corner slow]]
tee -variable limits -quiet { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $report "limit violations: [regexp -all -line {VIOLATED} $limits]"
tee -variable paths -quiet { report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} }
tee -variable holds -quiet { report_checks -path_delay min -corner fast -group_path_count 3 }
puts $report $paths
puts $report $holds
close $report
puts [format "route_report: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast, %d router and %d antenna violations" \
  $setup $hold $drc_count $antenna_count]
puts "route_report: wrote $report_file"
