# Hand-off parasitics

foreach name {HANDOFF_DB HANDOFF_RULES} {
  if {![file exists $::env($name)]} {
    error "handoff_spef: missing $name $::env($name)"
  }
}
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)

# Extract the routed block with the corner's rules
puts "handoff_spef: extracting $::env(HANDOFF_CORNER) with [file tail $::env(HANDOFF_RULES)]"
define_process_corner -ext_model_index 0 $::env(HANDOFF_CORNER)
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)

write_spef $::env(HANDOFF_SPEF)
puts "handoff_spef: wrote $::env(HANDOFF_SPEF)"
