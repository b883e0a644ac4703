# Hand-off timing model

foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC} {
  if {![file exists $::env($name)]} {
    error "handoff_timing: missing $name $::env($name)"
  }
}
foreach library $::env(HANDOFF_LIBERTY) {
  if {![file exists $library]} {
    error "handoff_timing: missing Liberty $library"
  }
}
set_thread_count $::env(HANDOFF_THREADS)

# Load one corner only
# With several corners loaded, every model takes the slow corner's clock-to-output.
foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Read the functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# List the ports whose arcs reach an SRAM, whose view is typical only
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
set macro_pins [get_pins -of_objects $macros -filter "direction == input"]
set sram_ports {}
foreach port [all_inputs] {
  if {![llength [get_clocks -quiet [get_full_name $port]]] && [llength [find_timing_paths -from $port -to $macro_pins \
      -path_delay min_max -group_path_count 1]]} {
    lappend sram_ports [get_full_name $port]
  }
}
foreach port [all_outputs] {
  if {[llength [find_timing_paths -from $macros -to $port -path_delay min_max -group_path_count 1]]} {
    lappend sram_ports [get_full_name $port]
  }
}
set stream [open $::env(HANDOFF_SRAM_PORTS) w]
puts $stream [join [lsort -dictionary $sram_ports] \n]
close $stream
puts "handoff_timing: [llength $sram_ports] ports have arcs that reach an SRAM"

puts "handoff_timing: writing the $::env(HANDOFF_CORNER) model"
write_timing_model -library_name meridian_acq_$::env(HANDOFF_CORNER) -cell_name meridian_acq $::env(HANDOFF_MODEL)
puts "handoff_timing: wrote $::env(HANDOFF_MODEL)"
