# sky130hd derates

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM macros
# The kit's SRAM macros have a typical view only, so their delays carry 10% of derate. In a block
# without them the pattern matches nothing and no derate is set.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells -quiet */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells -quiet */sky130_sram_*]
