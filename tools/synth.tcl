# Synthesis with gatesyn

lassign $argv design_json out_dir tech_dir threads sdc
if {$sdc eq ""} {
  puts stderr "usage: gatesyn tools/synth.tcl DESIGN_JSON OUT_DIR TECH_DIR THREADS SDC"
  exit 2
}
set kit [expr {[info exists ::env(PDK_ROOT)] ? $::env(PDK_ROOT) : "/opt/pdk"}]/sky130A/libs.ref
set corner ss_100C_1v60
file mkdir $out_dir

# Read a JSON value at an index, as Tcl lists and dicts
proc json_value {text index} {
  regexp -start $index -indices {\S} $text found
  set index [lindex $found 0]
  set char [string index $text $index]
  switch -- $char {
    "\{" {
      set result [dict create]
      incr index
      while 1 {
        regexp -start $index -indices {\S} $text found
        set index [lindex $found 0]
        if {[string index $text $index] eq "\}"} { return [list $result [expr {$index + 1}]] }
        if {[string index $text $index] eq ","} { incr index; continue }
        lassign [json_value $text $index] key index
        regexp -start $index -indices {:} $text found
        lassign [json_value $text [expr {[lindex $found 0] + 1}]] value index
        dict set result $key $value
      }
    }
    "\[" {
      set result {}
      incr index
      while 1 {
        regexp -start $index -indices {\S} $text found
        set index [lindex $found 0]
        if {[string index $text $index] eq "\]"} { return [list $result [expr {$index + 1}]] }
        if {[string index $text $index] eq ","} { incr index; continue }
        lassign [json_value $text $index] value index
        lappend result $value
      }
    }
    "\"" {
      regexp -start $index -indices {"((?:[^"\\]|\\.)*)"} $text whole inner
      set value [string map {\\\" \" \\\\ \\ \\/ / \\n \n \\t \t} [string range $text {*}$inner]]
      return [list $value [expr {[lindex $whole 1] + 1}]]
    }
    default {
      regexp -start $index -indices {[-+0-9.eE]+|true|false|null} $text whole
      set value [string range $text {*}$whole]
      if {$value eq "null"} { set value "" }
      return [list $value [expr {[lindex $whole 1] + 1}]]
    }
  }
}

# Read the design description
set channel [open $design_json]
set design [lindex [json_value [read $channel] 0] 0]
close $channel
set top [dict get $design top]
set sources [dict get $design files]
puts "synth: $top, [llength $sources] sources from $design_json"

# Libraries, slow corner first and macros last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $tech_dir/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $tech_dir/sky130_sram_2kbyte_1rw1r_32x512_8.lef
flow_source $tech_dir/layer_rc.tcl

# Cells barred from signal logic
set channel [open $tech_dir/dont_use.txt]
set_dont_use [split [string trim [read $channel]] \n]
close $channel
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# Registers as written, for the register-level checks
set_register_policy keep
set_keep_registers

# Build the hand-written adders and carry-save rows as the tool's own adders. Left as written they
# became ripple chains of full adder cells, six to eight in series, on the decimator's sums and the
# readout's address arithmetic.
set_design_rules -same_polarity -rebuild {adders chains}

# Units stay modules; logic is optimized across their borders
set_keep_hierarchy -all -min_size 200 -across

# Sources
set rtl_options {}
foreach folder [expr {[dict exists $design inc] ? [dict get $design inc] : {}}] {
  lappend rtl_options -include $folder
}
if {[dict exists $design defines]} {
  dict for {name value} [dict get $design defines] {
    lappend rtl_options -define $name=$value
  }
}
read_rtl -top $top {*}$rtl_options {*}$sources
set_thread_count $threads

# Aim at 80% of the period, leaving room for wires and repair
set_layout_estimate -figures {aim 0.80 derate 0.05}
puts "synth: constraints $sdc"
read_sdc -read_dir /opt/signoff -read_dir [file normalize flow_kit] $sdc
puts "synth: synthesizing with $threads threads"
synthesize -effort high -stages $out_dir/stages

# Reports
puts "synth: writing reports"
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 10 -format end > $out_dir/worst_endpoints.rpt
report_checks -path_count 10 > $out_dir/worst_paths.rpt
report_check_types -violators > $out_dir/electrical.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record $out_dir/registers.tsv

# Netlists, flat for the layout and by module for the counts
write_netlist -flat -paths $out_dir/$top.v
write_netlist $out_dir/$top.modules.v

# Count cells below each instance of the top
set channel [open $out_dir/$top.modules.v]
set text [read $channel]
close $channel
set children [dict create]
foreach body [split [string map [list "\nendmodule" \x01] $text] \x01] {
  if {![regexp -line {^module\s+\\?([^\s(]+)} $body -> module]} continue
  dict set children $module {}
  foreach {line type name} [regexp -all -inline -line {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $body] {
    dict lappend children $module [list $type $name]
  }
}
proc cells_below {module} {
  global children
  set count 0
  foreach child [dict get $children $module] {
    lassign $child type name
    if {[dict exists $children $type]} {
      incr count [cells_below $type]
    } else {
      incr count
    }
  }
  return $count
}
set unit_of_instance [dict create]
set channel [open $out_dir/units.rpt w]
puts $channel [format "%-32s %-24s %8s" instance module cells]
set total 0
foreach child [dict get $children $top] {
  lassign $child type name
  if {![dict exists $children $type]} continue
  set count [cells_below $type]
  incr total $count
  dict set unit_of_instance $name $type
  puts $channel [format "%-32s %-24s %8d" $name $type $count]
}
set top_cells [expr {[cells_below $top] - $total}]
puts $channel [format "%-32s %-24s %8d" (top) $top $top_cells]
puts $channel [format "%-32s %-24s %8d" total "" [expr {$total + $top_cells}]]
close $channel

# Sort the worst endpoints by unit
set channel [open $out_dir/worst_endpoints.rpt]
set endpoints [read $channel]
close $channel
set channel [open $out_dir/worst_by_unit.rpt w]
foreach line [split $endpoints \n] {
  if {![regexp {^Endpoint (\S+), slack ([-0-9.]+), from (\S+)} $line -> endpoint slack startpoint]} continue
  set unit (top)
  dict for {name type} $unit_of_instance {
    if {[string first $name/ $endpoint] == 0 || [string first $name. $endpoint] == 0} { set unit "$name ($type)" }
  }
  puts $channel [format "%8s  %-36s %s from %s" $slack $unit $endpoint $startpoint]
}
close $channel

puts "synth: worst setup slack [format %.3f [worst_slack -max]] ns"
puts "synth: netlist $out_dir/$top.v"
