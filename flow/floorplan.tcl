# Meridian-ACQ floorplan

# Hooks run inside a procedure, so the procedures below share these as globals
set ::block [ord::get_db_block]
set ::tech [ord::get_db_tech]
set ::dbu [$::block getDbUnitsPerMicron]
set ::die [$::block getDieArea]
set block $::block
set tech $::tech
set die $::die
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

proc to_um {value} {
  expr {double($value) / $::dbu}
}

proc to_dbu {value} {
  expr {round($value * $::dbu)}
}

# Report starting utilization
set cell_area 0.0
set macro_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend banks $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, starting utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $utilization]

# Number banks from their instance names
set bank_of {}
foreach inst $banks {
  if {![regexp {(\d+)[^0-9]*$} [$inst getName] -> index] || [dict exists $bank_of $index]} {
    utl::error FLW 901 "floorplan: no bank index in [$inst getName]"
  }
  dict set bank_of $index $inst
}
if {[lsort -integer [dict keys $bank_of]] ne {0 1 2 3 4 5 6 7}} {
  utl::error FLW 902 "floorplan: expected banks 0 to 7, found [lsort -integer [dict keys $bank_of]]"
}
set macro_width [to_um [[[lindex $banks 0] getMaster] getWidth]]
set macro_height [to_um [[[lindex $banks 0] getMaster] getHeight]]

# Spread columns along the strip
# The middle channel also carries the trigger and readout wires to the north pins, so it is widest.
set channel_weights {0.7 1.0 1.3 1.0 0.7}
set site_width [to_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set free_width [expr {$core_width - 4 * $macro_width}]
set unit [expr {$free_width / [tcl::mathop::+ {*}$channel_weights]}]
set column_x {}
set x [to_um [$core xMin]]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$x + $unit * [lindex $channel_weights $column]}]
  set snapped [expr {[to_um [$core xMin]] + round(($x - [to_um [$core xMin]]) / $site_width) * $site_width}]
  lappend column_x $snapped
  set x [expr {$x + $macro_width}]
}
set narrowest [expr {$unit * [tcl::mathfunc::min {*}$channel_weights]}]
if {$narrowest < 60.0} {
  utl::error FLW 903 "floorplan: channel of [format %.1f $narrowest] um is under 60 um"
}

# Stack two rows over the south band
# Top edges sit 0.8 um above a multiple of 6.9 um, where the SRAM pins route cleanly.
set grid_pitch 6.9
set grid_offset 0.8
set south_band 480.0
set min_channel 60.0
set min_north_band 35.0
set core_bottom [to_um [$core yMin]]
set core_top [to_um [$core yMax]]
proc snap_down {value} {
  expr {floor(($value - $::grid_offset) / $::grid_pitch) * $::grid_pitch + $::grid_offset}
}
set ::grid_pitch $grid_pitch
set ::grid_offset $grid_offset
set highest_top [snap_down [expr {$core_top - $min_north_band}]]
set lower_top [snap_down [expr {min($core_bottom + $south_band + $macro_height, $highest_top - $macro_height - $min_channel)}]]
set channel [expr {max($min_channel, 0.55 * ($core_top - $lower_top - $macro_height))}]
set upper_top [snap_down [expr {$lower_top + $macro_height + $channel}]]
if {$upper_top - $macro_height - $lower_top < $min_channel} {
  set upper_top [expr {$upper_top + $grid_pitch}]
}
if {$upper_top > $highest_top || $lower_top - $macro_height - $core_bottom < 0.8 * $south_band} {
  utl::error FLW 904 "floorplan: no room for two macro rows in a core of [format %.1f $core_height] um"
}
set row_bottom [list [expr {$lower_top - $macro_height}] [expr {$upper_top - $macro_height}]]
puts [format "floorplan: south band %.1f um, row channel %.1f um, north band %.1f um" \
  [expr {[lindex $row_bottom 0] - $core_bottom}] [expr {[lindex $row_bottom 1] - $lower_top}] \
  [expr {$core_top - $upper_top}]]

