# Input hold ECO without a port driver

source [file join [file dirname [info script]] eco_common.tcl]
eco_load $::env(ECO_INPUT_DB) $::env(ECO_SDC)
eco_read_parasitics $::env(ECO_PARASITICS)
set block [ord::get_db_block]
set hold_margin 0.04

# Worst slack of the paths from a port
proc port_slack {port delay corner} {
  set worst ""
  foreach path_end [find_timing_paths -from $port -path_delay $delay -corner $corner -group_path_count 1000 \
      -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Find the inputs that miss the hold margin
# The delivered timing models leave the port driver out, so a sharp edge at the pin must still
# meet hold at ff. The flow repaired hold on estimated wires, which left some scan and lane inputs
# short once extracted. The session loads the fast corner alone, as sign-off times it: with the
# slow corner loaded too, the port budgets count from a register that suits both corners, and
# the scan inputs then showed 0.11 ns more hold than at ff alone.
set short {}
foreach port [all_inputs -no_clocks] {
  set hold [port_slack $port min fast]
  if {$hold ne "" && $hold < $hold_margin} {
    dict set short [get_full_name $port] $hold
  }
}
puts [format "port_hold_eco: %d inputs under %.2f ns of hold at fast without a port driver" [dict size $short] $hold_margin]

# Put a delay cell behind the input buffer of each, the smallest that meets the margin
# The cell stands at the middle of the buffer's loads, so that the buffer keeps driving the long
# wire from the pin. Placed beside the buffer, a buf_1 drove that wire with 1.6 ns of slew. The new
# net has no parasitics yet, so the choice counts pin loads only.
eco_snapshot
set candidates {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__dlygate4sd1_1 sky130_fd_sc_hd__dlygate4sd2_1 \
  sky130_fd_sc_hd__dlygate4sd3_1}
set index 0
dict for {name before} $short {
  set port [get_ports $name]
  set input_buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
  if {[llength $input_buffer] != 1} {
    utl::error FLW 962 "port_hold_eco: $name drives [llength $input_buffer] cells, not one input buffer"
  }
  set output [get_pins -of_objects $input_buffer -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  set x_sum 0.0
  set y_sum 0.0
  foreach load $loads {
    set box [[[sta::sta_to_db_pin $load] getInst] getBBox]
    set x_sum [expr {$x_sum + ([$box xMin] + [$box xMax]) / 2.0}]
    set y_sum [expr {$y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set location [list [ord::dbu_to_microns [expr {round($x_sum / [llength $loads])}]] \
    [ord::dbu_to_microns [expr {round($y_sum / [llength $loads])}]]]
  set delay_cell [insert_buffer -load_pins $loads -buffer_cell [lindex $candidates 0] -location $location \
    -buffer_name port_hold_delay_${index}_ -net_name port_hold_net_${index}_]
  set chosen ""
  foreach cell $candidates {
    replace_cell $delay_cell $cell
    set hold [port_slack $port min fast]
    if {$hold >= $hold_margin} {
      set chosen $cell
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 963 "port_hold_eco: no delay cell gives $name $hold_margin ns of hold"
  }
  puts [format "port_hold_eco: %s from %+.3f ns, %s gives hold %+.3f ns at fast" $name $before $chosen $hold]
  set_dont_touch $delay_cell
  incr index
}

# Repair the register paths that miss hold at fast on the extracted wires
# Hold is repaired before routing on estimated wires. With the clock nets above the leaves on met4
# and met5, the routed clock moved one write unit path to 4 ps short at fast, which no step
# before routing could see.
set register_margin 0.02
set register_hold [worst_slack -min]
if {$register_hold < $register_margin} {
  repair_timing -hold -hold_margin $register_margin
}
puts [format "port_hold_eco: register hold %+.3f ns at fast before repair, %+.3f ns after" $register_hold \
  [worst_slack -min]]

# Legalise and route the delay cells
eco_finish 7_port_hold
orfs_write_db $::env(RESULTS_DIR)/7_port_hold.odb
write_def $::env(RESULTS_DIR)/7_port_hold.def
puts "port_hold_eco: $index delay cells added"
