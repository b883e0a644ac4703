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

puts "handoff_timing: writing the $::env(HANDOFF_CORNER) model"
write_timing_model -library_name meridian_acq_$::env(HANDOFF_CORNER) -cell_name meridian_acq $::env(HANDOFF_MODEL)
puts "handoff_timing: wrote $::env(HANDOFF_MODEL)"
