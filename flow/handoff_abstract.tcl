# Hand-off abstract

if {![file exists $::env(HANDOFF_DB)]} {
  error "handoff_abstract: missing HANDOFF_DB $::env(HANDOFF_DB)"
}
set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_DB)

# Block every layer that the block uses over the whole die
# Every layer from met1 to met5 carries wires across the strip, so the top routes over none.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "handoff_abstract: wrote $::env(HANDOFF_LEF)"
