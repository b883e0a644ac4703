# Port register clock ECO

source [file join [file dirname [info script]] eco_common.tcl]
eco_load $::env(ECO_INPUT_DB) $::env(MERIDIAN_SDC)
eco_read_parasitics $::env(ECO_PARASITICS)
set block [ord::get_db_block]
set ::clock core_clk
set ::corner slow
set ::clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set ::clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# Find the registers on the port paths of the clock
set registers {}
foreach pin [get_fanout -from [get_ports $::env(ECO_PORT_INPUTS)] -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[llength $cell]} {
    dict set registers [get_full_name $cell] input
  }
}
foreach pin [get_fanin -to [get_ports $::env(ECO_PORT_OUTPUTS)] -startpoints_only -flat] {
  if {![catch {get_cells -of_objects $pin} cell] && [llength $cell]} {
    dict set registers [get_full_name $cell] output
  }
}

# Group the early port registers by the clock net that drives them
# The tree step balances its leaves on estimated wires. Once routed, the leaves next to a tap's
# trunk, which feed the lane input registers, come out about 0.3 ns ahead of the mean at ss.
set early_limit -0.20
set ::mean [eco_mean_arrival $clock $corner]
set groups {}
set offsets {}
dict for {name side} $registers {
  if {![dict exists $clock_pins $name]} {
    continue
  }
  set pin [dict get $clock_pins $name]
  set time [eco_arrival $pin $clock $corner]
  if {$time eq ""} {
    continue
  }
  set offset [expr {$time - $mean}]
  dict set offsets $name $offset
  if {$offset < $early_limit} {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $name
  }
}
set early [lsort -real [dict values $offsets]]
puts [format "port_clock_eco: %d port registers at %s, %+.3f to %+.3f ns of the mean %.3f ns, %d in %d groups before %+.2f ns" \
  [dict size $offsets] $corner [lindex $early 0] [lindex $early end] $mean \
  [llength [concat {*}[dict values $groups]]] [dict size $groups] $early_limit]

# Mean offset of some registers
proc group_offset {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [eco_arrival [dict get $::clock_pins $name] $::clock $::corner] - $::mean}]
  }
  expr {$sum / [llength $names]}
}

# Give each group a clock buffer of its own, and a delay cell ahead of it where one is needed
# The buffer is the smallest that keeps the clock pins within 120 ps of transition at tt, which
# leaves room below sign-off's limit of 150 ps for the routed wire. The new net has no parasitics
# yet, so it gets a wire load of 0.3 fF for each micron of its pins' bounding box. The delay cell
# drives only the buffer, and is the one that brings the group nearest the mean.
set wire_cap 0.0003
set slew_limit 0.12
set delay_floor -0.10
eco_snapshot
set buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set delays {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set index 0
dict for {net names} $groups {
  set pins [lmap name $names { dict get $clock_pins $name }]
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set location [list [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]] \
    [ord::dbu_to_microns [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]]
  set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set before [group_offset $names]

  # Choose the buffer
  set buffer [insert_buffer -load_pins $pins -buffer_cell [lindex $buffers end] -location $location \
    -buffer_name port_clock_buffer_${index}_ -net_name port_clock_net_${index}_]
  set_load [expr {$wire_cap * $span}] [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  set chosen ""
  foreach cell $buffers {
    replace_cell $buffer $cell
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { eco_slew $pin typical }]]
    if {$slew <= $slew_limit} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 964 "port_clock_eco: no buffer keeps the clock pins of $net within $slew_limit ns at tt"
  }
  replace_cell $buffer $chosen
  set after [group_offset $names]
  set report [format "%s to %+.3f ns" $chosen $after]

  # Choose the delay cell
  if {$after < $delay_floor} {
    set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
    set delay [insert_buffer -load_pins $buffer_input -buffer_cell [lindex $delays 0] -location $location \
      -buffer_name port_clock_delay_${index}_ -net_name port_clock_delay_net_${index}_]
    set best [list "" $after]
    foreach cell $delays {
      replace_cell $delay $cell
      set offset [group_offset $names]
      if {abs($offset) < abs([lindex $best 1])} {
        set best [list $cell $offset]
      }
    }
    if {[lindex $best 0] eq ""} {
      utl::error FLW 965 "port_clock_eco: no delay cell brings $net nearer the mean"
    }
    replace_cell $delay [lindex $best 0]
    set_dont_touch $delay
    append report [format ", %s to %+.3f ns" {*}$best]
  }
  set_dont_touch $buffer
  puts [format "port_clock_eco: %s, %d registers at %+.3f ns, %s, %.2f ns transition at tt" \
    $net [llength $names] $before $report $slew]
  incr index
}

# Legalise and route the buffers
eco_finish 7_port_clock
orfs_write_db $::env(RESULTS_DIR)/7_port_clock.odb
write_def $::env(RESULTS_DIR)/7_port_clock.def
puts "port_clock_eco: $index groups with a clock buffer of their own"
