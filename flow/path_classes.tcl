# Worst setup path of each class of core_clk paths

set sdc_file $::env(PATH_CLASSES_SDC)
set report_file $::env(PATH_CLASSES_REPORT)
set stage $::env(PATH_CLASSES_STAGE)

# Load one stage at the slow corner
define_corners slow
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
if {$stage eq "synthesis"} {
  read_verilog $::env(PATH_CLASSES_NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(PATH_CLASSES_DB)
}
set ::clock_tree_built [expr {$stage in {cts route}}]
read_sdc $sdc_file
if {$stage ne "synthesis"} {
  source $::env(LAYER_PARASITICS_FILE)
}
switch $stage {
  synthesis {}
  place { estimate_parasitics -placement }
  cts {
    set_extraction_rules_file $::env(CLOCK_ESTIMATE_RULES)
    estimate_parasitics -placement
  }
  route { read_spef -corner slow $::env(PATH_CLASSES_SPEF) }
}

# Classes by start and end
# Each row names its start and end points; an empty field takes every point of core_clk.
set sram_outputs [get_pins -quiet -of_objects [get_cells -quiet -hierarchical *u_sram*] -filter "direction == output"]
set classes [list \
  [list "lane pins to the lane units" [get_ports lane_data*] {}] \
  [list "lane units" {} [get_cells -regexp {lane\[\d\]\.u_lane\..*}]] \
  [list "deskew" {} [get_cells -regexp {u_deskew.*}]] \
  [list "crossbar" {} [get_cells -regexp {u_crossbar\..*}]] \
  [list "trigger compare, prefix and fire" {} [get_cells -regexp {u_trigger\.(?!u_divider|numerator|denominator).*}]] \
  [list "trigger divider" {} [get_cells -regexp {u_trigger\.(u_divider|numerator|denominator).*}]] \
  [list "trigger and timestamp pins" {} [get_ports {trig_* ts_*}]] \
  [list "crossbar into the decimator's sum tree" {} [get_cells -regexp {u_decimator\.sum_.*}]] \
  [list "decimator results and packer" {} [get_cells -regexp {u_decimator\.(?!sum_).*}]] \
  [list "write unit and bank clock gates" {} [get_cells -regexp {u_write\..*}]] \
  [list "half-cycle SRAM reads" $sram_outputs {}] \
  [list "readout, rd_ready pin" [get_ports rd_ready] {}] \
  [list "readout logic" {} [get_cells -regexp {u_readout\..*}]] \
  [list "readout pins" {} [get_ports {rd_valid rd_data* rd_last}]] \
]

set report [open $report_file.new w]
puts $report [format "path classes: %s stage, constraints %s, core_clk period %.3f ns" $stage $sdc_file \
  [get_property [get_clocks core_clk] period]]
puts $report [format "%-42s %8s  %s" class slack "worst path"]
foreach class $classes {
  lassign $class name from to
  set options [list -path_delay max -path_group core_clk -group_path_count 1 -sort_by_slack]
  if {[llength $from]} { lappend options -from $from }
  if {[llength $to]} { lappend options -to $to }
  set end {}
  foreach candidate [find_timing_paths {*}$options] {
    if {[get_name [get_property $candidate endpoint_clock]] eq "core_clk"} {
      set end $candidate
      break
    }
  }
  if {$end eq ""} {
    puts $report [format "%-42s %8s  %s" $name - "no timed path"]
    continue
  }
  puts $report [format "%-42s %8.3f  %s to %s" $name [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $report
file rename -force $report_file.new $report_file
puts "path_classes: wrote $report_file"
