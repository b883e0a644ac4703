# Meridian-ACQ sign-off settings

# Speed grade
# The 2.8 GS/s grade of the specification is the default. Pass -D grade=_3g2 to judge the same
# layout at the 3.2 GS/s grade: its own name and record, and the functional constraints at a core
# period of 10 ns. Its power run must then clock the workload at 10 ns too, with
# -D "power_run=test=workload +period_ns=10.000". The block's configuration and every metal-only
# ECO's include these settings.
[vars]
grade = ""
power_run = "test=workload"

# SRAM banks
# The flow reads a run-time copy of the LEF with an antenna gate area on every input pin, so that
# nets into the macro are repaired. Sign-off must compare the layout against that same copy.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func$grade.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Clocks in capture mode
# The locked limits name only the functional and shift modes. The tester gives capture the
# clock of shift mode, so both clocks get its period and uncertainty.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["*u_sram/addr0", "*u_sram/addr1", "*u_sram/wmask0"]
reason = "The macro's Liberty asks for 0.04 ns of transition on these pins, which no cell of the kit can drive. Both SDCs hold them to 0.75 ns instead."

# Port budgets of the scan ports in functional mode
# Scan ports carry nothing while scan_en is held at 0, yet the SDC gives them delays so that
# they stay constrained. Chains 0 to 7 sit in the lane slots of the south edge and take the
# lanes' input and the trigger outputs' budget. Chain 8 takes the ring's on the west edge.
[[timing.port]]
name = "scan_in[8]"
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out[8]"
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.7]

# Port budgets in the scan modes
# The locked limits give the scan modes no port budget. The tester drives and samples every
# pin 20 ns from its 50 ns clock in shift and in capture, as the ring does in functional
# mode, so this entry only adds a budget where the locked "*" entry has none.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Flops are swapped for scan flops after the floorplan and stitched into chains after global placement, so only the layout has the chains."

