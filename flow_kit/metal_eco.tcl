# Metal-only ECO on a released layout

foreach variable {ECO_LIST ECO_BASE ECO_OUT ECO_LEFS ECO_THREADS ECO_ROUTING_LAYERS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    utl::error FLW 971 "metal_eco: $variable is not set"
  }
}
if {![info exists ::env(ECO_DETAILED_ROUTE_ARGS)]} {
  set ::env(ECO_DETAILED_ROUTE_ARGS) ""
}
set base [file normalize $::env(ECO_BASE)]
set out [file normalize $::env(ECO_OUT)]
set work $out/work
set kit [file dirname [file normalize [info script]]]
file mkdir $work
set started [clock milliseconds]
source $kit/spare_common.tcl

proc elapsed {} {
  format "%.1f s" [expr {([clock milliseconds] - $::started) / 1000.0}]
}

# Read the release and take its metal fill away, to be redone after the change
read_db $base/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set fill_shapes 0
foreach fill [$block getFills] {
  odb::dbFill_destroy $fill
  incr fill_shapes
}
puts "metal_eco: read $base/final.odb, [llength [$block getInsts]] cells, $fill_shapes fill shapes removed ([elapsed])"

set faults {}
proc fault {message} {
  lappend ::faults $message
  puts "metal_eco: error: $message"
}

proc microns {value} {
  format %.2f [expr {double($value) / $::dbu}]
}

# Find a cell or net by its name as written, with bus brackets escaped or not
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL" && ![string match {*\\*} $name]} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" && ![string match {*\\*} $name]} {
    set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# Tell whether cells without inputs drive a net
proc tie_net {net} {
  if {$net eq "NULL"} {
    return 0
  }
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[llength [signal_iterms [$iterm getInst] INPUT]]} {
        return 0
      }
      incr drivers
    }
  }
  expr {$drivers > 0}
}

proc clock_input {iterm} {
  set net [$iterm getNet]
  expr {[[$iterm getMTerm] getSigType] eq "CLOCK" || ($net ne "NULL" && [$net getSigType] eq "CLOCK")}
}

# Tell whether a spare is free: inputs tied and outputs open
# A spare flop keeps its clock and its place on a scan chain, so its scan pins and an output that
# carries the chain alone count as free.
proc spare_free {inst} {
  foreach iterm [signal_iterms $inst INPUT] {
    if {![clock_input $iterm] && [[$iterm getMTerm] getName] ni {SCD SCE} && ![tie_net [$iterm getNet]]} {
      return 0
    }
  }
  foreach iterm [signal_iterms $inst OUTPUT] {
    if {[$iterm getNet] ne "NULL" && ![spare_scan_only [$iterm getNet] $iterm]} {
      return 0
    }
  }
  return 1
}

