# Repairs after global route

source [file join [file dirname [info script]] tie_padding.tcl]

# Repair the slew and load that hold repair left
# Delay cells that hold repair put far from the SRAMs drove their data pins with slews of up to
# 1.9 ns, against the limit of 0.75 ns.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts [format "route_repair: setup WNS %.3f ns at slow, hold WNS %.3f ns at fast" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Repair antennas with a margin below the allowed ratios
# The SRAM pins carry an antenna gate area only in the run-time copy of their LEF, so the nets
# into the macros are repaired as well.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Report what is left on the global routes
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log
