# Spare cell groups

# A group of spare cells is placed at the centre of each cluster of control registers, in free
# rows outside the keep-out boxes, and fixed there. Settings:
#   SPARE_GROUP_CELLS      master and count pairs of one group
#   SPARE_GROUPS           clock port and number of groups on it, for each clock
#   SPARE_TIE_CELL         tie cell with HI and LO outputs
#   SPARE_HIGH_PINS        input pins tied high (others tie low)
#   SPARE_SCAN_ENABLE      scan enable pin of the spare flops, the port that drives it, and the
#                          scan data pin, which is left for the chain stitching that follows
#   SPARE_CONTROL_WIDTH    registers of a bus this wide or narrower are control registers
#   SPARE_CONTROL_UNITS    top-level instances whose registers are all control registers
#   SPARE_PORT_PATTERNS    ports whose registers count as control registers too
#   SPARE_KEEP_OUT         extra keep-out boxes in um, four numbers each
#   SPARE_REPORT           file that lists every spare with its place (spares.txt in the results)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

source [file join [file dirname [info script]] spare_common.tcl]

set control [spare_control_registers $block $::env(SPARE_CONTROL_WIDTH) $::env(SPARE_PORT_PATTERNS) \
  $::env(SPARE_CONTROL_UNITS)]

# Find the clock port behind a register, through clock gates
proc spare_clock_port {inst} {
  set clock_pin ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE_N}} {
      set clock_pin $iterm
      break
    }
  }
  for {set depth 0} {$depth < 6 && $clock_pin ne ""} {incr depth} {
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in [dict keys $::env(SPARE_GROUPS)]} {
        return [$bterm getName]
      }
    }
    set clock_pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[[$input getMTerm] getName] eq "CLK" || ([$input isInputSignal] && [$input getNet] ne "NULL"
              && [[$input getNet] getSigType] eq "CLOCK")} {
            set clock_pin $input
            break
          }
        }
      }
    }
  }
  return ""
}

# Cluster each clock's control registers
# A k-means from a spread start, so that the groups follow the density of control logic. Each
# clock gets its own number of groups, and the flops of a group run on that clock.
set points [dict create]
dict for {name inst} $control {
  set clock_port [spare_clock_port $inst]
  if {$clock_port ne ""} {
    dict lappend points $clock_port [spare_center $inst]
  }
}
set centres {}
foreach {clock_port count} $::env(SPARE_GROUPS) {
  if {![dict exists $points $clock_port]} {
    utl::error FLW 974 "spare_cells: no control registers on $clock_port"
  }
  set clock_points [dict get $points $clock_port]
  set sorted [lsort -real -index 0 $clock_points]
  set clock_centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend clock_centres [lindex $sorted [expr {int(($index + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set iteration 0} {$iteration < 40} {incr iteration} {
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $clock_points {
      lassign $point x y
      set best 0
      set best_distance inf
      set index 0
      foreach centre $clock_centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sx sy n
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$n + 1}]]
    }
    set index 0
    foreach sum $sums {
      lassign $sum sx sy n
      if {$n > 0} {
        lset clock_centres $index [list [expr {$sx / $n}] [expr {$sy / $n}]]
      }
      incr index
    }
  }
  foreach centre $clock_centres {
    lappend centres [concat $centre [list $clock_port]]
  }
  puts "spare_cells: [llength $clock_points] control registers on $clock_port, $count groups"
}

# Gather the keep-out boxes
# Macros with their halo, the channels between macros, soft blockages, the listed boxes, and the row band of the clock trunk,
# which runs at the mean height of the core clock's loads below the macro rows.
set keep_out {}
set halo [expr {round(10.0 * $dbu)}]
set macro_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}
foreach left $macros {
  foreach right $macros {
    set gap [expr {[$right xMin] - [$left xMax]}]
    set low [expr {max([$left yMin], [$right yMin])}]
    set high [expr {min([$left yMax], [$right yMax])}]
    if {$gap > 0 && $gap < 600 * $dbu && $low < $high} {
      lappend keep_out [list [$left xMax] [expr {$low - $halo}] [$right xMin] [expr {$high + $halo}]]
    }
    set gap [expr {[$right yMin] - [$left yMax]}]
    set low [expr {max([$left xMin], [$right xMin])}]
    set high [expr {min([$left xMax], [$right xMax])}]
    if {$gap > 0 && $gap < 200 * $dbu && $low < $high} {
      lappend keep_out [list [expr {$low - $halo}] [$left yMax] [expr {$high + $halo}] [$right yMin]]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach {x0 y0 x1 y1} $::env(SPARE_KEEP_OUT) {
  lappend keep_out [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}]]
}
set clock_net [[$block findBTerm [lindex $::env(SPARE_GROUPS) 0]] getNet]
set height_sum 0.0
set sinks 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    set height_sum [expr {$height_sum + [lindex [spare_center [$iterm getInst]] 1]}]
    incr sinks
  }
}
set trunk_y [expr {min($height_sum / $sinks, $macro_bottom - 30.0 * $dbu)}]
set trunk_band [expr {round(20.0 * $dbu)}]
lappend keep_out [list [$core xMin] [expr {round($trunk_y) - $trunk_band}] [$core xMax] [expr {round($trunk_y) + $trunk_band}]]
puts [format "spare_cells: %d keep-out boxes, trunk band at %.1f um" [llength $keep_out] [expr {$trunk_y / $dbu}]]

