# Extraction of the routed design

# Read the routed design
# The kit's nominal technology LEF gives the cut layers their resistance, which the flow's has not.
read_lef $::env(EXTRACT_TECH_LEF)
read_lef $::env(EXTRACT_CELL_LEF)
foreach lef $::env(EXTRACT_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Extract each corner with the kit's rules
set name [expr {[info exists ::env(EXTRACT_NAME)] ? $::env(EXTRACT_NAME) : "final"}]
foreach {corner rules} $::env(EXTRACT_CORNERS) {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $rules
  write_spef $::env(EXTRACT_DIR)/${name}_$corner.spef
  puts "extract: $corner with [file tail $rules]"
}
