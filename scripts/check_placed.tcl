# Placed design checks

set def_file $::env(PLACED_DEF)
set netlist_file $::env(PLACED_NETLIST)
set platform $::env(FLOW_HOME)/platforms/sky130hd/lef
set passed 0
set failed 0

proc report {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "  PASS  $name: $detail"
  } else {
    incr failed
    puts "  FAIL  $name: $detail"
  }
}

# Read the placed design
puts "check_placed: reading $def_file"
read_lef $platform/sky130_fd_sc_hd.tlef
read_lef $platform/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the netlist for the equivalence check
puts "check_placed: writing $netlist_file"
write_verilog $netlist_file

# Check cell legality
puts "check_placed: cell placement"
set legal [expr {![catch {check_placement -verbose} message]}]
report "legal cells" $legal [expr {$legal ? "check_placement is clean" : $message}]

# Check each macro against the core and the others
puts "check_placed: macros"
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set problems {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER PLACED}} {
    lappend problems "$name unplaced"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getName] > $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
report "legal macros" [expr {[llength $macros] > 0 && ![llength $problems]}] \
  "[llength $macros] macros[expr {[llength $problems] ? ", [join [lrange $problems 0 5] {, }]" : ""}]"

# Check every supply pin against its net
puts "check_placed: supply pins"
set unconnected {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report "supply pins" [expr {$supply_pins > 0 && ![llength $unconnected]}] \
  "[llength $unconnected] of $supply_pins unconnected or on the wrong net[expr {[llength $unconnected] ? ": [join [lrange $unconnected 0 5] {, }]" : ""}]"

# Check that each supply net reaches every instance
foreach net_name {VPWR VGND} {
  puts "check_placed: power grid of $net_name"
  set whole [expr {![catch {check_power_grid -net $net_name} message]}]
  report "grid $net_name" $whole [expr {$whole ? "connected" : $message}]
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