# Mark the sites that fixed cells take, row by row
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_origin [$core yMin]
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [expr {([[$row getBBox] yMin] - $row_origin) / $row_height}] $row
}
set taken [dict create]
proc spare_take {level x0 x1} {
  upvar taken taken site_width site_width
  for {set x [expr {$x0 / $site_width}]} {$x * $site_width < $x1} {incr x} {
    dict set taken $level,$x 1
  }
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set level [expr {([$box yMin] - $row_origin) / $row_height}]} \
      {$row_origin + $level * $row_height < [$box yMax]} {incr level} {
    spare_take $level [$box xMin] [$box xMax]
  }
}

# Check that a stretch of a row level is free
proc spare_free {level left width} {
  upvar taken taken site_width site_width rows_at rows_at keep_out keep_out row_height row_height \
    row_origin row_origin
  if {![dict exists $rows_at $level]} {
    return 0
  }
  set inside 0
  foreach row [dict get $rows_at $level] {
    set box [$row getBBox]
    if {[$box xMin] <= $left && $left + $width <= [$box xMax]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  set bottom [expr {$row_origin + $level * $row_height}]
  foreach box $keep_out {
    lassign $box x0 y0 x1 y1
    if {$left < $x1 && $x0 < $left + $width && $bottom < $y1 && $y0 < $bottom + $row_height} {
      return 0
    }
  }
  for {set x [expr {$left / $site_width}]} {$x * $site_width < $left + $width} {incr x} {
    if {[dict exists $taken $level,$x]} {
      return 0
    }
  }
  return 1
}

# Expand the group into a list of masters
# The tie cell goes first, with a free site on each side, since it breaks npc.2 beside some cells.
set group_masters {}
foreach {name number} $::env(SPARE_GROUP_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 971 "spare_cells: no cell $name"
  }
  for {set index 0} {$index < $number} {incr index} {
    lappend group_masters [list $master $index]
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]

# Plan one group on two row levels from a start site, skipping taken sites
# The plan is dropped when a cell finds no room within the group's width.
proc spare_place_group {level x span} {
  upvar taken taken site_width site_width rows_at rows_at keep_out keep_out row_height row_height \
    row_origin row_origin group_masters group_masters tie_master tie_master
  set plan {}
  set marks {}
  set cursor [dict create $level $x [expr {$level + 1}] $x]
  set pick 0
  foreach item [concat [list [list $tie_master tie]] $group_masters] {
    lassign $item master index
    set width [$master getWidth]
    set padding [expr {$index eq "tie" ? $site_width : 0}]
    set placed 0
    for {set attempt 0} {$attempt < 2 && !$placed} {incr attempt} {
      set row_level [expr {$level + $pick}]
      set pick [expr {1 - $pick}]
      set left [dict get $cursor $row_level]
      while {$left + $width <= $x + $span} {
        if {[spare_free $row_level [expr {$left - $padding}] [expr {$width + 2 * $padding}]]} {
          lappend plan [list $master $index $row_level $left]
          spare_take $row_level [expr {$left - $padding}] [expr {$left + $width + $padding}]
          lappend marks [list $row_level [expr {$left - $padding}] [expr {$left + $width + $padding}]]
          dict set cursor $row_level [expr {$left + $width + $padding}]
          set placed 1
          break
        }
        incr left $site_width
      }
    }
    if {!$placed} {
      foreach mark $marks {
        lassign $mark row_level x0 x1
        for {set site [expr {$x0 / $site_width}]} {$site * $site_width < $x1} {incr site} {
          dict unset taken $row_level,$site
        }
      }
      return {}
    }
  }
  return $plan
}

# Search outwards from each cluster centre for room
set spares {}
set group 0
set report_path [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : "$::env(RESULTS_DIR)/spares.txt"}]
set report [open $report_path w]
puts $report "# group instance master x_um y_um clock"
set high_pins $::env(SPARE_HIGH_PINS)
lassign $::env(SPARE_SCAN_ENABLE) scan_enable_pin scan_enable_port scan_data_pin
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set span [expr {round(45.0 * $dbu / $site_width) * $site_width}]
foreach centre [lsort -real -index 0 $centres] {
  lassign $centre cx cy clock_port
  set centre_level [expr {int(($cy - $row_origin) / $row_height)}]
  set plan {}
  for {set radius 0} {$radius < 300 && $plan eq ""} {incr radius} {
    foreach level [list [expr {$centre_level + $radius}] [expr {$centre_level - $radius}]] {
      foreach x_offset {0 -1 1 -2 2 -3 3} {
        set start [expr {round(($cx - $span / 2.0 + $x_offset * $span) / $site_width) * $site_width}]
        set plan [spare_place_group $level $start $span]
        if {$plan ne ""} {
          break
        }
      }
      if {$plan ne ""} {
        break
      }
    }
  }
  if {$plan eq ""} {
    utl::error FLW 972 "spare_cells: no room for group $group near [expr {$cx / $dbu}] [expr {$cy / $dbu}] um"
  }

  set clock [[$block findBTerm $clock_port] getNet]

  # Create the tie cell, its nets and the spares
  set high [odb::dbNet_create $block "spare_${group}_high"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  foreach entry $plan {
    lassign $entry master index level left
    foreach row_object [dict get $rows_at $level] {
      set row_box [$row_object getBBox]
      if {[$row_box xMin] <= $left && $left < [$row_box xMax]} {
        break
      }
    }
    if {$index eq "tie"} {
      set name "spare_${group}_tie"
    } else {
      set name "spare_${group}_[string map {sky130_fd_sc_hd__ {}} [$master getName]]_$index"
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row_object getOrient]
    $inst setLocation $left [[$row_object getBBox] yMin]
    $inst setPlacementStatus FIRM
    if {$index eq "tie"} {
      [$inst findITerm HI] connect $high
      [$inst findITerm LO] connect $low
    } else {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          if {$pin eq "CLK"} {
            $iterm connect $clock
          } elseif {$pin eq $scan_enable_pin} {
            $iterm connect $scan_enable
          } elseif {$pin eq $scan_data_pin} {
            continue
          } elseif {$pin in $high_pins} {
            $iterm connect $high
          } else {
            $iterm connect $low
          }
        }
      }
    }
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    lassign [spare_center $inst] x y
    puts $report [format "%d %s %s %.3f %.3f %s" $group $name [$master getName] [expr {$x / $dbu}] [expr {$y / $dbu}] \
      [expr {[$master isSequential] ? $clock_port : "-"}]]
    lappend spares $inst
  }
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  incr group
}
close $report

# Join the spares' supply pins to the grid
global_connect

# Report the area
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "spare_cells: %d groups, %d cells, %.1f um2" $group [llength $spares] $spare_area]