# Find the port at the root of a cell's clock, through buffers, inverters and clock gates
proc clock_root {inst} {
  set pins [lmap iterm [signal_iterms $inst INPUT] {
    if {![clock_input $iterm]} continue
    set iterm
  }]
  if {[llength $pins] != 1} {
    return ""
  }
  set net [[lindex $pins 0] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [signal_iterms [$iterm getInst] INPUT] {
          if {[clock_input $input]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Read the connection list
set commands {}
set stream [open $::env(ECO_LIST)]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line {}]]
  if {[llength $words]} {
    lappend commands [list $number {*}$words]
  }
}
close $stream
puts "metal_eco: [llength $commands] lines in $::env(ECO_LIST)"

# Take the nearest free spare of each label's kind
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    dict lappend spares [[$inst getMaster] getName] $inst
  }
}
set labels {}
set taken {}
set used {}
foreach command $commands {
  set words [lassign $command number keyword]
  if {$keyword ne "spare"} {
    continue
  }
  lassign $words label master near
  if {!([llength $words] == 2 || ([llength $words] >= 4 && $near eq "near"))} {
    fault "line $number: expected spare LABEL MASTER near INSTANCE ..., or spare LABEL INSTANCE"
    continue
  }
  if {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $label] || [dict exists $labels $label] || [find_instance $label] ne "NULL"} {
    fault "line $number: label $label is not a plain name, or is taken"
    continue
  }
  dict set labels $label NULL

  # Take a spare that the list names
  if {[llength $words] == 2} {
    set spare [find_instance $master]
    if {$spare eq "NULL" || ![string match spare_* [$spare getName]]} {
      fault "line $number: unknown spare $master"
    } elseif {[dict exists $taken [$spare getName]] || ![spare_free $spare]} {
      fault "line $number: spare $master is not free"
    } else {
      dict set labels $label $spare
      dict set taken [$spare getName] 1
      lappend used [list $label $spare [center $spare] {}]
    }
    continue
  }
  set served {}
  foreach name [lrange $words 3 end] {
    set inst [find_instance $name]
    if {$inst eq "NULL"} {
      fault "line $number: unknown instance $name"
    } else {
      lappend served $inst
    }
  }
  set kind ""
  foreach name [dict keys $spares] {
    if {$name eq $master || [string match *__$master $name]} {
      set kind $name
    }
  }
  if {$kind eq ""} {
    fault "line $number: no spare of kind $master in the layout"
    continue
  }
  if {[llength $served] != [llength $words] - 3} {
    continue
  }
  set x 0
  set y 0
  foreach inst $served {
    lassign [center $inst] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set centroid [list [expr {$x / [llength $served]}] [expr {$y / [llength $served]}]]

  # Keep a spare flop on the clock of the flops that it serves
  set roots {}
  if {[llength [lmap iterm [signal_iterms [lindex [dict get $spares $kind] 0] INPUT] {
      if {![clock_input $iterm]} continue
      set iterm
    }]]} {
    foreach inst $served {
      set root [clock_root $inst]
      if {$root ne ""} {
        dict set roots $root 1
      }
    }
  }
  if {[dict size $roots] > 1} {
    fault "line $number: the cells near $label are clocked from [join [dict keys $roots] { and }]"
    continue
  }
  set root [lindex [dict keys $roots] 0]
  set best NULL
  foreach spare [dict get $spares $kind] {
    if {[dict exists $taken [$spare getName]] || ![spare_free $spare] || ($root ne "" && [clock_root $spare] ne $root)} {
      continue
    }
    set gap [distance [center $spare] $centroid]
    if {$best eq "NULL" || $gap < $best_gap} {
      set best $spare
      set best_gap $gap
    }
  }
  if {$best eq "NULL"} {
    fault "line $number: no free spare of kind $kind[expr {$root eq "" ? "" : " on $root"}]"
    continue
  }
  dict set labels $label $best
  dict set taken [$best getName] 1
  lappend used [list $label $best $centroid $served]
}

# Resolve the pin and net of each connection
set edits {}
set created {}
foreach command $commands {
  set words [lassign $command number keyword]
  switch $keyword {
    spare {
      continue
    }
    connect {
      set count 2
    }
    disconnect {
      set count 1
    }
    default {
      fault "line $number: unknown command $keyword"
      continue
    }
  }
  if {[llength $words] != $count} {
    fault "line $number: $keyword takes $count words"
    continue
  }
  set target [lindex $words 0]
  set slash [string last / $target]
  set name [string range $target 0 [expr {$slash - 1}]]
  set pin [string range $target [expr {$slash + 1}] end]
  if {$slash < 1 || $pin eq ""} {
    fault "line $number: $target is not TARGET/PIN"
    continue
  }
  if {[dict exists $labels $name]} {
    set inst [dict get $labels $name]
    if {$inst eq "NULL"} {
      continue
    }
  } else {
    set inst [find_instance $name]
  }
  if {$inst eq "NULL"} {
    fault "line $number: unknown instance or label $name"
    continue
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fault "line $number: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    continue
  }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fault "line $number: $pin of [$inst getName] is a supply pin"
    continue
  }
  if {$keyword eq "disconnect"} {
    lappend edits [list disconnect $number $iterm]
    continue
  }
  set net_name [lindex $words 1]
  set create [string match new:* $net_name]
  if {$create} {
    set net_name [string range $net_name 4 end]
    if {$net_name eq "" || [find_net $net_name] ne "NULL" || [dict exists $created $net_name]} {
      fault "line $number: new net '$net_name' is empty or exists"
      continue
    }
    dict set created $net_name 1
  } elseif {![dict exists $created $net_name]} {
    set net [find_net $net_name]
    if {$net eq "NULL"} {
      fault "line $number: unknown net $net_name"
      continue
    }
    if {[$net isSpecial]} {
      fault "line $number: $net_name is a supply net"
      continue
    }
    set net_name [$net getName]
  }
  lappend edits [list connect $number $iterm $net_name $create]
}
if {[llength $faults]} {
  utl::error FLW 972 "metal_eco: [llength $faults] errors in $::env(ECO_LIST)"
}
puts "metal_eco: [llength $used] spares taken, [llength $edits] connection changes ([elapsed])"

