# Limit ECO on the routed design

source [file join [file dirname [info script]] eco_common.tcl]
eco_load $::env(ECO_INPUT_DB) $::env(ECO_SDC)
eco_read_parasitics $::env(ECO_PARASITICS)

# Count the slew and load violations
proc limit_violations {} {
  tee -variable limits -quiet { report_check_types -max_slew -max_capacitance -violators }
  return [regexp -all -line {VIOLATED} $limits]
}

# Repair the limits that the extracted wires break
# The route stage repairs them on the global routes, which left a few long nets just over the
# slew limit once extracted. Nets that the hold step changed carry no parasitics here, and are
# short.
eco_snapshot
set violations [limit_violations]
if {$violations} {
  repair_design
}
puts [format "limit_eco: %d slew and load violations on the extracted wires, %d after repair, setup WNS %.3f ns at slow" \
  $violations [limit_violations] [worst_slack -max -corner slow]]

# Legalise and route the new and resized cells
eco_finish 7_limit
orfs_write_db $::env(RESULTS_DIR)/7_limit.odb
