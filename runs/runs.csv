run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
001,synthesis,+2.673,0,,,,2707043,depth 8; first full RTL; timed without wires at ss
001,synthesis,+0.104,0,,,,2717228,depth 4 after timing fixes; synthesis wire estimate
002,cts,+0.736,0,+0.100,,,,"taps by name (-clk_nets); port registers -1.554 to +0.316 ns at ss; clock report FAIL"
002,cts,+1.336,0,+0.100,,,,"whole-network tree, taps balanced by pads; tap spread 0.009 ns; port registers -0.157 to +0.119 ns at ss"
003,grt,,,,2290,,,"density 0.5; adjustments 0.45/0.35/0.10; crossbar area"
003,grt,,,,2,,,"density 0.5, one site of padding; adjustments 0.20/0.20/0; none over the tracks"
004,route,+0.544,0,+0.070,0,0,2944220,"extracted; 11 slew violations (SRAM data pins, trunk)"
004,route,+1.050,0,+0.096,2,0,2923703,"extracted; 0 antenna and 0 limit violations; port registers -0.169 to +0.159 ns at ss"
005,eco,+1.084,0,+0.161,,0,,"hold margin 0.12 ns: 1131 hold buffers, 2319 nets routed again"
004,route,+0.903,0,+0.069,2,0,2923653,"after the scan stitch change; 0 antenna and 0 limit violations; port registers -0.192 to +0.101 ns at ss"
004,route,+1.390,0,+0.118,0,0,2881495,"40,342-cell netlist; 0 antenna and 0 limit violations; placement WNS +1.238; port registers -0.186 to +0.157 ns at ss"
006,rc,,,,,,,"flow's global-route estimate, two neighbours: 451 of 500 nets outside 10% (median +28.4%), 62 of 100 paths outside 5% (median +5.5%)"
006,rc,,,,,0,,"one neighbour, block rebuilt: 234 of 500 nets outside 10% (median -1.9%), 0 of 100 paths outside 5% (median +0.5%, worst +2.7%)"
007,place,+1.238,0,,4,,2856805,"no regions; lanes drawn to the middle; end taps 121 and 21 sinks; global route 5.01 m"
007,place,+1.332,0,,12,,,"lane regions 130 um high, released before repair; global route 5.38 m; seed 2: +1.219, 28"
007,place,+1.489,0,,7,,,"lane and capture-register regions; global route 5.45 m"
007,place,+1.077,0,,22,,,"lane, write and capture-register regions; global route 5.71 m; seed 2: +1.361, 17"
007,place,+0.937,0,,25,,,"as above with crossbar and decimator in the middle third; global route 6.19 m"
007,route,+1.318,0,+0.126,11,0,2891881,"lane and capture-register regions with a reset tree; wire 4.24 m; recovery +2.59; port registers -0.305 to +0.194 ns at ss, FAIL; withdrawn"
008,signoff,+1.455,0,+0.106,0,0,2881495,"first full sign-off on run 004: FAIL on crossings (stale row), electrical (268 scan_en pins over slew), record; DRC and LVS pass; IR 0.80%"
008,route,+0.906,0,+0.106,0,0,2893081,"scan_en free in the flow, outline fixed; 58,601 cells; placement +1.540"
009,rc,,,,,,,"set-up as is, extraction with via resistance: 236 of 500 nets outside 10% (median -3.4%), 0 of 100 paths outside 5% (median +1.8%, worst +4.0%)"
009,route,+0.896,0,+0.112,218,0,2892236,"global route met1 and met2 at 0.5: 213 of 500 nets outside 10% (median -0.4%), 0 of 100 paths (worst +4.5%); not adopted"
009,route,+1.138,0,+0.110,5782,0,2892714,"met1 0.5, met2 0.6, met3 0.3: 208 of 500 nets (median +0.6%), 1 of 100 paths (worst +14.0%); not adopted"
009,route,+1.104,0,+0.106,1,0,2891634,"estimate forecast from the rules: 171 of 500 nets (median -3.9%), 3 of 100 paths (worst +5.6%); not adopted"
009,route,+1.240,0,+0.098,220,0,2892643,"forecast with met1 and met2 at 0.5: 168 of 500 nets (median -1.4%), 4 of 100 paths (worst +16.3%); not adopted"
010,signoff,+1.233,0,+0.091,0,0,2893081,"SIGNOFF PASS on the layout of 7cce8aa, 29 checks; IR 0.81% VPWR, 0.76% VGND; power 203 mW"
011,route,+1.177,0,+0.076,1,0,2888803,"port register step at 0.15 ns, measured with each corner on its own RC set: 1 clock buffer; port registers -0.269 to +0.134 ns at ss; not adopted"
011,route,+1.265,0,+0.067,2,0,2890009,"step at 0.10 ns with one RC set while measuring: 30 clkbuf_4 before 153 port registers; port registers -0.164 to +0.252 ns at ss, -0.054 to +0.107 at ff; 3 slew violations on test_mode; not adopted"
012,signoff,+1.236,0,+0.040,0,0,2888829,"make signoff from a clean checkout of fb01ae7: SIGNOFF PASS, 28 checks; own checks pass but the RC correlation"
013,signoff,+1.649,0,+0.068,0,0,2902516,"make signoff from a clean checkout of ecda3dd after the second review's RTL change: SIGNOFF PASS, 29 checks; own checks pass but the RC correlation (253 of 500 nets, 2 of 100 paths)"
015,rc,,,,1,0,,"run 013 layout: 253 of 500 nets (median -2.8%) and 2 of 100 paths (+6.7%) at max; 320 nets (median -10.8%) and 52 paths at min; 57 nets half on met5 over an SRAM, all outside"
015,route,+1.619,0,+0.092,16,0,2901987,"A, met5 kept clear over the SRAMs: 229 nets, 1 path (+9.4%) at max; 323 nets, 56 paths at min"
015,route,+0.816,0,+0.075,21,0,,"B, A and twice the spacing on 1,194 nets of 400 um or more: 261 nets, 2 paths (+9.0%); 4 limit violations; not adopted"
015,route,+1.605,0,+0.093,2166,0,,"C, A and global-route adjustments 0.5 on met1 and met2: 210 nets, 14 paths; not adopted"
015,route,+1.615,0,+0.092,152,0,,"D, A and adjustments 0.35: 223 nets, 6 paths; not adopted"
015,route,+1.144,0,+0.067,1,0,,"E, A and the over-the-layer-below rule with 1.4 neighbours for every set: 212 nets, 1 path (+5.7%) at max; 182 nets at min; placement +1.090 misses its margin; not adopted"
015,route,+1.292,0,+0.068,16,0,2898148,"F, A and that rule for the min set alone, timed on OpenRCX: 226 nets, 2 paths (+5.2%) at max; 179 nets (median -4.4%), 42 paths at min; adopted"
016,route,+1.647,0,+0.068,1,0,2902516,"run 013 layout timed on OpenRCX in place of the router's extraction: lane 0 input register -0.408 ns at ss, as sign-off; 78 port registers beyond 300 ps"
014,route,+1.626,0,+0.085,,0,2902516,"flow kit split at f8ad000: netlist, placed and final DEF md5 equal before and after; reports, stage margins and RC correlation (253 of 500 nets, 2 of 100 paths) unchanged"
014,signoff,+1.332,0,+0.068,,0,2898148,"split rebased onto 64d6a06: layout md5 equal to a build of 64d6a06; SIGNOFF FAIL on record alone (setup slack 1.332 against 1.649 recorded in run 013); CI 8 passed, 0 failed"
017,signoff,+1.332,0,+0.068,16,0,2898148,"release 1.0: make signoff from a clean checkout of 623ab7c: SIGNOFF PASS, 29 checks; own checks pass but the RC correlation at both corners (226 and 179 of 500 nets, 2 and 42 of 100 paths); port registers 0.344 ns at ss"
018,signoff,+1.332,0,+0.068,16,0,2898148,"release 1.0 is 9d61668: plain make signoff from a clean checkout of it: SIGNOFF PASS, 30 checks with record; own checks as run 017 (RC correlation at both corners)"
019,route,+1.292,0,+0.068,,0,2898440,"port ECO on OpenRCX after routing: 30 early leaves get a clock buffer (160 lane input registers), 3 inputs a hold delay cell; port registers -0.112 to +0.155 ns at ss (was -0.344); sign-off port skew 0.155/0.088/0.057 ns"
020,timing,+1.332,0,+0.068,,,2898440,"capture mode (test_mode 1, scan_en 0, one domain a pulse) added to sign-off: timing checks pass in three modes; capture setup +21.273 ns at ss, hold +0.068 ns at ff"
021,signoff,+1.332,0,+0.068,,0,2898440,"release 1.1 layout recorded: make signoff --record from a clean checkout of b01a1f0: SIGNOFF PASS, 29 checks, three modes; port skew 0.155/0.088/0.057 ns; RC correlation refused the final DEF (344 pins of the ECO), fixed in db9fe7a"
022,signoff,+1.332,0,+0.068,,0,2898440,"release 1.1: plain make signoff from a clean checkout of db9fe7a: SIGNOFF PASS, 30 checks with record; three modes; port skew 0.155/0.088/0.057 ns; own checks pass but the RC correlation (226 and 179 of 500 nets, 2 and 44 of 100 paths); CI 8 passed"
023,route,+1.542,0,+0.054,,0,2906406,"clock tree priced by the ss extraction rules, tap balance on the global routes and port clock ECO removed (eight trials): port registers -0.228 to +0.201 ns at ss without a clock ECO, tap spread 0.072 ns before routing and 0.084 ns routed; ECO hold step at ff alone (47 delay cells) and limit step (3 slew pins over in a first electrical check, repaired)"
024,signoff,+1.543,0,+0.053,,0,2906406,"release 1.2 layout recorded: make signoff --record from a clean checkout of 4d324f5: SIGNOFF PASS, 29 checks, three modes; port skew 0.228/0.131/0.083 ns without a clock ECO; own checks pass but the RC correlation (238 and 187 of 500 nets, 1 and 33 of 100 paths); record in a5c879a"
025,signoff,+1.543,0,+0.053,,0,2906406,"release 1.2: plain make signoff from a clean checkout of a5c879a: SIGNOFF PASS, 30 checks with record; three modes; port skew 0.228/0.131/0.083 ns without a clock ECO; own checks pass but the RC correlation (238 and 187 of 500 nets, 1 and 33 of 100 paths); CI 8 passed on 5cd590e"
026,route,+0.114,0,,,,2906406,"release 1.2 timed at 10 ns without a new build: stage slack +0.532/-0.060/+0.040/+0.114 ns against margins 1.5/1.0/0.5/0; the short classes are logic depth"
027,grt,+0.632,0,+0.109,,,,"release 1.2 RTL synthesized at 10 ns with hand-written adders rebuilt: synthesis +1.549, placement +0.804 (margin 1.0), tree +0.714, global route +0.632 ns; without the rebuild +1.630, +0.704, +0.819, +0.948"
028,route,+1.420,0,+0.032,,0,2914130,"RTL for the 3.2 GS/s grade (readout outcomes kept, descriptor counts, trigger compare and divider): stage slack at 10 ns +2.096/+1.280/+1.350/+1.420, at 11.428 ns +3.524/+2.710/+2.780/+2.850; routed taps 0.155 ns at ss against the plan's 0.15"
029,signoff,+2.828,0,+0.032,,0,2914130,"release 2.0 layout recorded at 2.8 GS/s: make signoff --record from a clean checkout of 9f6c51f: SIGNOFF PASS, 29 checks; power 202.7 mW, IR 0.81/0.76%; stage margin check missed its routed report (fixed in 934d43a); RC correlation 237 of 500 nets, 2 of 100 paths"
030,signoff,+1.400,0,+0.032,,0,2914130,"release 2.0 layout recorded at 3.2 GS/s: make signoff-3g2 --record from a clean checkout of 9f6c51f: SIGNOFF FAIL on power and IR (workload at 11.428 ns); fixed in 68d9e38 and renewed with --only power,ir: 219.8 mW, IR 0.86/0.81%"
033,route,+1.334,0,-0.004,,0,2913017,"trial, not in release 2.0: clock nets above the leaves held to met4 and met5: routed taps 0.108/0.071/0.045 ns at ss/tt/ff (release 0.155/0.101/0.065), port registers -0.140..+0.184 ns at ss; one write unit hold path at ff -0.004 ns"
031,signoff,+2.828,0,+0.032,,0,2914130,"release 2.0 at 2.8 GS/s: plain make signoff from a clean checkout of 900d6b6: SIGNOFF PASS, 30 checks with record; stage margins +3.524/+2.710/+2.780/+2.850; own checks pass but the RC correlation (237 and 206 of 500 nets, 2 and 52 of 100 paths)"
032,signoff,+1.400,0,+0.032,,0,2914130,"release 2.0 at 3.2 GS/s: plain make signoff-3g2 from a clean checkout of 900d6b6: SIGNOFF PASS, 30 checks with record; stage margins +2.096/+1.280/+1.350/+1.420 at 10 ns; 219.8 mW, IR 0.86/0.81%; own checks pass but the RC correlation (237 and 206 of 500 nets, 2 and 8 of 100 paths) and the testbench at 10 ns (6 of 12 runs late on the locked cases' ring deadlines)"
034,route,+1.053,0,+0.064,,0,2922076,"release 2.1 layout: revision tie cells, 64 spare groups (1,152 cells, 1.57% of cell area), clock nets above the leaves on met4 and met5, register hold repair after routing; taps 0.106/0.066/0.040 ns at ss/tt/ff (release 2.0 0.155/0.101/0.065); stage margins met at both grades (routed +0.880 ns at 10 ns, +2.300 at 11.428)"
036,signoff,+2.403,0,+0.064,,0,2922076,"release 2.1 layout recorded at 2.8 GS/s: make signoff --record from a clean checkout of 2cc244d; its first sign-off run was killed for memory beside a third run and was run again on the same build: SIGNOFF PASS, 29 checks; RC correlation fails as listed"
037,signoff,+0.975,0,+0.064,,0,2922076,"release 2.1 layout recorded at 3.2 GS/s: make signoff-3g2 --record from a clean checkout of 2cc244d: SIGNOFF PASS, 29 checks; 221.9 mW, IR 0.86/0.82%; RC correlation and the testbench at 10 ns fail as listed"
035,signoff,+2.403,0,+0.064,,0,2922076,"metal-only ECO trial on release 2.1, not released: revision 0x02, a ring node gate and flop taken over by spares of group 18; frozen: 0 cells added, removed, resized or moved, 13 nets routed again, every other net and the clock trunk identical; SIGNOFF PASS at 2.8 GS/s (30 checks); at 3.2 GS/s a first list failed electrical (a small gate driving 112 um to a spare 101 um away), and the second list's run there passed every check it ran but left DRC out (SIGNOFF PARTIAL)"
038,signoff,+2.403,0,+0.064,,0,2922076,"release 2.1 at 2.8 GS/s: plain make signoff from a clean checkout of 2df51d1; its sign-off run was killed for memory beside other runs and was run again on the same build: SIGNOFF PASS, 30 checks with record; own checks pass but the RC correlation (222 and 188 of 500 nets, 0 and 62 of 100 paths)"
039,signoff,+0.975,0,+0.064,,0,2922076,"release 2.1 at 3.2 GS/s: plain make signoff-3g2 from a clean checkout of 2df51d1: SIGNOFF PASS, 30 checks with record; RC correlation and the testbench at 10 ns fail as listed"
040,signoff,+2.403,0,+0.064,,0,2922076,"release 2.2 recorded at 2.8 GS/s: make eco-signoff ECO=level_crossed --record in a clean checkout of cd7267e; base rebuilt to release 2.1's final DEF bb763a5d; metal-only change on 13 spares, 0 cells added, removed, moved or resized; net report PASS (31 nets); SIGNOFF PASS, 30 checks, DRC 0; fail-once runs of the new checks and the net report in runs/040-release-2.2-record-2g8/failonce"
041,signoff,+0.975,0,+0.064,,0,2922076,"release 2.2 recorded at 3.2 GS/s on the build of run 040: signoff run of eco/level_crossed/signoff.toml at grade _3g2 with --record; the first attempt was killed for memory after its IR check beside run 040 and the hand-off builds, and was run again alone: SIGNOFF PASS, 30 checks, DRC 0, 221.9 mW; the patched testbench at 10 ns passes 5 of 12 (core_reset's new check cannot be made before the lanes lock)"
042,signoff,+2.403,0,+0.064,,0,2922076,"release 2.2 at 2.8 GS/s: plain make signoff from a clean checkout of ab59ba6: base final DEF bb763a5d, SIGNOFF PASS (30 checks with record); ECO level_crossed rebuilt to the same patched DEF as run 040, SIGNOFF PASS (31 checks with record, DRC 0); own checks pass but the RC correlation (222 and 188 of 500 nets, 0 and 62 of 100 paths)"
043,signoff,+0.975,0,+0.064,,0,2922076,"release 2.2 at 3.2 GS/s: plain make signoff-3g2 from a clean checkout of ab59ba6: base SIGNOFF PASS (30 checks with record); ECO SIGNOFF PASS (31 checks with record, DRC 0); RC correlation and the testbench at 10 ns fail as listed"
044,signoff,+2.403,0,+0.064,,0,2922076,"release 2.3 recorded at 2.8 GS/s: make eco-signoff ECO=lane_hold --record in a clean checkout of 75ebe64; release 2.1's base (final DEF bb763a5d) and revision 0x02 (e6528e16) rebuilt by make; metal-only change on 6 spares of groups 20 and 24, 0 cells added, removed, moved or resized against revision 0x02; net report PASS (15 nets); SIGNOFF PASS, 30 checks, DRC 0; fail-once runs of the new checks in runs/044-release-2.3-record-2g8/failonce"
045,signoff,+0.975,0,+0.064,,0,2922076,"release 2.3 recorded at 3.2 GS/s on the build of run 044: signoff run of eco/lane_hold/signoff.toml at grade _3g2 with --record; the first attempt with -j 8 was killed for memory after its IR check beside run 044's DRC and its fail-once runs, and was run again with -j 4: SIGNOFF PASS, 30 checks, DRC 0, 221.9 mW; the patched testbench at 10 ns passes 6 of 12"
046,signoff,+2.403,0,+0.064,,0,2922076,"release 2.3 at 2.8 GS/s: plain make signoff from a clean checkout of 2bada50: base final DEF bb763a5d, SIGNOFF PASS (30 checks with record); ECOs level_crossed (e6528e16) and lane_hold (00a58650) rebuilt to their recorded DEFs, SIGNOFF PASS each (31 checks with record, DRC 0); own checks pass but the RC correlation (222 and 188 of 500 nets, 0 and 62 of 100 paths)"
047,signoff,+0.975,0,+0.064,,0,2922076,"release 2.3 at 3.2 GS/s: plain make signoff-3g2 from a clean checkout of 2bada50: base SIGNOFF PASS (30 checks with record); ECOs level_crossed and lane_hold SIGNOFF PASS each (31 checks with record, DRC 0); RC correlation and the testbench at 10 ns (6 of 12) fail as listed"
048,signoff,+2.402,0,+0.064,,0,2922076,"release 2.4 recorded at 2.8 GS/s: make eco-signoff ECO=deskew_quiet --record in a clean checkout of 356551d; release 2.1's base (final DEF bb763a5d), revision 0x02 (e6528e16) and revision 0x03 (00a58650) rebuilt by make; metal-only change on 13 spares of eight groups, 0 cells added, removed, moved or resized against revision 0x03; net report PASS (42 nets) after a first list failed on slew; SIGNOFF PASS, 30 checks, DRC 0; fail-once runs of the new check in runs/048-release-2.4-record-2g8/failonce"
049,signoff,+0.974,0,+0.064,,0,2922076,"release 2.4 recorded at 3.2 GS/s: make eco-signoff ECO=deskew_quiet GRADE=3g2 --record with four jobs in a second clean checkout of 356551d, beside run 048; same final DEF c6b73640; SIGNOFF PASS, 30 checks, DRC 0, 221.9 mW; the patched testbench at 10 ns passes 6 of 12"
050,signoff,+2.402,0,+0.064,,0,2922076,"release 2.4 at 2.8 GS/s: plain make signoff from a clean checkout of 5036275: base final DEF bb763a5d, SIGNOFF PASS (30 checks with record); ECOs deskew_quiet (c6b73640), lane_hold (00a58650) and level_crossed (e6528e16) rebuilt to their recorded DEFs, SIGNOFF PASS each (31 checks with record, DRC 0); own checks pass but the RC correlation (222 and 188 of 500 nets, 0 and 62 of 100 paths)"
051,signoff,+0.974,0,+0.064,,0,2922076,"release 2.4 at 3.2 GS/s: plain make signoff-3g2 with four jobs from a second clean checkout of 5036275, beside run 050: base SIGNOFF PASS (30 checks with record); ECOs deskew_quiet, lane_hold and level_crossed SIGNOFF PASS each (31 checks with record, DRC 0); RC correlation and the testbench at 10 ns (6 of 12) fail as listed"
