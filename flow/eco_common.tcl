# Routed design ECO steps

source $::env(SCRIPTS_DIR)/load.tcl
set ::eco_scripts [file dirname [info script]]

# Read the libraries of every corner, the routed database and the constraints
proc eco_load {database sdc} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc
  source $::env(LAYER_PARASITICS_FILE)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Read the extracted parasitics of each corner, named PREFIX_CORNER.spef
proc eco_read_parasitics {prefix} {
  foreach corner $::env(CORNERS) {
    if {![file exists ${prefix}_$corner.spef]} {
      utl::error FLW 961 "eco: no parasitics ${prefix}_$corner.spef"
    }
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Find the rising-edge clock arrival at a pin, midway between early and late
proc eco_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# Find the slowest clock-pin transition at a corner
proc eco_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner $pin]
  set slews [regexp -all -inline {\d+\.\d+} [lrange [split $text] 1 end]]
  tcl::mathfunc::max {*}$slews
}

# Mean clock arrival over the registers of a clock, leaving out macros and clock gates
proc eco_mean_arrival {clock corner} {
  set times {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} {
      continue
    }
    set time [eco_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Record every cell's master and place, with the fillers taken out
proc eco_snapshot {} {
  remove_fillers
  set ::eco_masters {}
  set ::eco_places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    dict set ::eco_places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
}

# Legalise the new and resized cells, route their nets again, and fill the rows
proc eco_finish {stem} {
  set block [ord::get_db_block]

  # Hold the cells that did not change while the rest are legalised
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  source [file join $::eco_scripts tie_padding.tcl]
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Destroy the wires of every net at a new, resized or moved cell
  set changed 0
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]
      && [dict get $::eco_places $name] eq [$inst getLocation]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed new, resized or moved cells, [dict size $touched] nets to route again"

  # List the nets that the round changed, for the checks that compare with earlier stages
  set stream [open $::env(RESULTS_DIR)/${stem}_nets.txt w]
  foreach name [lsort [dict keys $touched]] {
    puts $stream $name
  }
  close $stream

  # Route the touched nets
  global_route -end_incremental
  if {[dict size $touched]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt -verbose 1
  }

  # Fill the rows and join the supplies
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  tee -variable antennas -quiet { check_antennas }
  puts "eco: [lindex [regexp -inline {\d+ net violations} $antennas] 0] after the round"
}
