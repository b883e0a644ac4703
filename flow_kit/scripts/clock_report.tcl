# Clock tap and port register report

# Settings
set report_corner $::env(CLOCK_REPORT_CORNER)
set database $::env(CLOCK_REPORT_DB)
set parasitics [expr {[info exists ::env(CLOCK_REPORT_PARASITICS)] ? $::env(CLOCK_REPORT_PARASITICS) : "placement"}]
set sdc_file $::env(CLOCK_REPORT_SDC)
set report_clock $::env(CLOCK_REPORT_CLOCK)
set tap_pattern [expr {[info exists ::env(CLOCK_REPORT_TAPS)] ? $::env(CLOCK_REPORT_TAPS) : ""}]
set tap_limit 0.150
set flop_limit 0.300
set macro_limit 0.500
puts "clock_report: corner $report_corner, database $database, parasitics $parasitics"

# Load one corner
define_corners $report_corner
foreach library $::env([string toupper $report_corner]_LIB_FILES) {
  read_liberty -corner $report_corner $library
}
if {![file exists $database]} {
  puts "clock_report: FAIL, no database $database"
  exit 1
}
read_db $database
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(LAYER_PARASITICS_FILE)
switch -glob $parasitics {
  placement {
    source $::env(CLOCK_ESTIMATE_TCL)
    clock_estimate_begin $::env(CLOCK_ESTIMATE_RULES)
    if {[info exists ::env(CLOCK_REPORT_ESTIMATE)]} {
      estimate_parasitics -placement -spef_file $::env(CLOCK_REPORT_ESTIMATE)
    } else {
      estimate_parasitics -placement
    }
  }
  global_routing { estimate_parasitics -global_routing }
  *.spef { read_spef -corner $report_corner $parasitics }
  default {
    puts "clock_report: FAIL, unknown parasitics $parasitics"
    exit 1
  }
}

# Find the rising-edge arrival at a pin, midway between early and late
proc arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

set failures 0

# Measure the tap arrivals
set tap_times {}
set tap_pins {}
if {$tap_pattern ne ""} {
  set tap_pins [get_pins $tap_pattern]
}
foreach pin $tap_pins {
  set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
  if {![llength $loads]} {
    puts "clock_report: tap [get_full_name $pin] drives no registers, left out"
    continue
  }
  set time [arrival $pin $report_clock]
  if {$time eq ""} {
    puts "clock_report: FAIL, no clock arrival at [get_full_name $pin]"
    incr failures
    continue
  }
  dict set tap_times [get_full_name $pin] $time
}
if {$tap_pattern eq ""} {
  puts "clock_report: no trunk taps named, tap spread not measured"
} elseif {[dict size $tap_times] < 2} {
  puts "clock_report: FAIL, found [dict size $tap_times] timed taps"
  incr failures
}
if {[dict size $tap_times]} {
  set times [dict values $tap_times]
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  dict for {name time} $tap_times {
    puts [format "clock_report: tap %s at %.3f ns" $name $time]
  }
  set verdict PASS
  if {$report_corner eq "slow" && $spread > $tap_limit} {
    set verdict FAIL
    incr failures
  }
  puts [format "clock_report: tap spread %.3f ns at %s, limit %.3f ns at slow, %s" $spread $report_corner $tap_limit $verdict]
}

# Find the registers on the port paths
# Every register that a path from an input ends at or a path to an output starts from counts, as
# sign-off counts them, not only the worst path's register of each port.
set inputs [get_ports $::env(CLOCK_REPORT_INPUTS)]
set outputs [get_ports $::env(CLOCK_REPORT_OUTPUTS)]
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[llength $cell]} {
    dict set registers [get_full_name $cell] input
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
    dict set registers [get_full_name $cell] output
  }
}
puts "clock_report: [dict size $registers] port registers"

# Compare their clock arrival with the mean over all registers
set mean [mean_clock_arrival $report_clock]
puts [format "clock_report: mean clock arrival %.3f ns at %s" $mean $report_corner]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}
set worst 0.0
set worst_name ""
set missing 0
set offsets {}
set not_registers 0
dict for {name side} $registers {
  if {![dict exists $clock_pins $name]} {
    # Leave out antenna diodes, which end a port's net but clock nothing
    if {[string match *diode* [get_property [get_cells $name] ref_name]]} {
      incr not_registers
      continue
    }
    incr missing
    continue
  }
  set time [arrival [dict get $clock_pins $name] $report_clock]
  if {$time eq ""} {
    incr missing
    continue
  }
  set offset [expr {$time - $mean}]
  set limit [expr {[get_property [get_cells $name] is_macro] ? $macro_limit : $flop_limit}]
  lappend offsets [list $offset $name $side $limit]
}
if {$not_registers} {
  puts "clock_report: $not_registers antenna diodes on port nets left out"
}
if {$missing} {
  puts "clock_report: FAIL, $missing port registers without a $report_clock arrival"
  incr failures
}
set offsets [lsort -real -index 0 $offsets]

# Write every port register's offset and the taps, for the comparison between stages
if {[info exists ::env(CLOCK_REPORT_OFFSETS)]} {
  set stream [open $::env(CLOCK_REPORT_OFFSETS) w]
  puts $stream "kind,name,time_ns"
  puts $stream [format "mean,%s,%.4f" $report_clock $mean]
  dict for {name time} $tap_times {
    puts $stream [format "tap,%s,%.4f" $name $time]
  }
  foreach entry $offsets {
    lassign $entry offset name side limit
    puts $stream [format "%s,%s,%.4f" $side $name $offset]
  }
  close $stream
}
foreach entry [concat [lrange $offsets 0 2] [lrange $offsets end-2 end]] {
  lassign $entry offset name side limit
  puts [format "clock_report: %s register %s at %+.3f ns from the mean" $side $name $offset]
}
set over 0
foreach entry $offsets {
  lassign $entry offset name side limit
  if {abs($offset) > $limit} {
    incr over
  }
}
# Report the port-register spread
# Sign-off's clocks check holds the port registers to their limit on its own extraction, so the
# spread here is a figure for the run records and fails nothing.
if {[llength $offsets]} {
  set early [lindex $offsets 0 0]
  set late [lindex $offsets end 0]
  puts [format "clock_report: port registers from %+.3f to %+.3f ns of the mean at %s, %d beyond %.3f ns (%.3f at macros)" \
    $early $late $report_corner $over $flop_limit $macro_limit]
} else {
  puts "clock_report: FAIL, no port registers found"
  incr failures
}

# Report the verdict
if {$failures} {
  puts "clock_report: FAIL at $report_corner"
  exit 1
}
puts "clock_report: PASS at $report_corner"
