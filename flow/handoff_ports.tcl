# Hand-off port timing

foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC} {
  if {![file exists $::env($name)]} {
    error "handoff_ports: missing $name $::env($name)"
  }
}
foreach library $::env(HANDOFF_LIBERTY) {
  if {![file exists $library]} {
    error "handoff_ports: missing Liberty $library"
  }
}
set_thread_count $::env(HANDOFF_THREADS)
set corner $::env(HANDOFF_CORNER)

# Load one corner and the routed block
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set report [open $::env(HANDOFF_REPORT) w]
puts $report "corner $corner"
puts $report "sdc [file tail $::env(HANDOFF_SDC)]"

# Find the rising-edge latency at a pin, midway between early and late
proc latency {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Measure each clock at its registers
# Macros and clock gates are left out, as the mean that the port budgets use leaves them out.
set clock_pins {}
foreach clock {core_clk ring_clk} {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    set time [latency $pin $clock]
    if {$time ne ""} {
      lappend times $time
      dict set clock_pins [get_full_name $cell] $pin
    }
  }
  if {![llength $times]} {
    error "handoff_ports: no register of $clock has a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "registers %s %d %.6f %.6f %.6f" $clock [llength $times] \
    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  puts [format "handoff_ports: %s at %d registers, %.3f to %.3f ns, mean %.3f ns" \
    $clock [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean]

  # Record the mean of the port budgets where the constraints can give it
  if {[llength [info commands mean_clock_arrival]]} {
    set budget_mean [mean_clock_arrival $clock]
    puts $report [format "mean %s %.6f" $clock $budget_mean]
    puts [format "handoff_ports: %s mean arrival %.3f ns for the port budgets" $clock $budget_mean]
  }
}

# Time each port group, setup and hold
set groups {
  lanes input {lane_data*}
  trigger output {trig_* ts_*}
  readout input {rd_ready}
  readout output {rd_valid rd_data* rd_last}
  ring input {ring_in_*}
  ring output {ring_out_*}
  scan input {scan_in*}
  scan output {scan_out*}
}
set path_limit 100000
foreach {group direction pattern} $groups {
  set ports [get_ports $pattern]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {check delay} {setup max hold min} {
    set worst ""
    set offsets [dict create]
    foreach path_end [find_timing_paths $side $ports -path_delay $delay -group_path_count $path_limit \
        -endpoint_path_count 1] {
      set slack [get_property $path_end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }

      # Note the clock arrival at the register on the port's path
      if {$check ne "setup"} {
        continue
      }
      set register [get_property $path_end [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      if {[catch {get_full_name [get_cells -of_objects $register]} name] || ![dict exists $clock_pins $name]} {
        continue
      }
      set clock [get_name [get_property $path_end endpoint_clock]]
      dict lappend offsets $clock [latency [dict get $clock_pins $name] $clock]
    }
    if {$worst eq ""} {
      error "handoff_ports: no $check path for the $group ${direction}s"
    }
    puts $report [format "slack %s %s %s %.6f" $group $direction $check $worst]
    dict for {clock times} $offsets {
      puts $report [format "port_registers %s %s %s %d %.6f %.6f" $group $direction $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
}
close $report
puts "handoff_ports: wrote $::env(HANDOFF_REPORT)"
