# Meridian-ACQ

Meridian-ACQ is the sample reassembly block of a digital-oscilloscope acquisition ASIC. It takes eight 8b/10b lanes from the converter slices, aligns, decodes, descrambles and deskews them, puts the 32 samples of each core cycle in time order, triggers with hysteresis and a sub-sample timestamp, decimates, records into eight 512x32 SRAM banks and reads the record out over a 32-bit valid/ready port. Configuration arrives over a daisy-chained register ring at 20 MHz. It is one flat block on sky130hd, 4,274.6 x 1,438.1 um.

One layout ships in two speed grades:

| Grade | Core clock | Sign-off | Release runs |
|---|---|---|---|
| 2.8 GS/s, the specification's | 87.5 MHz (11.428 ns) | SIGNOFF PASS, `make signoff` | 038 (record 036) |
| 3.2 GS/s | 100 MHz (10 ns) | SIGNOFF PASS, `make signoff-3g2` | 039 (record 037) |

**Status: not signed off.** Release 2.1 is commit `2df51d1`, which holds the record of its layout at both grades. A plain `make signoff` and a plain `make signoff-3g2` from a clean checkout of it each give SIGNOFF PASS from the sign-off command, on the same final layout, and every stage meets its setup margin at each grade's period. The project's own checks pass except these, which stand in `signoff/pending`: the pre-route RC estimate misses its bounds against OpenRCX at both corners, and at 10 ns six of the locked testbench's twelve runs miss their own ring-action deadlines, which were set for 11.428 ns, though none reports a data error. Releases 2.0 (`900d6b6`), 1.2 (`a5c879a`), 1.1 (`db9fe7a`) and 1.0 (`9d61668`) stay buildable from their commits.

Since release 2.0:

- The base layers hold 64 groups of spare cells for metal-only fixes of the control logic, 54 on `core_clk` and 10 on `ring_clk`, 18 cells each (flops, NAND, NOR, inverters, AND-OR-invert, OR-AND-invert, multiplexers, XOR, XNOR, a buffer, a delay cell, a diode and a tie cell): 1,152 cells and 1.57% of the standard-cell area, placed by query near the control registers after global placement, fixed, tied and on the scan chains (`doc/plan.rst`, run 034).
- ID bits 7:0 are the block's revision, driven by eight tie cells that metal alone can rewire; the ID stays `0x4D41_0001` (`doc/interface.rst`). This is the one RTL change, with its design review (S1 to S12 in `doc/design_review.rst`).
- The flow kit has a metal-only ECO stage and an ECO sign-off template (`make metal-eco`, `make eco-signoff ECO=NAME`, `doc/flow.rst`, `eco/README.rst`). A trial that set the revision to `0x02` and moved a gate and a flop of the ring node onto spares, never released, kept every cell, pin and other wire of the release (run 035).
- The clock nets above the leaves are routed on met4 and met5, and the routed taps now meet the plan's 0.15 ns at every corner (0.106 ns at ss, run 034). The input hold step after routing also repairs register paths.
- The block's sign-off settings stand in `signoff/meridian_acq.settings.toml`, which ECO configurations include too, and the hand-off views carry a map of the spare cells.

![Routed block, release 2.1](doc/layout.png)

## Targets and results

The figures come from runs 038 and 039, plain `make signoff THREADS=8 FLOW_CORES=8` and `make signoff-3g2 THREADS=8 FLOW_CORES=8` from a clean checkout of commit `2df51d1` (release 2.1), unless another run is named. In run 038 the kernel killed the sign-off command for lack of memory while other runs shared the machine, and the command was run again on the same build. Runs 036 and 037 recorded the same layout with `--record`, and their figures are those in `runs/signoff.csv`. A release is a commit that holds its own record, and its release runs are plain sign-offs from a clean checkout of it. Every run is listed in `runs/runs.csv`, with a record in `runs/`. Figures that touch the SRAMs rest on the macro's typical-only timing view with a 10% derate, and its power on the assumed 10 mW, so they are estimates.

