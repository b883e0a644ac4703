# Setup timing of one stage's database under a given set of constraints
#
# A block built at one clock period can be judged at another (a speed grade): each stage's
# database is timed again at the slow corner with the constraints of the period under judgement,
# with the parasitics that the stage itself used. The report holds the endpoint table of each
# path group and the worst paths, as the stage reports do.

set database $::env(STAGE_TIMING_DB)
set sdc_file $::env(STAGE_TIMING_SDC)
set parasitics $::env(STAGE_TIMING_PARASITICS)
set tree_built $::env(STAGE_TIMING_TREE)
set report_file $::env(STAGE_TIMING_REPORT)
puts "stage_timing: database $database, constraints $sdc_file, parasitics $parasitics"

# Slow corner only
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach file [list $database $sdc_file] {
  if {![file exists $file]} {
    puts "stage_timing: FAIL, no file $file"
    exit 1
  }
}
read_db $database
set ::clock_tree_built $tree_built
read_sdc $sdc_file
source $::env(LAYER_PARASITICS_FILE)
if {$parasitics eq "placement"} {
  # Price wires as the stage did: the clock tree step and its repair estimate by the extraction rules
  if {[info exists ::env(STAGE_TIMING_RULES)] && $::env(STAGE_TIMING_RULES) ne ""} {
    set_extraction_rules_file $::env(STAGE_TIMING_RULES)
    puts "stage_timing: estimates follow [file tail $::env(STAGE_TIMING_RULES)]"
  }
  estimate_parasitics -placement
} elseif {[file exists $parasitics]} {
  read_spef -corner slow $parasitics
} else {
  puts "stage_timing: FAIL, no parasitics $parasitics"
  exit 1
}

# Report
set report [open $report_file.new w]
puts $report "stage_timing: database $database"
puts $report "stage_timing: constraints $sdc_file, parasitics $parasitics, clock tree [expr {$tree_built ? {built} : {ideal}}]"
if {[info exists ::env(STAGE_TIMING_RULES)] && $::env(STAGE_TIMING_RULES) ne ""} {
  puts $report "stage_timing: estimates follow $::env(STAGE_TIMING_RULES)"
}
foreach clock [all_clocks] {
  puts $report [format "stage_timing: clock %s period %.3f ns" [get_name $clock] [get_property $clock period]]
}
puts $report [format "stage_timing: setup at slow: WNS %.3f ns, TNS %.3f ns" \
  [worst_slack -max -corner slow] [total_negative_slack -max -corner slow]]
tee -variable endpoints -quiet { report_checks -path_delay max -corner slow -group_path_count 20 -format end }
tee -variable paths -quiet { report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} }
puts $report $endpoints
puts $report $paths
close $report
file rename -force $report_file.new $report_file
puts "stage_timing: wrote $report_file"
