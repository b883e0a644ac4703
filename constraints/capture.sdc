# Scan capture mode

# Core clock from the tester
create_clock -name core_clk -period 50.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.5 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Ring clock from the tester
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Test mode on: the reset pins bypass their synchronizers and reach every flop directly.
set_case_analysis 1 [get_ports test_mode]
# Scan enable off: every scan flop loads its data input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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

# Core-side pins, 20 ns from the tester
set core_inputs [get_ports {lane_data* rd_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {trig_* ts_* rd_valid rd_data* rd_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 20.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 20.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ring-side pins, 20 ns from the tester
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[8]}]
set_input_delay {*}$ring_outside -max 20.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 20.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Asynchronous resets
# With the synchronizers bypassed, each reset pin drives the clear of every flop in its domain. Bound that tree by the tester period, and drop hold because assertion is asynchronous and the tester changes reset only while the clocks are stopped.
set_max_delay -ignore_clock_latency 50.0 -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Crossings between core and ring
# Each capture pulse goes to one domain only, so the data that it takes from the other domain was launched at least one tester period earlier. Bound each crossing by that period.
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No capture edge of one domain meets a launch of the other, and at the last shift edge, which both share, every flop takes its scan input. No hold relation exists between the domains.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