# Check the release against the rules before the change
# check_drc also counts faults that the router leaves aside, such as supplies against keep-outs,
# so only violations that the change adds count against it, and so for antennas.
proc drc_violations {report} {
  set stream [open $report]
  set violations {}
  set current ""
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" $line]} {
      if {$current ne ""} {
        lappend violations $current
      }
      set current [string trim $line]
    } elseif {$current ne ""} {
      append current " " [string trim $line]
    }
  }
  close $stream
  if {$current ne ""} {
    lappend violations $current
  }
  return $violations
}
proc antenna_nets {} {
  tee -variable text -quiet {check_antennas}
  if {![regexp {(\d+) net violations} $text -> count]} {
    utl::error FLW 978 "metal_eco: check_antennas gave no count of net violations"
  }
  return $count
}
drt::check_drc -output_file $work/drc_before.rpt -marker_name metal_eco_before
set drc_before [drc_violations $work/drc_before.rpt]
set antennas_before [antenna_nets]

# Write each edit to the scratch session's script, and make it here
set edits_stream [open $work/edits.tcl w]
puts $edits_stream "# Connection changes of $::env(ECO_LIST)"
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $edits_stream "odb::dbObstruction_create \$block \[\$tech findLayer [[$box getTechLayer] getName]\]\
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
proc edit {command} {
  puts $::edits_stream $command
  uplevel #0 $command
}

# Apply the connections, with dont_touch lifted meanwhile
# The release keeps its spares and tie nets dont_touch, which refuses new connections.
# An output that carries a scan chain alone, such as a spare flop's, takes the chain's pins along
# to its new net, so that the chain stays whole.
set changed {}
set freed {}
set carried {}
set touched {}
set held_back {}
foreach entry $edits {
  lassign $entry action number iterm net_name create
  set inst [$iterm getInst]
  set inst_name [$inst getName]
  set pin [[$iterm getMTerm] getName]
  set old [$iterm getNet]
  dict set touched $inst_name $inst
  if {$action eq "connect" && $old ne "NULL" && [$old getName] eq $net_name} {
    puts "metal_eco: line $number: $inst_name/$pin is on $net_name already"
    continue
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_back instance $inst_name
  }
  set chain {}
  if {$action eq "connect" && $old ne "NULL" && [$iterm isOutputSignal] && [spare_scan_only $old $iterm]} {
    foreach other [$old getITerms] {
      if {$other ne $iterm} {
        lappend chain "\[\$block findInst [list [[$other getInst] getName]]\] findITerm [list [[$other getMTerm] getName]]"
      }
    }
    foreach port [$old getBTerms] {
      lappend chain "\$block findBTerm [list [$port getName]]"
    }
  }
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held_back net [$old getName]
    }
    if {[$iterm isInputSignal] && [tie_net $old]} {
      lappend freed [list [$old getName] $inst_name/$pin $net_name]
    }
    dict set changed [$old getName] 1
    edit "\[\[\$block findInst [list $inst_name]\] findITerm [list $pin]\] disconnect"
  } elseif {$action eq "disconnect"} {
    puts "metal_eco: line $number: $inst_name/$pin is open already"
  }
  if {$action eq "connect"} {
    if {$create} {
      edit "odb::dbNet_create \$block [list $net_name]"
    }
    set net [$block findNet $net_name]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_back net $net_name
    }
    dict set changed $net_name 1
    edit "\[\[\$block findInst [list $inst_name]\] findITerm [list $pin]\] connect \[\$block findNet [list $net_name]\]"
    foreach find $chain {
      edit "\[$find\] disconnect"
      edit "\[$find\] connect \[\$block findNet [list $net_name]\]"
    }
    if {[llength $chain]} {
      lappend carried [list $inst_name/$pin [$old getName] $net_name [llength $chain]]
    }
  }
}

