# Power feed points

# Take the ends of the met4 and met5 straps on the die edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set sources [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $sources "\[power\]"
foreach net_name {VPWR VGND} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {met4 met5}} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set inset [expr {min([$box dx], [$box dy]) / 2}]
      set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer eq "met4"} {
        if {[$box yMin] == [$die yMin]} { lappend points [list $layer $middle_x [expr {[$box yMin] + $inset}]] }
        if {[$box yMax] == [$die yMax]} { lappend points [list $layer $middle_x [expr {[$box yMax] - $inset}]] }
      } else {
        if {[$box xMin] == [$die xMin]} { lappend points [list $layer [expr {[$box xMin] + $inset}] $middle_y] }
        if {[$box xMax] == [$die xMax]} { lappend points [list $layer [expr {[$box xMax] - $inset}] $middle_y] }
      }
    }
  }
  set entries [lmap point [lsort -unique $points] {
    lassign $point layer x y
    format {["%s", %.3f, %.3f]} $layer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  }]
  puts $sources "sources.$net_name = \[[join $entries {, }]\]"
  puts "feed_points: $net_name fed at [llength $entries] strap ends"
  if {![llength $entries]} {
    utl::error FLW 931 "feed_points: no strap of $net_name reaches the die edge"
  }
}
close $sources