# Power
# The feed points are the ends of the met4 and met5 straps on the die edges. They are generated:
# flow/feed_points.tcl writes them to build/flow/power_sources.toml, and scripts/power_sources.py
# copies them here.
[power]
mode = "func"
workload = "$power_run"
sources.VPWR = [
  ["met4", 51.520, 0.800], ["met4", 51.520, 1437.250], ["met4", 106.720, 0.800], ["met4", 106.720, 1437.250],
  ["met4", 161.920, 0.800], ["met4", 161.920, 1437.250], ["met4", 217.120, 0.800], ["met4", 217.120, 1437.250],
  ["met4", 272.320, 0.800], ["met4", 272.320, 1437.250], ["met4", 327.520, 0.800], ["met4", 327.520, 1437.250],
  ["met4", 382.720, 0.800], ["met4", 382.720, 1437.250], ["met4", 437.920, 0.800], ["met4", 437.920, 1437.250],
  ["met4", 493.120, 0.800], ["met4", 493.120, 1437.250], ["met4", 548.320, 0.800], ["met4", 548.320, 1437.250],
  ["met4", 603.520, 0.800], ["met4", 603.520, 1437.250], ["met4", 658.720, 0.800], ["met4", 658.720, 1437.250],
  ["met4", 713.920, 0.800], ["met4", 713.920, 1437.250], ["met4", 769.120, 0.800], ["met4", 769.120, 1437.250],
  ["met4", 824.320, 0.800], ["met4", 824.320, 1437.250], ["met4", 879.520, 0.800], ["met4", 879.520, 1437.250],
  ["met4", 934.720, 0.800], ["met4", 934.720, 1437.250], ["met4", 989.920, 0.800], ["met4", 989.920, 1437.250],
  ["met4", 1045.120, 0.800], ["met4", 1045.120, 1437.250], ["met4", 1100.320, 0.800], ["met4", 1100.320, 1437.250],
  ["met4", 1155.520, 0.800], ["met4", 1155.520, 1437.250], ["met4", 1210.720, 0.800], ["met4", 1210.720, 1437.250],
  ["met4", 1265.920, 0.800], ["met4", 1265.920, 1437.250], ["met4", 1321.120, 0.800], ["met4", 1321.120, 1437.250],
  ["met4", 1376.320, 0.800], ["met4", 1376.320, 1437.250], ["met4", 1431.520, 0.800], ["met4", 1431.520, 1437.250],
  ["met4", 1486.720, 0.800], ["met4", 1486.720, 1437.250], ["met4", 1541.920, 0.800], ["met4", 1541.920, 1437.250],
  ["met4", 1597.120, 0.800], ["met4", 1597.120, 1437.250], ["met4", 1652.320, 0.800], ["met4", 1652.320, 1437.250],
  ["met4", 1707.520, 0.800], ["met4", 1707.520, 1437.250], ["met4", 1762.720, 0.800], ["met4", 1762.720, 1437.250],
  ["met4", 1817.920, 0.800], ["met4", 1817.920, 1437.250], ["met4", 1873.120, 0.800], ["met4", 1873.120, 1437.250],
  ["met4", 1928.320, 0.800], ["met4", 1928.320, 1437.250], ["met4", 1983.520, 0.800], ["met4", 1983.520, 1437.250],
  ["met4", 2038.720, 0.800], ["met4", 2038.720, 1437.250], ["met4", 2093.920, 0.800], ["met4", 2093.920, 1437.250],
  ["met4", 2149.120, 0.800], ["met4", 2149.120, 1437.250], ["met4", 2204.320, 0.800], ["met4", 2204.320, 1437.250],
  ["met4", 2259.520, 0.800], ["met4", 2259.520, 1437.250], ["met4", 2314.720, 0.800], ["met4", 2314.720, 1437.250],
  ["met4", 2369.920, 0.800], ["met4", 2369.920, 1437.250], ["met4", 2425.120, 0.800], ["met4", 2425.120, 1437.250],
  ["met4", 2480.320, 0.800], ["met4", 2480.320, 1437.250], ["met4", 2535.520, 0.800], ["met4", 2535.520, 1437.250],
  ["met4", 2590.720, 0.800], ["met4", 2590.720, 1437.250], ["met4", 2645.920, 0.800], ["met4", 2645.920, 1437.250],
  ["met4", 2701.120, 0.800], ["met4", 2701.120, 1437.250], ["met4", 2756.320, 0.800], ["met4", 2756.320, 1437.250],
  ["met4", 2811.520, 0.800], ["met4", 2811.520, 1437.250], ["met4", 2866.720, 0.800], ["met4", 2866.720, 1437.250],
  ["met4", 2921.920, 0.800], ["met4", 2921.920, 1437.250], ["met4", 2977.120, 0.800], ["met4", 2977.120, 1437.250],
  ["met4", 3032.320, 0.800], ["met4", 3032.320, 1437.250], ["met4", 3087.520, 0.800], ["met4", 3087.520, 1437.250],
  ["met4", 3142.720, 0.800], ["met4", 3142.720, 1437.250], ["met4", 3197.920, 0.800], ["met4", 3197.920, 1437.250],
  ["met4", 3253.120, 0.800], ["met4", 3253.120, 1437.250], ["met4", 3308.320, 0.800], ["met4", 3308.320, 1437.250],
  ["met4", 3363.520, 0.800], ["met4", 3363.520, 1437.250], ["met4", 3418.720, 0.800], ["met4", 3418.720, 1437.250],
  ["met4", 3473.920, 0.800], ["met4", 3473.920, 1437.250], ["met4", 3529.120, 0.800], ["met4", 3529.120, 1437.250],
  ["met4", 3584.320, 0.800], ["met4", 3584.320, 1437.250], ["met4", 3639.520, 0.800], ["met4", 3639.520, 1437.250],
  ["met4", 3694.720, 0.800], ["met4", 3694.720, 1437.250], ["met4", 3749.920, 0.800], ["met4", 3749.920, 1437.250],
  ["met4", 3805.120, 0.800], ["met4", 3805.120, 1437.250], ["met4", 3860.320, 0.800], ["met4", 3860.320, 1437.250],
  ["met4", 3915.520, 0.800], ["met4", 3915.520, 1437.250], ["met4", 3970.720, 0.800], ["met4", 3970.720, 1437.250],
  ["met4", 4025.920, 0.800], ["met4", 4025.920, 1437.250], ["met4", 4081.120, 0.800], ["met4", 4081.120, 1437.250],
  ["met4", 4136.320, 0.800], ["met4", 4136.320, 1437.250], ["met4", 4191.520, 0.800], ["met4", 4191.520, 1437.250],
  ["met4", 4246.720, 0.800], ["met4", 4246.720, 1437.250], ["met5", 0.800, 52.280], ["met5", 0.800, 107.480],
  ["met5", 0.800, 162.680], ["met5", 0.800, 217.880], ["met5", 0.800, 273.080], ["met5", 0.800, 328.280],
  ["met5", 0.800, 383.480], ["met5", 0.800, 438.680], ["met5", 0.800, 493.880], ["met5", 0.800, 549.080],
  ["met5", 0.800, 604.280], ["met5", 0.800, 659.480], ["met5", 0.800, 714.680], ["met5", 0.800, 769.880],
  ["met5", 0.800, 825.080], ["met5", 0.800, 880.280], ["met5", 0.800, 935.480], ["met5", 0.800, 990.680],
  ["met5", 0.800, 1045.880], ["met5", 0.800, 1101.080], ["met5", 0.800, 1156.280], ["met5", 0.800, 1211.480],
  ["met5", 0.800, 1266.680], ["met5", 0.800, 1321.880], ["met5", 0.800, 1377.080], ["met5", 4273.770, 52.280],
  ["met5", 4273.770, 107.480], ["met5", 4273.770, 162.680], ["met5", 4273.770, 217.880], ["met5", 4273.770, 273.080],
  ["met5", 4273.770, 328.280], ["met5", 4273.770, 383.480], ["met5", 4273.770, 438.680], ["met5", 4273.770, 493.880],
  ["met5", 4273.770, 549.080], ["met5", 4273.770, 604.280], ["met5", 4273.770, 659.480], ["met5", 4273.770, 714.680],
  ["met5", 4273.770, 769.880], ["met5", 4273.770, 825.080], ["met5", 4273.770, 880.280], ["met5", 4273.770, 935.480],
  ["met5", 4273.770, 990.680], ["met5", 4273.770, 1045.880], ["met5", 4273.770, 1101.080], ["met5", 4273.770, 1156.280],
  ["met5", 4273.770, 1211.480], ["met5", 4273.770, 1266.680], ["met5", 4273.770, 1321.880], ["met5", 4273.770, 1377.080],
]
sources.VGND = [
  ["met4", 23.920, 0.800], ["met4", 23.920, 1437.250], ["met4", 79.120, 0.800], ["met4", 79.120, 1437.250],
  ["met4", 134.320, 0.800], ["met4", 134.320, 1437.250], ["met4", 189.520, 0.800], ["met4", 189.520, 1437.250],
  ["met4", 244.720, 0.800], ["met4", 244.720, 1437.250], ["met4", 299.920, 0.800], ["met4", 299.920, 1437.250],
  ["met4", 355.120, 0.800], ["met4", 355.120, 1437.250], ["met4", 410.320, 0.800], ["met4", 410.320, 1437.250],
  ["met4", 465.520, 0.800], ["met4", 465.520, 1437.250], ["met4", 520.720, 0.800], ["met4", 520.720, 1437.250],
  ["met4", 575.920, 0.800], ["met4", 575.920, 1437.250], ["met4", 631.120, 0.800], ["met4", 631.120, 1437.250],
  ["met4", 686.320, 0.800], ["met4", 686.320, 1437.250], ["met4", 741.520, 0.800], ["met4", 741.520, 1437.250],
  ["met4", 796.720, 0.800], ["met4", 796.720, 1437.250], ["met4", 851.920, 0.800], ["met4", 851.920, 1437.250],
  ["met4", 907.120, 0.800], ["met4", 907.120, 1437.250], ["met4", 962.320, 0.800], ["met4", 962.320, 1437.250],
  ["met4", 1017.520, 0.800], ["met4", 1017.520, 1437.250], ["met4", 1072.720, 0.800], ["met4", 1072.720, 1437.250],
  ["met4", 1127.920, 0.800], ["met4", 1127.920, 1437.250], ["met4", 1183.120, 0.800], ["met4", 1183.120, 1437.250],
  ["met4", 1238.320, 0.800], ["met4", 1238.320, 1437.250], ["met4", 1293.520, 0.800], ["met4", 1293.520, 1437.250],
  ["met4", 1348.720, 0.800], ["met4", 1348.720, 1437.250], ["met4", 1403.920, 0.800], ["met4", 1403.920, 1437.250],
  ["met4", 1459.120, 0.800], ["met4", 1459.120, 1437.250], ["met4", 1514.320, 0.800], ["met4", 1514.320, 1437.250],
  ["met4", 1569.520, 0.800], ["met4", 1569.520, 1437.250], ["met4", 1624.720, 0.800], ["met4", 1624.720, 1437.250],
  ["met4", 1679.920, 0.800], ["met4", 1679.920, 1437.250], ["met4", 1735.120, 0.800], ["met4", 1735.120, 1437.250],
  ["met4", 1790.320, 0.800], ["met4", 1790.320, 1437.250], ["met4", 1845.520, 0.800], ["met4", 1845.520, 1437.250],
  ["met4", 1900.720, 0.800], ["met4", 1900.720, 1437.250], ["met4", 1955.920, 0.800], ["met4", 1955.920, 1437.250],
  ["met4", 2011.120, 0.800], ["met4", 2011.120, 1437.250], ["met4", 2066.320, 0.800], ["met4", 2066.320, 1437.250],
  ["met4", 2121.520, 0.800], ["met4", 2121.520, 1437.250], ["met4", 2176.720, 0.800], ["met4", 2176.720, 1437.250],
  ["met4", 2231.920, 0.800], ["met4", 2231.920, 1437.250], ["met4", 2287.120, 0.800], ["met4", 2287.120, 1437.250],
  ["met4", 2342.320, 0.800], ["met4", 2342.320, 1437.250], ["met4", 2397.520, 0.800], ["met4", 2397.520, 1437.250],
  ["met4", 2452.720, 0.800], ["met4", 2452.720, 1437.250], ["met4", 2507.920, 0.800], ["met4", 2507.920, 1437.250],
  ["met4", 2563.120, 0.800], ["met4", 2563.120, 1437.250], ["met4", 2618.320, 0.800], ["met4", 2618.320, 1437.250],
  ["met4", 2673.520, 0.800], ["met4", 2673.520, 1437.250], ["met4", 2728.720, 0.800], ["met4", 2728.720, 1437.250],
  ["met4", 2783.920, 0.800], ["met4", 2783.920, 1437.250], ["met4", 2839.120, 0.800], ["met4", 2839.120, 1437.250],
  ["met4", 2894.320, 0.800], ["met4", 2894.320, 1437.250], ["met4", 2949.520, 0.800], ["met4", 2949.520, 1437.250],
  ["met4", 3004.720, 0.800], ["met4", 3004.720, 1437.250], ["met4", 3059.920, 0.800], ["met4", 3059.920, 1437.250],
  ["met4", 3115.120, 0.800], ["met4", 3115.120, 1437.250], ["met4", 3170.320, 0.800], ["met4", 3170.320, 1437.250],
  ["met4", 3225.520, 0.800], ["met4", 3225.520, 1437.250], ["met4", 3280.720, 0.800], ["met4", 3280.720, 1437.250],
  ["met4", 3335.920, 0.800], ["met4", 3335.920, 1437.250], ["met4", 3391.120, 0.800], ["met4", 3391.120, 1437.250],
  ["met4", 3446.320, 0.800], ["met4", 3446.320, 1437.250], ["met4", 3501.520, 0.800], ["met4", 3501.520, 1437.250],
  ["met4", 3556.720, 0.800], ["met4", 3556.720, 1437.250], ["met4", 3611.920, 0.800], ["met4", 3611.920, 1437.250],
  ["met4", 3667.120, 0.800], ["met4", 3667.120, 1437.250], ["met4", 3722.320, 0.800], ["met4", 3722.320, 1437.250],
  ["met4", 3777.520, 0.800], ["met4", 3777.520, 1437.250], ["met4", 3832.720, 0.800], ["met4", 3832.720, 1437.250],
  ["met4", 3887.920, 0.800], ["met4", 3887.920, 1437.250], ["met4", 3943.120, 0.800], ["met4", 3943.120, 1437.250],
  ["met4", 3998.320, 0.800], ["met4", 3998.320, 1437.250], ["met4", 4053.520, 0.800], ["met4", 4053.520, 1437.250],
  ["met4", 4108.720, 0.800], ["met4", 4108.720, 1437.250], ["met4", 4163.920, 0.800], ["met4", 4163.920, 1437.250],
  ["met4", 4219.120, 0.800], ["met4", 4219.120, 1437.250], ["met5", 0.800, 24.680], ["met5", 0.800, 79.880],
  ["met5", 0.800, 135.080], ["met5", 0.800, 190.280], ["met5", 0.800, 245.480], ["met5", 0.800, 300.680],
  ["met5", 0.800, 355.880], ["met5", 0.800, 411.080], ["met5", 0.800, 466.280], ["met5", 0.800, 521.480],
  ["met5", 0.800, 576.680], ["met5", 0.800, 631.880], ["met5", 0.800, 687.080], ["met5", 0.800, 742.280],
  ["met5", 0.800, 797.480], ["met5", 0.800, 852.680], ["met5", 0.800, 907.880], ["met5", 0.800, 963.080],
  ["met5", 0.800, 1018.280], ["met5", 0.800, 1073.480], ["met5", 0.800, 1128.680], ["met5", 0.800, 1183.880],
  ["met5", 0.800, 1239.080], ["met5", 0.800, 1294.280], ["met5", 0.800, 1349.480], ["met5", 0.800, 1404.680],
  ["met5", 4273.770, 24.680], ["met5", 4273.770, 79.880], ["met5", 4273.770, 135.080], ["met5", 4273.770, 190.280],
  ["met5", 4273.770, 245.480], ["met5", 4273.770, 300.680], ["met5", 4273.770, 355.880], ["met5", 4273.770, 411.080],
  ["met5", 4273.770, 466.280], ["met5", 4273.770, 521.480], ["met5", 4273.770, 576.680], ["met5", 4273.770, 631.880],
  ["met5", 4273.770, 687.080], ["met5", 4273.770, 742.280], ["met5", 4273.770, 797.480], ["met5", 4273.770, 852.680],
  ["met5", 4273.770, 907.880], ["met5", 4273.770, 963.080], ["met5", 4273.770, 1018.280], ["met5", 4273.770, 1073.480],
  ["met5", 4273.770, 1128.680], ["met5", 4273.770, 1183.880], ["met5", 4273.770, 1239.080], ["met5", 4273.770, 1294.280],
  ["met5", 4273.770, 1349.480], ["met5", 4273.770, 1404.680],
]