# Check the inputs of the changed cells and the drivers of the changed nets
foreach inst [dict values $touched] {
  foreach iterm [signal_iterms $inst INPUT] {
    if {[$iterm getNet] eq "NULL"} {
      fault "input [$inst getName]/[[$iterm getMTerm] getName] is left floating"
    }
  }
}
set removed {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {!$drivers && !$loads} {
    edit "odb::dbNet_destroy \[\$block findNet [list $name]\]"
    dict unset changed $name
    lappend removed $name
  } elseif {!$drivers} {
    fault "net $name has $loads inputs and no driver"
  } elseif {$drivers > 1} {
    fault "net $name has $drivers drivers"
  } elseif {!$loads} {
    puts "metal_eco: net $name drives nothing"
  }
}
foreach {type name} $held_back {
  set object [expr {$type eq "instance" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object ne "NULL"} {
    $object setDoNotTouch 1
  }
}
set changed_names [lsort [dict keys $changed]]
puts $edits_stream [list set eco_changed $changed_names]
close $edits_stream
if {[llength $faults]} {
  utl::error FLW 973 "metal_eco: the change leaves [llength $faults] faults"
}
set stream [open $work/changed_nets.txt w]
puts $stream [join $changed_names "\n"]
close $stream
set stream [open $work/removed_nets.txt w]
puts $stream [join $removed "\n"]
close $stream
puts "metal_eco: [llength $changed_names] nets changed, [llength $freed] tie pins freed, [llength $removed] empty nets removed"

# Route the changed nets in a scratch session read from the DEF
exec python3 $kit/metal_eco_def.py scratch $base/final.def $work/scratch.def
set ::env(ECO_SCRATCH_DEF) $work/scratch.def
set ::env(ECO_EDITS) $work/edits.tcl
set ::env(ECO_ROUTED_DEF) $work/routed.def
set ::env(ECO_DRC_REPORT) $work/route_drc.rpt
if {[catch {exec [info nameofexecutable] -no_init -threads $::env(ECO_THREADS) -exit $kit/metal_eco_route.tcl \
    >& $work/route.log} message]} {
  puts [exec tail -20 $work/route.log]
  utl::error FLW 974 "metal_eco: the scratch route failed, see $work/route.log"
}

# Count the route's violations on the changed nets
# The grown wires of non-default rules meet their own net and neighbours that the release let
# come closer near pins, and these faults among held wiring are counted too. check_drc below
# judges the real wiring.
set route_all [drc_violations $work/route_drc.rpt]
set route_violations 0
foreach violation $route_all {
  foreach source [regexp -all -inline {net:\S+} $violation] {
    if {[dict exists $changed [string range $source 4 end]]} {
      incr route_violations
      break
    }
  }
}
puts "metal_eco: scratch route done, detailed route left $route_violations violations on the changed nets,\
  [llength $route_all] in all ([elapsed])"
if {$route_violations} {
  utl::error FLW 975 "metal_eco: detailed route left $route_violations violations on the changed nets, see $work/route_drc.rpt"
}

# Replace the wiring of the changed nets with the scratch route
exec python3 $kit/metal_eco_def.py routes $work/routed.def $work/changed_nets.txt $work/routes.tcl
set eco_routes {}
source $work/routes.tcl
set encoder [odb::dbWireEncoder]
set lengths {}
foreach route $eco_routes {
  lassign $route name rule paths
  set net [$block findNet $name]
  set wire [$net getWire]
  set before [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
  set after 0
  if {[llength $paths]} {
    set ndr [expr {$rule eq "" ? "NULL" : [$block findNonDefaultRule $rule]}]
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach path $paths {
      lassign $path layer_name taper items
      set layer [$tech findLayer $layer_name]
      set layer_rule [expr {$ndr eq "NULL" || $taper ? "NULL" : [$ndr getLayerRule $layer]}]
      if {$layer_rule ne "NULL"} {
        $encoder newPath $layer ROUTED $layer_rule
      } else {
        $encoder newPath $layer ROUTED
      }
      foreach item $items {
        set values [lrange $item 1 end]
        switch [lindex $item 0] {
          point {
            $encoder addPoint {*}$values
          }
          rect {
            $encoder addRect {*}$values
          }
          via {
            set via [$tech findVia $values]
            if {$via ne "NULL"} {
              $encoder addTechVia $via
            } elseif {[set via [$block findVia $values]] ne "NULL"} {
              $encoder addVia $via
            } else {
              utl::error FLW 976 "metal_eco: unknown via $values on net $name"
            }
          }
        }
      }
    }
    $encoder end
    set after [$wire getLength]
  }
  dict set lengths $name [list $before $after]
}

# Check the patched layout against the rules and for antennas
drt::check_drc -output_file $work/drc_after.rpt -marker_name metal_eco_after
set drc_after [drc_violations $work/drc_after.rpt]
set drc_new {}
foreach violation $drc_after {
  set at [lsearch -exact $drc_before $violation]
  if {$at < 0} {
    lappend drc_new $violation
  } else {
    set drc_before [lreplace $drc_before $at $at]
  }
}
set antennas_after [antenna_nets]

# Measure the new wires against the wires of non-default rules
# check_drc holds every wire to the default spacing alone.
proc wire_rects {net} {
  set rects {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $rects
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}
set ruled {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  foreach rect [wire_rects $net] {
    lassign $rect layer x0 y0 x1 y1
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule ne "NULL" && min($x1 - $x0, $y1 - $y0) >= [$layer_rule getWidth]} {
      dict lappend ruled $layer [list [$layer_rule getSpacing] $x0 $y0 $x1 $y1 [$net getName]]
    }
  }
}
set ndr_faults {}
foreach name $changed_names {
  foreach rect [wire_rects [$block findNet $name]] {
    lassign $rect layer x0 y0 x1 y1
    if {![dict exists $ruled $layer]} {
      continue
    }
    foreach other [dict get $ruled $layer] {
      lassign $other spacing u0 v0 u1 v1 owner
      set dx [expr {max(0, $u0 - $x1, $x0 - $u1)}]
      set dy [expr {max(0, $v0 - $y1, $y0 - $v1)}]
      if {hypot($dx, $dy) < $spacing} {
        lappend ndr_faults "$name [$layer getName] ([microns $x0], [microns $y0]) within [microns $spacing] um of $owner"
      }
    }
  }
}
foreach fault $ndr_faults {
  puts "metal_eco: non-default spacing missed: $fault"
}
puts "metal_eco: check_drc [llength $drc_after] violations, [llength $drc_new] new; non-default spacing missed at\
  [llength $ndr_faults] places; antenna violations on $antennas_after nets, $antennas_before before ([elapsed])"

# Write the patched layout, its DEF without the routing keep-outs as the flow's final DEF
write_db $out/eco.odb
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [$master getType] eq "CORE_ANTENNACELL"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/eco.v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/eco.def

# Compare the patched DEF with the release outside the changed nets
set compare_failed [catch {exec python3 $kit/metal_eco_def.py compare $base/final.def $out/eco.def \
  --changed $work/changed_nets.txt $work/removed_nets.txt --routed $work/routed.def} compare]
puts $compare

# Report the change
set stream [open $out/eco_report.txt w]
puts $stream "Metal-only ECO of $base"
puts $stream "Connection list $::env(ECO_LIST)"
puts $stream "\nSpares used (um)"
puts $stream [format "%-12s %-28s %-28s %-20s %11s  %s" label instance master location "to centroid" "cells served"]
foreach entry $used {
  lassign $entry label spare centroid served
  set place [center $spare]
  set gaps {}
  foreach inst $served {
    lappend gaps "[$inst getName] [microns [distance $place [center $inst]]]"
  }
  puts $stream [format "%-12s %-28s %-28s %-20s %11s  %s" $label [$spare getName] [[$spare getMaster] getName] \
    "([microns [lindex $place 0]], [microns [lindex $place 1]])" [microns [distance $place $centroid]] [join $gaps ", "]]
}
puts $stream "\nTie pins freed"
puts $stream [format "%-28s %-40s %s" "tie net" pin "now on"]
foreach entry $freed {
  puts $stream [format "%-28s %-40s %s" {*}$entry]
}
puts $stream "\nScan chains carried along"
puts $stream [format "%-40s %-28s %-28s %s" output "chain net" "now on" pins]
foreach entry $carried {
  puts $stream [format "%-40s %-28s %-28s %d" {*}$entry]
}
puts $stream "\nNets changed and routed again (wire um)"
puts $stream [format "%-40s %8s %8s %6s  %s" net before after pins change]
foreach name $changed_names {
  set net [$block findNet $name]
  lassign [dict get $lengths $name] before after
  set change [expr {[dict exists $created $name] ? "new" : "reconnected"}]
  puts $stream [format "%-40s %8s %8s %6d  %s" $name [microns $before] [microns $after] \
    [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $change]
}
foreach name $removed {
  puts $stream [format "%-40s %8s %8s %6d  %s" $name - - 0 "removed, no pins left"]
}
puts $stream "\nChecks"
puts $stream "detailed route violations on the changed nets: $route_violations, [llength $route_all] with those among held wiring"
puts $stream "check_drc violations: [llength $drc_after], of which new: [llength $drc_new]"
foreach violation $drc_new {
  puts $stream "  new: $violation"
}
puts $stream "places where new wires miss a non-default rule's spacing: [llength $ndr_faults]"
foreach fault $ndr_faults {
  puts $stream "  $fault"
}
puts $stream "nets with antenna violations: $antennas_after, $antennas_before in the release"
puts $stream $compare
puts $stream "run time: [elapsed]"
close $stream
puts "metal_eco: wrote $out/eco.odb, eco.def, eco.v and eco_report.txt ([elapsed])"

if {$compare_failed || [llength $drc_new] || [llength $ndr_faults] || $antennas_after > $antennas_before} {
  utl::error FLW 977 "metal_eco: the patched layout fails its checks, see $out/eco_report.txt"
}
