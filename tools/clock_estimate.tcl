# Clock tree estimate

# Price wires as the extraction rules foretell
# Priced on the layer RC alone, the long clock nets came out a fifth under OpenRCX after routing,
# while short and cell-bound branches did not, so the tree was balanced on delays it does not get.
proc ::clock_estimate_begin {rules} {
  if {![file exists $rules]} {
    utl::error FLW 952 "clock_estimate: no extraction rules $rules"
  }
  set_extraction_rules_file $rules
  puts "clock_estimate: estimates follow [file tail $rules]"
}

# Keep the rules for timing repair
# The default estimate model keeps following the extraction rules once they are read, so repair
# after the tree prices wires as the tree step did. Timed on the layer RC alone, a tree stage read
# 0.25 ns more setup slack at 10 ns than on the rules.
proc ::clock_estimate_end {} {
  set_estimate_model forecast
  puts "clock_estimate: repair estimates follow the extraction rules too"
}
