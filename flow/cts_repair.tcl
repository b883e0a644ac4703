# Timing repair after the clock tree

source [file join [file dirname [info script]] tie_padding.tcl]

# Read the constraints again with the tree built
# Port budgets count from the mean clock arrival at the registers, which exists only once the
# tree is there. The flow has dropped SDC_FILE by this step, so the path comes under its own name.
set ::clock_tree_built 1
read_sdc $::env(MERIDIAN_SDC)
estimate_parasitics -placement

# Balance the taps' trees, and repair on the same pricing
source [file join [file dirname [info script]] clock_balance.tcl]
clock_estimate_end
estimate_parasitics -placement
puts [format "cts_repair: before repair, setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Repair setup and hold at both corners
# Setup repair aims 50 ps past the stage margin of 5% of the period, which legalisation can eat.
set period [get_property [get_clocks core_clk] period]
set margin [expr {0.05 * $period}]
repair_timing_helper -setup_margin [expr {$margin + 0.05}]

# Legalise the new and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the stage margin
set setup [worst_slack -max -corner slow]
puts [format "cts_repair: setup WNS %.3f ns, TNS %.3f ns at slow, stage margin %.3f ns" \
  $setup [total_negative_slack -max -corner slow] $margin]
puts [format "cts_repair: hold WNS %.3f ns, TNS %.3f ns at fast" \
  [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
report_clock_latency -clock {core_clk ring_clk}
report_checks -path_delay max -corner slow -group_path_count 5 -format end
if {$setup < $margin} {
  puts "cts_repair: setup slack is under the stage margin"
}
