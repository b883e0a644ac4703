# Setup margin of the synthesized netlist

set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/sky130A/libs.ref
set netlist $::env(TIMING_NETLIST)
set report $::env(TIMING_REPORT)
set margin_share [expr {[info exists ::env(TIMING_MARGIN)] ? $::env(TIMING_MARGIN) : 0.15}]

# Netlist and constraints at the slow corner
puts "synth timing: $netlist at ss_100C_1v60"
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach library [lsort [glob -nocomplain $::env(TECH_DIR)/*.lib]] {
  read_liberty $library
}
read_verilog $netlist
link_design $::env(TOP)
read_sdc $::env(TIMING_SDC)

# Paths of each clock against its margin
# Reset trees and their recovery paths are left out: synthesis leaves their buffers to the layout.
set failed 0
set channel [open $report w]
foreach clock [lsort [lmap clock_object [all_clocks] {get_name $clock_object}]] {
  set period [get_property [get_clocks $clock] period]
  set needed [expr {$margin_share * $period}]
  set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 10 -sort_by_slack]
  if {![llength $ends]} {
    puts "synth timing: no timed path on $clock"
    set failed 1
    continue
  }
  set slack [get_property [lindex $ends 0] slack]
  set verdict [expr {$slack >= $needed ? "met" : "MISSED"}]
  if {$slack < $needed} { set failed 1 }
  set line [format "%-9s worst setup slack %7.3f ns, margin %6.3f ns: %s" $clock $slack $needed $verdict]
  puts "synth timing: $line"
  puts $channel $line
  foreach end $ends {
    puts $channel [format "  %7.3f  %s from %s" [get_property $end slack] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }
}
close $channel

if {$failed} {
  puts "synth timing: FAIL"
  exit 1
}
puts "synth timing: PASS"
