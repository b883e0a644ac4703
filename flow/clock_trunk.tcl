# Core clock trunk

source [file join [file dirname [info script]] tie_padding.tcl]

# Hooks run inside a procedure, so the procedures below share these as globals
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set block $::block
set core [$block getCoreArea]

proc to_um {value} {
  expr {double($value) / $::dbu}
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the loads of the core clock port
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
puts "clock_trunk: core_clk has [llength $sinks] loads"

# Run the trunk at the mean height of the loads, below the macro rows
set height_sum 0.0
foreach iterm $sinks {
  set height_sum [expr {$height_sum + [lindex [center [$iterm getInst]] 1]}]
}
set trunk_y [expr {$height_sum / [llength $sinks]}]
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set macro_clearance 30.0
set trunk_y [expr {min($trunk_y, $macro_bottom - round($macro_clearance * $::dbu))}]

# Find the full row at that height
set ::trunk_row ""
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $trunk_y && $trunk_y < [$box yMax] && [$box dx] >= 0.9 * [$core dx]} {
    set ::trunk_row $row
  }
}
if {$::trunk_row eq ""} {
  utl::error FLW 941 "clock_trunk: no full row at [format %.1f [to_um $trunk_y]] um"
}
set ::trunk_y [[$::trunk_row getBBox] yMin]
set ::site_width [[$::trunk_row getSite] getWidth]
puts [format "clock_trunk: trunk on the row at %.2f um" [to_um $::trunk_y]]

# Place a buffer centred on x in the trunk row
proc place_trunk_buffer {name x} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set width [$::trunk_master getWidth]
  set origin [[$::trunk_row getBBox] xMin]
  set left [expr {$origin + round(($x - $width / 2.0 - $origin) / double($::site_width)) * $::site_width}]
  $inst setOrient [$::trunk_row getOrient]
  $inst setLocation $left $::trunk_y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

# Build the binary trunk: middle, quarter points, eighth points, then one tap per eighth
# Each level drives two buffers at equal distances to its left and right, so the wire lengths
# of a level match and all eight taps sit at the same depth from the port. A branch longer than
# 600 um gets a repeater at its midpoint: the middle's two 1.07 mm branches alone left a slew
# of 0.80 ns, over the limit of 0.75 ns.
set longest_branch [expr {round(600.0 * $::dbu)}]
set width [$core dx]
set left_edge [$core xMin]
set levels {middle quarter eighth tap}
set root [place_trunk_buffer clock_trunk_middle [expr {$left_edge + $width / 2}]]
[$root findITerm A] connect $clock_net
set drivers [list $root]
set trunk_nets [list $clock_net]
set trunk_buffers [list $root]
for {set level 1} {$level < 4} {incr level} {
  set count [expr {1 << $level}]
  set next {}
  for {set index 0} {$index < $count} {incr index} {
    set name "clock_trunk_[lindex $levels $level]_$index"
    set x [expr {$left_edge + (2 * $index + 1) * $width / (2 * $count)}]
    set inst [place_trunk_buffer $name $x]
    lappend next $inst
    lappend trunk_buffers $inst
  }
  for {set index 0} {$index < [llength $drivers]} {incr index} {
    set driver [lindex $drivers $index]
    set net [new_clock_net "[$driver getName]_out"]
    [$driver findITerm X] connect $net
    lappend trunk_nets $net
    set driver_x [lindex [center $driver] 0]
    foreach load [lrange $next [expr {2 * $index}] [expr {2 * $index + 1}]] {
      set load_x [lindex [center $load] 0]
      if {abs($load_x - $driver_x) <= $longest_branch} {
        [$load findITerm A] connect $net
        continue
      }

      # Repeat a long branch at its midpoint
      set repeater [place_trunk_buffer "[$load getName]_repeater" [expr {($driver_x + $load_x) / 2}]]
      lappend trunk_buffers $repeater
      [$repeater findITerm A] connect $net
      set branch [new_clock_net "[$repeater getName]_out"]
      [$repeater findITerm X] connect $branch
      [$load findITerm A] connect $branch
      lappend trunk_nets $branch
    }
  }
  set drivers $next
}
set taps $drivers

# Make each tap's output the net of its eighth
set tap_nets {}
set tap_places {}
for {set index 0} {$index < [llength $taps]} {incr index} {
  set tap [lindex $taps $index]
  set net [new_clock_net "core_clk_tap_$index"]
  [$tap findITerm X] connect $net
  lappend tap_nets $net
  lappend tap_places [center $tap]
}

# Connect the supplies of the new buffers
global_connect

# Legalise the trunk, then hold it in place
detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}

# Report the branch lengths of each level
foreach driver $trunk_buffers {
  if {[string match clock_trunk_tap_* [$driver getName]]} {
    continue
  }
  lassign [center $driver] driver_x driver_y
  set lengths {}
  foreach iterm [[[$driver findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [center [$iterm getInst]] x y
      lappend lengths [format %.1f [to_um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]]
    }
  }
  puts "clock_trunk: [$driver getName] drives branches of $lengths um"
}

# Move each load onto the nearest tap
set tap_loads [lrepeat [llength $taps] 0]
foreach iterm $sinks {
  lassign [center [$iterm getInst]] x y
  set nearest 0
  set best ""
  for {set index 0} {$index < [llength $tap_places]} {incr index} {
    set place [lindex $tap_places $index]
    set distance [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }
  $iterm disconnect
  $iterm connect [lindex $tap_nets $nearest]
  lset tap_loads $nearest [expr {[lindex $tap_loads $nearest] + 1}]
}
puts "clock_trunk: loads per tap $tap_loads"
if {[llength [$clock_net getITerms]] != 1} {
  utl::error FLW 942 "clock_trunk: core_clk still drives [llength [$clock_net getITerms]] pins"
}

# Keep the trunk as built
# The tree step then builds below the taps and balances the branches behind the clock gates
# with the rest. Handing it the tap and gated nets by name (-clk_nets) leaves the gated branches
# unbalanced, which spread the registers' clock arrival over 3.2 ns at the slow corner.
foreach inst $trunk_buffers {
  set_dont_touch [$inst getName]
}
foreach net $trunk_nets {
  set_dont_touch [$net getName]
}

# Give trunk nets double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock_trunk: [llength $trunk_buffers] buffers, [llength $trunk_nets] trunk nets with rule clock_trunk"

# Leave the port budgets out of the tree step
# Before the tree they count from the ideal clock edge, some 5 ns ahead of the registers'
# clock, and the tree builder skewed the port registers by up to 0.45 ns to meet them. The
# repair step reads the constraints again, with the budgets counting from the built tree.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs -no_clocks]
  unset_output_delay -clock $clock [all_outputs]
}
puts "clock_trunk: port delays set aside for the tree step"

# Price the clock tree as extraction will
source $::env(CLOCK_ESTIMATE_TCL)
clock_estimate_begin $::env(CLOCK_ESTIMATE_RULES)
