# Spare cell report

source [file join [file dirname [info script]] .. spare_common.tcl]

# Load the typical corner alone
define_corners typical
foreach library $::env(TYPICAL_LIB_FILES) {
  read_liberty -corner typical $library
}
read_db $::env(SPARE_REPORT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SPARE_REPORT_FILE) w]
proc say {text} {
  puts $::out $text
  puts "spare_report: $text"
}

# Compare the spares with the places where they were created
set created [dict create]
set stream [open $::env(SPARE_LIST)]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  lassign $line group name master x y clock
  dict set created $name [list $group $master $x $y $clock]
}
close $stream
set missing 0
set changed 0
set loose 0
set groups [dict create]
set kinds [dict create]
foreach name [dict keys $created] {
  lassign [dict get $created $name] group master x y clock
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr missing
    say "missing $name"
    continue
  }
  lassign [spare_center $inst] cx cy
  if {[[$inst getMaster] getName] ne $master || abs($cx / $dbu - $x) > 0.001 || abs($cy / $dbu - $y) > 0.001} {
    incr changed
    say "changed $name: [[$inst getMaster] getName] at [expr {$cx / $dbu}] [expr {$cy / $dbu}]"
  }
  if {![$inst isFixed]} {
    incr loose
  }
  dict lappend groups $group [list $cx $cy]
  dict incr kinds $master
}
say "[dict size $created] spares created in [dict size $groups] groups; $missing missing, $changed moved or resized, $loose not fixed in the layout"

# Count the spares whose inputs are still tied and outputs open
set free 0
foreach name [dict keys $created] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [string match "*_tie" $name]} {
    continue
  }
  set tied 1
  foreach iterm [spare_signal_iterms $inst] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ![spare_scan_only $net $iterm]} {
        set tied 0
      }
    } elseif {$pin ni {CLK SCD SCE} && ($net eq "NULL" || ![string match "spare_*" [$net getName]])} {
      set tied 0
    }
  }
  incr free $tied
}
say "$free spares free (inputs tied, outputs open)"
dict for {master number} $kinds {
  say [format "kind %-28s %4d" $master $number]
}

# Sum the areas of spares, standard cells and macros
set spare_area 0.0
set cell_area 0.0
set macro_area 0.0
set physical {fill decap tapvpwrvgnd}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $created [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
say [format "area: spares %.1f um2 of %.1f um2 of standard cells (%.2f%%), fill, decap and tap cells left out" \
  $spare_area $cell_area [expr {100.0 * $spare_area / $cell_area}]]
say [format "utilization: %.2f%% with the spares, %.2f%% without" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area - $spare_area + $macro_area) / $core_area}]]

# Measure the distance from each unit's control registers to the nearest group
set centres {}
dict for {group points} $groups {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    set sx [expr {$sx + [lindex $point 0]}]
    set sy [expr {$sy + [lindex $point 1]}]
  }
  lappend centres [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
set control [spare_control_registers $block $::env(SPARE_CONTROL_WIDTH) $::env(SPARE_PORT_PATTERNS) \
  $::env(SPARE_CONTROL_UNITS)]
set distances [dict create]
dict for {name inst} $control {
  lassign [spare_center $inst] x y
  set best inf
  foreach centre $centres {
    set best [expr {min($best, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  regsub {\\?\[[0-9]+\\?\]$} [lindex [split $name "."] 0] {} unit
  dict lappend distances $unit [expr {$best / $dbu}]
}
say "distance from control registers to the nearest group (um): unit, registers, median, worst"
foreach unit [lsort [dict keys $distances]] {
  set values [lsort -real [dict get $distances $unit]]
  say [format "  %-18s %5d %7.1f %7.1f" $unit [llength $values] [lindex $values [expr {[llength $values] / 2}]] \
    [lindex $values end]]
}

# Report the spares' power at the typical corner with the default activity
set ::clock_tree_built 1
read_sdc $::env(SPARE_REPORT_SDC)
read_spef -corner typical $::env(SPARE_REPORT_SPEF)
set cells [get_cells spare_*]
with_output_to_variable text { report_power -corner typical -instances $cells }
set total 0.0
foreach line [split $text "\n"] {
  if {[regexp {^\s*[0-9.eE+-]+\s+[0-9.eE+-]+\s+[0-9.eE+-]+\s+([0-9.eE+-]+)\s+spare_} $line -> power]} {
    set total [expr {$total + $power}]
  }
}
if {$total == 0.0} {
  utl::error FLW 973 "spare_report: no power figures read for the spares"
}
say [format "power: %.3f mW for %d spare cells at typical, default activity" [expr {$total * 1e3}] [llength $cells]]
close $out
if {$missing || $changed || $loose} {
  exit 1
}