| Target | 2.8 GS/s: specification | 2.8 GS/s: result | 3.2 GS/s: target | 3.2 GS/s: result |
|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV | 11.428 ns, setup uncertainty 0.343 ns | setup +2.403 ns (tt +4.160, ff +4.436) | 10 ns, setup uncertainty 0.343 ns | setup +0.975 ns (tt +2.748, ff +3.247) |
| Hold at ss, tt and ff, three modes | >= 0 with 50 ps | +0.064 ns (ff, every mode) | the same | +0.064 ns (ff, every mode) |
| Ring and scan clocks, 50 ns | setup uncertainty 1.5 ns | +20.448 ns in shift and capture at ss | the same | +20.448 ns |
| Setup margin by stage (synthesis, placement, clock tree, routed) | 15/10/5/0%: 1.714, 1.143, 0.571, 0 ns | +3.557, +2.520, +2.710, +2.300 ns | 1.500, 1.000, 0.500, 0 ns | +2.129, +1.090, +1.280, +0.880 ns |
| Port budgets outside the block | lanes 4.6, `trig_*`/`ts_*` 5.7, `rd_*` 5.1, ring 20 ns | met (in the setup above) | the same in ns, leaving 5.06, 3.96 and 4.56 ns inside | met; lane 0's inputs are the worst paths at 10 ns (+0.88 ns routed, run 034) |
| Throughput | 32 samples per cycle | 32 (testbench workload) | the same | 32 (workload at 10 ns too) |
| Trigger flag at the north edge | at most 12 cycles | 9 cycles | 12 cycles (120 ns) | 9 cycles (90 ns) |
| Readout rate | one word per cycle | 1.0 | the same | 1.0 |
| Testbench at the grade's period | every run passes | 12 of 12 | the same | missed: 6 of 12 runs pass at 10 ns; the others miss the locked cases' ring-action deadlines |
| Starting utilization | 45% | outline fixed at 45.0% for the netlist at RTL freeze (run 008); 45.2% for this netlist; 49.5% routed (sign-off's count), 48.5% by the flow's, 48.3% without the spares | the same layout | the same |
| Outline | die at most 6,150,000 um2 | core 4,254.1 x 1,417.1 um (3.00:1), die 6,147,045 um2 | the same | the same |
| Size | about 40,000 cells | 41,351 synthesized cells, 61,810 placed | the same | the same |
| Spare cells | 1 to 3% of the placed cell area | 1.57% (10,170 um2, 1,152 cells, 0.58 mW at tt), all where created (run 034) | the same | the same |
| Power at tt, testbench workload | | 204.6 mW (19.2 mW clock) | | 221.9 mW (21.8 mW clock) |
| Static IR drop, 10 mW per SRAM | 3% per rail | 0.81% VPWR, 0.77% VGND | 3%; the 10 mW is the specification's, not scaled with the clock | 0.86% VPWR, 0.82% VGND |
| Port registers | within 300 ps of the mean clock arrival | sign-off: at most 0.220 ns; the flow's report -0.220 to +0.164 ns at ss, -0.100 to +0.100 at tt, -0.067 to +0.068 at ff, with no clock change after routing (run 034) | the same at ss, tt and ff | the same layout and clock |
| Clock taps | within 0.15 ns | 0.106 ns routed at ss, 0.066 tt, 0.040 ff; 0.061 ns after the tree (run 034) | the same | the same |
| Input hold without a port driver (timing models) | >= 0 at ff with 50 ps | +0.068 ns (scan inputs), +0.076 ns (lanes), `make handoff` on this layout | the same | the same |
| Pre-route RC against OpenRCX, max set at ss | 500 longest nets within 10% in capacitance, 100 worst paths within 5% in delay | missed: 222 nets; paths met (0 outside) | the same | missed: 222 nets; paths met |
| Pre-route RC against OpenRCX, min set at ff | as above | missed: 188 nets, 62 paths | the same | missed: 188 nets, 3 paths (worst +12.3%, a scan output) |
| DRC, LVS, antennas | clean | clean | the same | clean |

## Using it

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen and Python 3. The synthesis, place-and-route, simulation and equivalence tools that the flow runs, their versions, and the step each one runs are listed in `tools/README.rst`.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command, as CI runs it: testbench, mutants and coverage through sign-off, synthesis, the 3.2 GS/s constraints against their source, the flow through placement, equivalence of the placed netlist, the early sign-off check, the floorplan check, and the synthesis and placement margins at 10 ns |
| `make bench` | The twelve testbench runs |
| `make synth` | Synthesis to `build/synth/meridian_acq.v` |
| `make finish` | The flow to GDS in `build/flow/` (floorplan, scan, placement, clock tree, routing, the input hold and limit ECO, fill) |
| `make clock-report` | The clock report after the tree, on the tree step's pricing, at ss, tt and ff |
| `make route-report` | Timing of the routed block on OpenRCX's extraction at both corners, its clock report at ss, tt and ff, the agreement with the report after the tree, the clock wires by level and layer, the clock figures and the spare cell report |
| `make stage-margins`, `make stage-margins GRADE=3g2` | The setup margin of each stage at the grade's period |
| `make path-classes GRADE=3g2` | The worst path of each path class at each stage, at the grade's period |
| `make bench-grade GRADE=3g2` | The twelve testbench runs at the grade's core period |
| `make rc-correlation`, `make rc-correlation-min` | The pre-route estimate against OpenRCX at the slow corner (max set) and the fast corner (min set) |
| `make handoff`, `make handoff GRADE=3g2` | The views for chip integration in `build/handoff/` (2.8 GS/s) and `build/handoff_3g2/` (3.2 GS/s) |
| `make eco-signoff ECO=NAME`, `make eco-clock-report ECO=NAME` | Builds the metal-only ECO in `eco/NAME/` on the released layout and runs its own sign-off (`GRADE=3g2` for the faster grade), and reports its clock taps and port registers |
| `make signoff` | Rebuilds every stage, runs the whole sign-off at the 2.8 GS/s grade and the project's own checks, then judges every ECO in `eco/` (none in a release) |
| `make signoff-3g2` | The same at the 3.2 GS/s grade, with the testbench at 10 ns among the own checks |

`build/` is where everything is made. The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the design review in `doc/design_review.rst`, the integration notes in `doc/integration.rst` and the correlation record in `doc/correlation.rst`. The flow set-up in `flow_kit/`, which the chip's other blocks adopt unchanged, is described in `doc/flow.rst`, and metal-only ECOs in `eco/README.rst`.

## Closed and open

The RTL was frozen at commit `7dde3b8` and changed three times since: at commit `742ca4d` for the five cases of a second review of the plan (R11 to R15 in `doc/design_review.rst`, run 013), for the 3.2 GS/s grade, with the placement report as the reason and no change of port, function or latency (runs 026 to 028), and for the revision tie cells of release 2.1 (review S2 and S5, run 034).

Closed:

- RTL of every unit at full size, and its self-checking testbench of twelve runs, which pass in Verilator and in the four-state simulator at 11.428 ns. Sign-off's bench, gate-level simulation of the synthesized and routed netlists, coverage (99.5% of lines, 97.3% of branches, with no exclusion for the revision's constant bits) and mutant bars pass (runs 036 to 039).
- The second review's cases (`doc/design_review.rst`, R11 to R15), and the core clock during a core reset, which may stop while `core_rst_n` is low and run at any rate up to the grade's clock (`doc/interface.rst`).
- Synthesis, equivalence of the synthesized and routed netlists with the RTL, and CI's equivalence of the placed netlist, with the spare cells in it.
- Floorplan, scan (nine chains, the spare flops among them), clock trunk, placement, spare cells, routing with met5 kept clear of signal wires over the SRAMs and the clock nets above the leaves on met4 and met5, the input and register hold and limit ECO, fill and GDS, with every stage meeting its setup margin at both grades and sign-off passing timing in all three modes at ss, tt and ff, electrical limits, clocks, crossings, power, IR drop, DRC and LVS at both grades (runs 036 to 039).
- The clock taps within 0.15 ns at ss, tt and ff once routed (0.106, 0.066 and 0.040 ns), and the port registers within 300 ps of the mean at every corner from the clock tree alone, with no clock change after routing (run 034).
- Spare cells: 64 groups, kinds chosen from the control logic's likely changes, 1.57% of the placed cell area, placed by query near the control registers of each clock, fixed, tied and stitched into the scan chains, and found in the routed database where they were created (spare report, run 034). The revision's tie cells stay through synthesis and layout beside the ring node's read multiplexer.
- The metal-only ECO flow: the kit's stage, which applies a connection list on spare cells with every other wire held, the ECO sign-off template with its `[frozen]` table, and `make eco-signoff`. The trial of run 035 (revision `0x02`, a gate and a flop of the ring node on spares) kept every cell, every other net and the clock trunk of the release and gave SIGNOFF PASS at 2.8 GS/s, and its files were kept with the run record, not in `eco/`.
- The 3.2 GS/s grade from the same layout: its own constraints, sign-off configuration, record, hand-off views and stage margins, and the plan's budget for both grades (`doc/plan.rst`).
- Hold at the inputs without a port driver, checked and repaired after routing, and shown by the hand-off's timing-model check for both grades.
- Scan capture mode: the test procedure is stated in `doc/plan.rst` and `doc/integration.rst`, and sign-off times the mode with setup and hold positive at ss, tt and ff (run 020).
- The project's own checks that `make signoff` runs: scan shift through every chain, the four-state reset check on RTL, synthesized and routed netlists at the grade's period, stage margins, floorplan and scan targets. The clock reports of taps and port registers, their agreement and the spare report run with `make clock-report` and `make route-report`, not with `make signoff`.
- The flow set-up that other blocks adopt (`flow_kit/`, `doc/flow.rst`), now with spare cells and the metal-only ECO stage.
- Hand-off views for each grade: GDS, LEF, Liberty and SPEF for each corner (each model written in a session of its own corner), netlist, SDCs for each of the three modes and each corner, and the spare map (`make handoff`, `make handoff GRADE=3g2`, `doc/integration.rst`). The correlation record is `doc/correlation.rst`.

