# Routed design ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.05}]

# Read the parasitics of each corner
# Sign-off's extraction is taken where it exists, else the flow's of the routed design.
foreach corner {slow fast} {
  set spef ""
  foreach candidate [list [expr {[info exists ::env(ECO_SPEF_DIR)] ? "$::env(ECO_SPEF_DIR)/$corner.spef" : ""}] \
    $::env(EXTRACT_DIR)/final_$corner.spef] {
    if {$candidate ne "" && [file exists $candidate]} {
      set spef $candidate
      break
    }
  }
  if {$spef eq ""} {
    utl::error FLW 951 "eco: no parasitics for corner $corner"
  }
  read_spef -corner $corner $spef
  puts "eco: $corner parasitics from $spef"
}

# Report the starting point
proc eco_status {label} {
  tee -variable limits -quiet { report_check_types -max_slew -max_capacitance -violators }
  set count [regexp -all -line {VIOLATED} $limits]
  puts [format "eco: %s, setup WNS %.3f ns at slow, hold WNS %.3f ns at fast, %d limit violations" \
    $label [worst_slack -max -corner slow] [worst_slack -min -corner fast] $count]
  return $count
}
set limit_count [eco_status "before"]
set needed [expr {[worst_slack -max -corner slow] < $setup_margin || [worst_slack -min -corner fast] < $hold_margin \
  || $limit_count > 0}]
if {!$needed} {
  puts "eco: nothing to repair at setup margin $setup_margin ns and hold margin $hold_margin ns"
}

# Record the cells as they stand
source [file join [file dirname [info script]] eco_common.tcl]
eco_snapshot

# Repair on the extracted parasitics
if {$needed} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Repair the slew of the hold cells' wires
  repair_design
}

# Legalise the new and resized cells and route their nets again
eco_finish 7_eco

# Write the database of the round
orfs_write_db $::env(RESULTS_DIR)/7_eco.odb
write_def $::env(RESULTS_DIR)/7_eco.def
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_eco.sdc

# Report the result on the routed wires
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner rc_set} {slow max fast min} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules.$rc_set.calibre
  write_spef $::env(RESULTS_DIR)/7_eco_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_$corner.spef
}
eco_status "after"