# Place banks, lower row 0 to 3 and upper row 4 to 7
dict for {index inst} $bank_of {
  set x [lindex $column_x [expr {$index % 4}]]
  set y [lindex $row_bottom [expr {$index / 4}]]
  $inst setOrient R0
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d %s at (%.2f, %.2f) R0" $index [$inst getName] $x $y]
}

# Keep the revision tie cells
# Each bit's tie cell must survive the tie fanout repair, so that metal alone can set the revision.
set revision_ties 0
foreach inst [$block getInsts] {
  if {[string match "*u_revision.*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr revision_ties
  }
}
puts "floorplan: $revision_ties revision tie cells kept"

# Keep logic out of the channel mouths
# Soft blockages still admit the buffers that repair places later.
set mouth 40.0
for {set row 0} {$row < 2} {incr row} {
  set bottom [lindex $row_bottom $row]
  set top [expr {$bottom + $macro_height}]
  for {set column 0} {$column < 3} {incr column} {
    set left [expr {[lindex $column_x $column] + $macro_width + $halo_x}]
    set right [expr {[lindex $column_x [expr {$column + 1}]] - $halo_x}]
    foreach {low high} [list $bottom [expr {$bottom + $mouth}] [expr {$top - $mouth}] $top] {
      set blockage [odb::dbBlockage_create $block [to_dbu $left] [to_dbu $low] [to_dbu $right] [to_dbu $high]]
      $blockage setSoft
    }
  }
}
puts "floorplan: [llength [$block getBlockages]] soft blockages at channel mouths"

# Place pins on the edges
# Each pin is centred on a routing track of its layer, so the router reaches it straight.
proc track_near {layer_name axis value} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set index [expr {round(([to_dbu $value] - [lindex $tracks 0]) / double($pitch))}]
  set index [expr {max(0, min([llength $tracks] - 1, $index))}]
  to_um [lindex $tracks $index]
}

proc place_edge_pins {edge names center pitch} {
  set die_width [to_um [$::die dx]]
  set die_height [to_um [$::die dy]]
  set layer [expr {$edge in {south north} ? "met2" : "met3"}]
  set width [to_um [[$::tech findLayer $layer] getWidth]]
  set start [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    switch $edge {
      south { set location [list [track_near $layer x $start] 0] ; set size [list $width 2.0] }
      north { set location [list [track_near $layer x $start] $die_height] ; set size [list $width 2.0] }
      west { set location [list 0 [track_near $layer y $start]] ; set size [list 2.0 $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

# Place lanes in lane order, lane 0 west
set die_width [to_um [$die dx]]
set slot [expr {$die_width / 8.0}]
for {set lane 0} {$lane < 8} {incr lane} {
  set names [list "scan_in\[$lane\]"]
  for {set bit 0} {$bit < 40} {incr bit} {
    lappend names "lane_data\[[expr {40 * $lane + $bit}]\]"
  }
  lappend names "scan_out\[$lane\]"
  place_edge_pins south $names [expr {($lane + 0.5) * $slot}] [expr {0.8 * $slot / [llength $names]}]
}
puts "floorplan: lane pins in eight slots of [format %.1f $slot] um"

# Place clock, reset and test controls at the south middle
place_edge_pins south {test_mode core_rst_n core_clk scan_en} [expr {$die_width / 2.0}] 6.9

# Place trigger, timestamp and readout at the north middle
set north [concat [port_names trig_*] [port_names ts_*] [port_names {rd_valid rd_last rd_ready}] [port_names rd_data*]]
place_edge_pins north $north [expr {$die_width / 2.0}] 6.9
puts "floorplan: [llength $north] pins at the north middle"

# Place the ring and chain 8 on the west edge, beside the south band
set west [concat {ring_clk ring_rst_n} [port_names ring_in_*] [port_names ring_out_*] {scan_in[8] scan_out[8]}]
place_edge_pins west $west [expr {[to_um [$core yMin]] + $south_band / 2.0}] 6.8

# Check that every port is placed
set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 905 "floorplan: ports without a place: $unplaced"
}
puts "floorplan: [llength [$block getBTerms]] ports placed"
