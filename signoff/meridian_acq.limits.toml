# Meridian-ACQ sign-off limits, from the block implementation specification
kind = "block"
kit = "sky130hd"

# Planned size: a ceiling of twice the specification's estimate of 40,000 cells
cells = 80000

# Targets are at ss, 1.60 V, 100 C with OCV; hold also at ff
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met5"

# IR analysis assumes 10 mW for each SRAM macro
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 10.0

# Clocks: core 87.5 MHz, ring 20 MHz, scan shift 20 MHz; setup uncertainty 3% of the period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.343]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets in functional mode
[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = "trig_*"
modes = ["func"]
output_ns = [0.0, 5.7]

[[timing.port]]
name = "ts_*"
modes = ["func"]
output_ns = [0.0, 5.7]

[[timing.port]]
name = "rd_*"
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 20.0]

# Drive and load at every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# Full rate: 32 samples every core cycle, measured by the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 32.0

# Outline fixed at RTL freeze: 45% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 6150000.0

# Trigger flag and coarse position at the north edge, in core cycles after the latest lane's word
[[goal]]
figure = "bench_trigger_latency_cycles"
max = 12.0
