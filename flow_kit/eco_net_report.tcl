# Changed nets of a metal-only ECO

# A session of the router measures one grade at one corner into ECO_NET_OUT. With ECO_NET_SESSIONS
# set, plain Tcl reads the sessions' records back and writes the report.
if {![info exists ::env(ECO_NET_SESSIONS)]} {
  set grade $::env(ECO_NET_GRADE)
  set corner $::env(ECO_NET_CORNER)
  set out $::env(ECO_NET_OUT)
  set started [clock milliseconds]
  puts "eco_net_report: $grade at $corner, database $::env(ECO_NET_DB)"

  # Load one corner with the grade's constraints
  define_corners $corner
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
  read_db $::env(ECO_NET_DB)
  set ::clock_tree_built 1
  read_sdc $::env(ECO_NET_SDC)
  read_spef -corner $corner $::env(ECO_NET_SPEF)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Name the corner by its cell library's process corner
  set label $corner
  set cell_library ""
  foreach library [get_libs *] {
    if {[regexp {__(ss|tt|ff|sf|fs)_} [get_name $library] -> process]} {
      set label $process
      set cell_library [get_name $library]
      break
    }
  }
  set records [list [list session $grade $corner $label $cell_library $::env(ECO_NET_SDC) \
    [info exists ::env(FLOW_SCAN_FREE)]]]
  foreach clock [all_clocks] {
    lappend records [list clock [get_name $clock] [format %.3f [get_property $clock period]]]
  }

  # List the drivers that have no parasitics
  # The report names pins with their brackets escaped, so names are compared without backslashes.
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    puts "eco_net_report: FAIL, no count of unannotated drivers in: $text"
    exit 1
  }
  set unannotated {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s+(\S+)\s*$} $line -> pin]} {
      dict set unannotated [string map {\\ {}} $pin] 1
    }
  }
  puts "eco_net_report: $count drivers without parasitics in the whole layout"

  # Time the whole layout first, so that no message of the update falls into a report below
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  lappend records [list layout [format %.3f $setup] [format %.3f $hold]]
  puts [format "eco_net_report: layout setup WNS %.3f ns, hold WNS %.3f ns" $setup $hold]

  # Measure each changed net
  set stream [open $::env(ECO_NET_LIST)]
  set names [lsearch -all -inline -not -exact [lmap line [split [read $stream] "\n"] {string trim $line}] ""]
  close $stream
  foreach name $names {
    set db_net [$block findNet $name]
    set net [get_nets -quiet $name]
    if {$db_net eq "NULL" || [llength $net] != 1} {
      lappend records [list missing $name]
      continue
    }

    # Driver, loads and routed length
    set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
      [get_ports -quiet -of_objects $net -filter "direction == input"]]
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    set driver_names [lmap pin $drivers {get_full_name $pin}]
    set cells [lmap pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      regsub {^.*__} [get_property [get_cells -of_objects $pin] ref_name] {}
    }]
    set wire [$db_net getWire]
    set length none
    if {$wire ne "NULL"} {
      set length [format %.2f [expr {double([$wire getLength]) / $dbu}]]
    }
    lappend records [list net $name $driver_names $cells [llength $loads] $length]
    foreach pin $driver_names {
      if {[dict exists $unannotated [string map {\\ {}} $pin]]} {
        lappend records [list parasitics $name $pin]
      }
    }

    # Slew at every pin and load at every driver, against their limits
    set pin_count [expr {[llength $drivers] + [llength $loads]}]
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -net $net \
      -max_count [expr {$pin_count + 1}] -digits 4]
    set check ""
    set slews 0
    foreach line [split $text "\n"] {
      if {[regexp {^max (slew|capacitance)$} $line -> check]} {
        continue
      }
      if {[regexp {^\s*$|^-+$|^Pin\s+Limit\s} $line]} {
        continue
      }
      if {$check ne "" && [regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line \
          -> pin limit value]} {
        lappend records [list $check $name $pin $limit $value]
        incr slews [expr {$check eq "slew"}]
      } else {
        lappend records [list unparsed $name $line]
      }
    }
    if {$slews < $pin_count} {
      lappend records [list unmeasured $name $slews $pin_count]
    }

    # Worst setup and hold path through the net
    set clocked 0
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin is_clock]} {
        set clocked 1
      }
    }
    foreach {check delay} {setup max hold min} {
      if {$clocked} {
        lappend records [list $check $name clock]
        continue
      }
      set worst ""
      foreach path_end [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
        }
      }
      if {$worst eq ""} {
        lappend records [list $check $name unconstrained]
      } else {
        lappend records [list $check $name {*}$worst]
      }
    }
  }

  # Write the records, whole or not at all
  lappend records [list end]
  set stream [open $out.new w]
  foreach record $records {
    puts $stream $record
  }
  close $stream
  file rename -force $out.new $out
  puts [format "eco_net_report: %d nets measured at %s for %s in %.1f s" [llength $names] $label $grade \
    [expr {([clock milliseconds] - $started) / 1000.0}]]
  exit 0
}