# Reset pins
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_first", "u_core_reset_sync.u_second"]
reason = "The core reset pin clears only its reset synchronizer, which releases the core domain two core_clk edges later."

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_first", "u_ring_reset_sync.u_second"]
reason = "The ring reset pin clears only its reset synchronizer, which releases the ring domain two ring_clk edges later."

# Reset bypass in test mode
[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "ring_rst_n"]
reason = "With test_mode at 1 each reset pin bypasses its synchronizer and clears its domain directly, so the tester controls reset while the clocks are stopped."

# Handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_config.command_request", "u_config.acknowledge", "u_config.configuration_wanted", "u_config.reload_answer", "u_config.reload", "u_status.snapshot_request", "u_status.snapshot_acknowledge", "u_status.core_running"]
reason = "Request and acknowledge of the apply and snapshot handshakes, the core's request for a fresh configuration after its reset with the ring side's answer, the core's reload and out-of-reset levels are single-bit levels, each through a two-flop synchronizer."

# Apply image into the shadow set
[[crossing]]
scheme = "qualified"
from = ["u_config.image_settings", "u_config.image_command"]
to = ["u_config.shadow_settings", "u_config.shadow_command"]
reason = "The apply image holds still while the command request is high. The core loads it through a clock gate that the synchronized request enables, and commits it only if that request is still high two cycles later."

# Status snapshot into the ring view
[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot"]
to = ["u_status.view"]
reason = "The core captures the snapshot only on the rise of a synchronized request and then raises its acknowledge. The ring side copies it on the synchronized acknowledge, before it raises the next request."
