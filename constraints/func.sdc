# Functional mode

# Core clock
create_clock -name core_clk -period 11.428 [get_ports core_clk]
set_clock_uncertainty -setup 0.343 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Test mode off: both reset synchronizers are in the reset path.
set_case_analysis 0 [get_ports test_mode]
# The layout flow sets FLOW_SCAN_FREE and leaves scan_en free, so that the scan enable net gets
# buffered to the slew limit and shift paths get hold repair.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  # Scan enable off: every scan flop loads its data input and every clock gate follows its enable.
  set_case_analysis 0 [get_ports scan_en]
}

# Port drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# On-chip variation and SRAM derates of the flow kit
# The path is taken from the project's root, where every tool reads this file.
source flow_kit/derates.tcl

# Transition limit
# The address and mask pins of the SRAM lose their 0.04 ns limit in the run-time view, which no cell can meet. Hold them, with every other net, to 0.75 ns.
set_max_transition 0.75 [current_design]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Lanes
set_input_delay {*}$core_outside -max 4.6 [get_ports lane_data*]
set_input_delay {*}$core_outside -min 0.0 [get_ports lane_data*]

# Trigger and timestamp
set_output_delay {*}$core_outside -max 5.7 [get_ports {trig_* ts_*}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {trig_* ts_*}]

# Readout
set_input_delay {*}$core_outside -max 5.1 [get_ports rd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rd_ready]
set_output_delay {*}$core_outside -max 5.1 [get_ports {rd_valid rd_data* rd_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rd_valid rd_data* rd_last}]

# Ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# Scan ports, core chains on the south edge
set_input_delay {*}$core_outside -max 4.6 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 5.7 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# Scan ports, ring chain on the west edge
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[8]}]

# Asynchronous resets
# Each reset pin feeds only its reset synchronizer, whose release is timed inside the block. Bound the wire by the core period, and drop hold because assertion is asynchronous.
set_max_delay -ignore_clock_latency 11.428 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core and ring
# The domains meet only at two-flop synchronizers and at words that a handshake holds still. Bound each crossing by the core period, the shorter of the two, so that the synchronizer's settling time is kept.
set_max_delay -ignore_clock_latency 11.428 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 11.428 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