# Settings of the report
set report $::env(ECO_NET_REPORT)
set list_file $::env(ECO_NET_LIST)

proc read_names {file} {
  set stream [open $file]
  set names [lsearch -all -inline -not -exact [lmap line [split [read $stream] "\n"] {string trim $line}] ""]
  close $stream
  return $names
}

# Add a fault to a net's entry
proc add_fault {name text} {
  upvar data data
  set faults [expr {[dict exists $data $name faults] ? [dict get $data $name faults] : {}}]
  dict set data $name faults [list {*}$faults $text]
}

proc table {stream headers rows left} {
  set widths [lmap header $headers {string length $header}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [lmap width $widths {string repeat - $width}]
  foreach row [list $headers $rule {*}$rows] {
    set cells {}
    set column 0
    foreach width $widths cell $row {
      lappend cells [format [expr {$column < $left ? "%-*s" : "%*s"}] $width $cell]
      incr column
    }
    puts $stream [string trimright [join $cells "  "]]
  }
}

# Read each session's records
# A session that left no file, or one without its last line, measured nothing.
set names [read_names $list_file]
set removed [expr {[file exists $::env(ECO_NET_REMOVED)] ? [read_names $::env(ECO_NET_REMOVED)] : {}}]
set grades {}
set corners {}
set data {}
set idle {}
set lost {}
set general {}
set labels {}
set libraries {}
set sdcs {}
set periods {}
set layout_slack {}
set scan {}
foreach {grade corner file log} $::env(ECO_NET_SESSIONS) {
  if {$grade ni $grades} {
    lappend grades $grade
  }
  if {$corner ni $corners} {
    lappend corners $corner
  }
  if {![dict exists $labels $corner]} {
    dict set labels $corner $corner
  }
  set records {}
  if {[file exists $file]} {
    set stream [open $file]
    set records [lsearch -all -inline -not -exact [split [read $stream] "\n"] ""]
    close $stream
  }
  if {[lindex $records end] ne "end"} {
    lappend lost "$grade at $corner (see $log)"
    continue
  }
  foreach record $records {
    set values [lassign $record kind]
    switch $kind {
      session {
        lassign $values - - label library sdc scan_free
        dict set labels $corner $label
        dict set scan $scan_free 1
        dict set libraries $corner $library
        dict set sdcs $grade $sdc
      }
      clock {
        dict set periods $grade [lindex $values 0] [lindex $values 1]
      }
      layout {
        dict set layout_slack $grade $corner $values
      }
      net {
        lassign $values name drivers cells loads length
        dict set data $name net [list $drivers $cells $loads $length]
      }
      missing {
        dict set data [lindex $values 0] missing 1
      }
      parasitics {
        lassign $values name pin
        add_fault $name "no parasitics at $pin at [dict get $labels $corner]"
      }
      unmeasured {
        lassign $values name measured count
        add_fault $name "slew reported at $measured of $count pins for $grade at [dict get $labels $corner]"
      }
      unparsed {
        lassign $values name line
        add_fault $name "unparsed line '$line' of the limit report for $grade at [dict get $labels $corner]"
      }
      slew - capacitance {
        lassign $values name pin limit value
        dict set data $name $kind $pin $corner [list $limit $value]
      }
      setup - hold {
        dict set data [lindex $values 0] $kind $grade $corner [lrange $values 1 end]
      }
      end {
      }
      default {
        lappend general "unknown record '$record' from $grade at $corner"
      }
    }
  }
}
foreach session $lost {
  lappend general "the session of $session measured nothing"
}
if {![llength $names]} {
  lappend general "no changed nets in $list_file"
}

# Columns of the slack, setup per grade and corner and hold per corner
# Hold takes the worse of the grades, since the period does not enter a hold check.
set columns {}
foreach grade $grades {
  foreach corner $corners {
    lappend columns [list setup $grade $corner "setup $grade [dict get $labels $corner]"]
  }
}
foreach corner $corners {
  lappend columns [list hold $grades $corner "hold [dict get $labels $corner]"]
}

# Judge each net
# Slew and capacitance take the pin with the least margin at either corner.
set rows {}
set pin_rows {}
set worst_paths {}
set failing {}
set untimed {}
set summary {}
set checks [concat slew capacitance [lmap column $columns {lindex $column 3}]]
foreach check $checks {
  dict set summary $check {}
}
foreach name $names {
  set entry [expr {[dict exists $data $name] ? [dict get $data $name] : {}}]
  set faults [expr {[dict exists $entry faults] ? [dict get $entry faults] : {}}]
  if {[dict exists $entry missing] || ![dict exists $entry net]} {
    dict set failing $name [list {*}$faults "not found in the layout"]
    lappend rows [list $name {*}[lrepeat [expr {[llength $checks] + 5}] -] FAIL]
    continue
  }
  lassign [dict get $entry net] drivers cells loads length
  set driver [join [lmap pin $drivers cell $cells {string trim "$pin $cell"}] ", "]
  if {![llength $drivers]} {
    set driver none
    lappend faults "no driver"
  }

  # A net left with its driver alone, such as a freed tie net, has nothing to time
  if {$loads == 0 && [llength $drivers]} {
    set faults [lsearch -all -inline -not -glob $faults "no parasitics at *"]
    if {![llength $faults]} {
      lappend untimed $name
      lappend idle $name
      lappend rows [list $name $driver 0 $length {*}[lrepeat [expr {[llength $checks] + 2}] -] "drives nothing"]
      continue
    }
  }
  if {$length eq "none"} {
    lappend faults "no routed wire"
  }
  set row [list $name $driver $loads $length]

  # Worst slew and capacitance
  foreach check {slew capacitance} unit {ns pF} digits {3 4} {
    set worst ""
    if {[dict exists $entry $check]} {
      dict for {pin by_corner} [dict get $entry $check] {
        dict for {corner figures} $by_corner {
          lassign $figures limit value
          dict set pin_rows [list $name $pin] "$check [dict get $labels $corner]" \
            [format "%.${digits}f / %.${digits}f" $value $limit]
          if {$worst eq "" || $limit - $value < [lindex $worst 0] - [lindex $worst 1]} {
            set worst [list $limit $value $pin [dict get $labels $corner]]
          }
        }
      }
    }
    if {$worst eq ""} {
      if {$check eq "slew"} {
        lappend row - -
        lappend faults "slew not measured"
      } else {
        lappend row - unchecked
        dict lappend summary $check [list unchecked $name]
      }
      continue
    }
    lassign $worst limit value pin where
    lappend row [format %.${digits}f $value] [format %.${digits}f $limit]
    set text [format "%.${digits}f %s at %s (%s), limit %.${digits}f %s" $value $unit $pin $where $limit $unit]
    dict lappend summary $check [list [expr {$limit - $value}] $name $text]
    if {$value > $limit} {
      lappend faults "$check $text"
    }
  }

  # Slack in each column
  set timed 0
  set kinds {}
  foreach column $columns {
    lassign $column check column_grades corner title
    set worst ""
    foreach grade $column_grades {
      if {![dict exists $entry $check $grade $corner]} {
        continue
      }
      set figures [dict get $entry $check $grade $corner]
      if {![string is double -strict [lindex $figures 0]]} {
        if {$worst eq ""} {
          set worst $figures
        }
      } elseif {$worst eq "" || ![string is double -strict [lindex $worst 0]] || [lindex $figures 0] < [lindex $worst 0]} {
        set worst [list {*}$figures $grade]
      }
    }
    if {$worst eq ""} {
      lappend row "not measured"
      lappend faults "$title slack not measured"
      continue
    }
    set slack [lindex $worst 0]
    if {![string is double -strict $slack]} {
      lappend row $slack
      lappend kinds $slack
      dict lappend summary $title [list $slack $name]
      continue
    }
    incr timed
    lassign $worst slack from to grade
    lappend row [format %+.3f $slack]
    set where [expr {$check eq "setup" ? "$grade [dict get $labels $corner]" : [dict get $labels $corner]}]
    set path [format "%+.3f ns at %s from %s to %s" $slack $where $from $to]
    dict lappend summary $title [list $slack $name $path]
    if {![dict exists $worst_paths $name $check] || $slack < [lindex [dict get $worst_paths $name $check] 0]} {
      dict set worst_paths $name $check [list $slack $path]
    }
    if {$slack < 0} {
      lappend faults "$check slack $path"
    }
  }

  # Verdict of the net
  if {[llength $faults]} {
    set verdict FAIL
    dict set failing $name $faults
  } elseif {$timed} {
    set verdict PASS
  } else {
    set verdict [expr {"clock" in $kinds ? "clock net" : "unconstrained"}]
  }
  if {!$timed} {
    lappend untimed $name
  }
  lappend rows [list {*}$row $verdict]
}

# Write the header and the table of nets
set stream [open $report w]
puts $stream "Changed nets of $::env(ECO_NET_TITLE)"
puts $stream "Layout $::env(ECO_NET_LAYOUT), [llength $names] nets from $list_file"
foreach grade $grades {
  set line "Grade $grade: [expr {[dict exists $sdcs $grade] ? [dict get $sdcs $grade] : "not read"}]"
  if {[dict exists $periods $grade]} {
    append line ", [join [lmap {clock period} [dict get $periods $grade] {string cat "$clock $period ns"}] {, }]"
  }
  puts $stream $line
  set figures {}
  foreach corner $corners {
    if {[dict exists $layout_slack $grade $corner]} {
      lassign [dict get $layout_slack $grade $corner] setup hold
      lappend figures [format "setup %+.3f ns and hold %+.3f ns at %s" $setup $hold [dict get $labels $corner]]
    }
  }
  if {[llength $figures]} {
    puts $stream "  worst slack of the whole layout: [join $figures {, }]"
  }
}
foreach corner $corners {
  puts $stream "Corner [dict get $labels $corner]: the flow's $corner corner,\
    [expr {[dict exists $libraries $corner] ? [dict get $libraries $corner] : "not read"}]"
}
if {[dict keys $scan] eq "1"} {
  puts $stream "Scan enable left free as in the flow's reports, so scan paths are timed with the functional ones."
} elseif {[dict keys $scan] eq "0"} {
  puts $stream "Scan enable held by the SDC's case analysis."
}
puts $stream "Slew and capacitance are the net's worst pin at either corner, and hold is the worse of the grades."
puts $stream ""
table $stream [list net driver loads "length um" "slew ns" limit "cap pF" limit \
  {*}[lmap column $columns {lindex $column 3}] verdict] $rows 2

# Write every pin's figures
set pin_columns {}
foreach check {slew capacitance} {
  foreach corner $corners {
    lappend pin_columns "$check [dict get $labels $corner]"
  }
}
set lines {}
dict for {key figures} $pin_rows {
  lappend lines [list {*}$key {*}[lmap column $pin_columns {
    expr {[dict exists $figures $column] ? [dict get $figures $column] : "-"}
  }]]
}
puts $stream "\nPins, with each figure as value / limit: slew in ns, and capacitance in pF at the drivers"
table $stream [list net pin {*}[string map {capacitance cap} $pin_columns]] $lines 2

# Write the worst paths
puts $stream "\nWorst paths"
dict for {name by_check} $worst_paths {
  dict for {check worst} $by_check {
    puts $stream "$name: $check [lindex $worst 1]"
  }
}
if {[llength $untimed]} {
  puts $stream "No timed path through [join $untimed {, }]"
}
if {[llength $removed]} {
  puts $stream "Removed nets, left without pins and not measured: [join $removed {, }]"
}

# Write the failures and a summary line per check
puts $stream "\nSummary"
foreach fault $general {
  puts $stream "FAIL: $fault"
}
dict for {name faults} $failing {
  foreach fault $faults {
    puts $stream "FAIL $name: $fault"
  }
}
dict for {check items} $summary {
  set measured [lmap item $items {expr {[string is double -strict [lindex $item 0]] ? $item : [continue]}}]
  set others [lmap item $items {expr {[string is double -strict [lindex $item 0]] ? [continue] : [lindex $item 1]}}]
  set slack_check [expr {$check ni {slew capacitance}}]
  set line "$check: [llength $measured] nets [expr {$slack_check ? "timed" : "measured"}]"
  set failed [expr {[llength $measured] + [llength $others] + [llength $idle] < [llength $names] || ![llength $names]}]
  if {[llength $measured]} {
    lassign [lindex [lsort -real -index 0 $measured] 0] margin name text
    if {$slack_check} {
      append line [format ", worst %+.3f ns through %s" $margin $name]
    } else {
      append line ", worst $text on $name"
    }
    if {$margin < 0} {
      set failed 1
    }
  }
  if {[llength $others]} {
    append line ", [llength $others] [expr {$slack_check ? "with no timed path" : \
      "unchecked by the timer, with a constant or limitless driver"}] ([join $others {, }])"
  }
  if {[llength $idle]} {
    append line ", [llength $idle] driving nothing ([join $idle {, }])"
  }
  puts $stream "$line, [expr {$failed ? "FAIL" : "PASS"}]"
}
set verdict [expr {[dict size $failing] || [llength $general] ? "FAIL" : "PASS"}]
set line "net_report: $verdict, [llength $names] nets, [dict size $failing] failing"
if {[llength $untimed]} {
  append line ", [llength $untimed] with no timed path"
}
puts $stream $line
close $stream