Open:

- RC correlation (`rc_correlation` in `signoff/pending`). At the slow corner 222 of the 500 longest nets fall outside 10% in capacitance, and no path of the 100 worst falls outside 5%. At the fast corner 188 nets fall outside, with 3 of 100 paths at the 3.2 GS/s grade (short scan and timestamp outputs, worst +12.3%) and 62 at the 2.8 GS/s grade, where the worst fast paths are half-cycle SRAM reads (up to +28.8%). Four attempts on the net bound (runs 006, 009 and 015) failed, because coupling to neighbours that only the detailed router decides makes up 21 to 61% of a long net's capacitance. No new attempt was made for releases 1.1 to 2.1.
- The testbench at 10 ns (`bench_grade` in `signoff/pending`). Six of the twelve runs (trigger, decimation, record_limits, stop, readout, ring_reset) miss deadlines that the locked cases set in core words for 11.428 ns, because a 50 ns ring frame takes 14% more core words at 10 ns. None reports a data error, but four stop at the error limit, so their later checks do not run at 10 ns. The workload, align, ring, core_reset, lane_errors and apply_reset runs pass at 10 ns (run 037).
- The clock report after the tree and the routed one differ by more than 0.1 ns on 47 of the 423 port registers at ss (worst 0.133 ns, lane 7's inputs); at tt and ff they agree within 0.1 ns (run 034).
- Setup at 10 ns fell from +1.400 to +0.975 ns: the hold repair after the tree found 885 endpoints where release 2.0's found 485 and put 2.8 ns of delay cells on lane 0's inputs, which are now the worst paths. The cause inside the tree was not traced (run 034).
- Spares reach most control registers within 160 um (median 21 to 55 um by unit, 130 um in the readout), but the readout's and write unit's bank flags and clock gates in the channel between the macro rows, and bank 6's flags in the north band, lie 380 to 500 um from a group (run 034).
- The register hold repair after routing found nothing to repair in this layout (+0.044 ns before it), so that step is in place but not exercised.
- The metal-only ECO trial was judged on a copy of the release's views (run 035): SIGNOFF PASS at 2.8 GS/s, and at 3.2 GS/s every check but the DRC deck passed (SIGNOFF PARTIAL, DRC not run at that grade on the same GDS). Its first list failed electrical at 3.2 GS/s, where a small gate drove a spare 101 um away; the stage does not time a change, so a fix must count the new wire's load. A metal-only revision's hand-off views have not been built.
- The layout's logic sits in a wedge at the south middle, and the lane units are not held under their pins, because the placer draws them to their loads (runs 007 and 028).
- Hold at the inputs without a port driver is still mended after routing, by a delay cell on one input (`scan_in[5]`) on this layout.
- The locked limits give clock periods for the functional and shift modes only. Capture mode takes its period and uncertainty from an entry in `signoff/meridian_acq.settings.toml`, the same as shift mode's (run 020).
- One drawn mutant survives, the missing reset of `issued_valid`, a register that is loaded on every clock (runs 036 and 037).
- A decimator whose first stage ends in carry-save rows was tried for the 3.2 GS/s grade and left out, since the testbench does not run its changed paths at a ratio of 8 or average at a ratio of 4 (run 028).
- The correctable lane skew is 2 words, because `DESKEW_DEPTH` is at its lower limit of 4 to come nearest the planned size (run 001).
- The SRAM timing and power rest on the macro's typical-only view and an assumed 10 mW per macro at either grade, so those figures are estimates.
