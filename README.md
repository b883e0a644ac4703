# Meridian-ACQ

Meridian-ACQ is the sample reassembly block of a digital-oscilloscope acquisition ASIC. It takes eight 8b/10b lanes from the converter slices, aligns, decodes, descrambles and deskews them, puts the 32 samples of each core cycle in time order, triggers with hysteresis and a sub-sample timestamp, decimates, records into eight 512x32 SRAM banks and reads the record out over a 32-bit valid/ready port. Configuration arrives over a daisy-chained register ring at 20 MHz. It is one flat block on sky130hd, 4,274.6 x 1,438.1 um.

One layout ships in two speed grades:

| Grade | Core clock | Sign-off | Release runs |
|---|---|---|---|
| 2.8 GS/s, the specification's | 87.5 MHz (11.428 ns) | SIGNOFF PASS, `make signoff` | 031 (record 029) |
| 3.2 GS/s | 100 MHz (10 ns) | SIGNOFF PASS, `make signoff-3g2` | 032 (record 030) |

**Status: not signed off.** Release 2.0 is commit `900d6b6`, which holds the record of its layout at both grades. A plain `make signoff` and a plain `make signoff-3g2` from a clean checkout of it each give SIGNOFF PASS from the sign-off command, on the same final layout, and every stage meets its setup margin at each grade's period. The project's own checks pass except these, which stand in `signoff/pending`: the pre-route RC estimate misses its bounds against OpenRCX at both corners, and at 10 ns six of the locked testbench's twelve runs miss their own ring-action deadlines, which were set for 11.428 ns, though none reports a data error. The plan's 0.15 ns bound on the clock taps is missed by 5 ps at ss. Releases 1.2 (`a5c879a`), 1.1 (`db9fe7a`) and 1.0 (`9d61668`) stay buildable from their commits.

Since release 1.2:

- The layout is built at the 3.2 GS/s grade's constraints (`constraints/func_3g2.sdc`, written from `constraints/func.sdc` by `scripts/grade_sdc.py`) and judged at either grade: `GRADE=2g8` (default) or `GRADE=3g2` selects the constraints of the stage margins, the synthesis check, the path classes, the hand-off views and the sign-off configuration, which takes `-D grade=_3g2` and keeps its own record under the name `meridian_acq_3g2` (runs 029 and 030).
- Release 1.2 timed at 10 ns met routing (+0.114 ns) but not the stage margins (+0.532, -0.060 and +0.040 ns against 1.5, 1.0 and 0.5 ns). The short paths were logic depth (run 026). Synthesis now builds hand-written adders as its own adders (run 027), the readout keeps its prepared outcomes so that `rd_ready` only selects, the write unit keeps the record's first address and word count with the descriptor, and the trigger moves its last-event prefix to the next stage and splits its differences (run 028). No port, function or latency moved.
- The stage margin check times each stage's database again with the grade's constraints, and the clock tree stage on the slow extraction rules, which the repair after the tree also uses, as the flow now says (run 027).
- The flow's clock report leaves antenna diodes on port nets out of the port registers.
- CI also checks that the 3.2 GS/s constraints are current and that synthesis and placement keep their margins at 10 ns.

![Routed block, release 2.0](doc/layout.png)

## Targets and results

The figures come from runs 031 and 032, plain `make signoff THREADS=8 FLOW_CORES=8` and `make signoff-3g2 THREADS=8 FLOW_CORES=8` from a clean checkout of commit `900d6b6` (release 2.0), unless another run is named. Runs 029 and 030 recorded the same layout with `--record`, and their figures are those in `runs/signoff.csv`. A release is a commit that holds its own record, and its release runs are plain sign-offs from a clean checkout of it. Every run is listed in `runs/runs.csv`, with a record in `runs/`. Figures that touch the SRAMs rest on the macro's typical-only timing view with a 10% derate, and its power on the assumed 10 mW, so they are estimates.

| Target | 2.8 GS/s: specification | 2.8 GS/s: result | 3.2 GS/s: target | 3.2 GS/s: result |
|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV | 11.428 ns, setup uncertainty 0.343 ns | setup +2.828 ns (tt +4.131, ff +4.377) | 10 ns, setup uncertainty 0.343 ns | setup +1.400 ns (tt +2.900, ff +3.346) |
| Hold at ss, tt and ff, three modes | >= 0 with 50 ps | +0.032 ns (ff, every mode) | the same | +0.032 ns (ff, every mode) |
| Ring and scan clocks, 50 ns | setup uncertainty 1.5 ns | +21.546 ns in shift and capture at ss | the same | +21.546 ns |
| Setup margin by stage (synthesis, placement, clock tree, routed) | 15/10/5/0%: 1.714, 1.143, 0.571, 0 ns | +3.524, +2.710, +2.780, +2.850 ns | 1.500, 1.000, 0.500, 0 ns | +2.096, +1.280, +1.350, +1.420 ns |
| Port budgets outside the block | lanes 4.6, `trig_*`/`ts_*` 5.7, `rd_*` 5.1, ring 20 ns | met (in the setup above) | the same in ns, leaving 5.06, 3.96 and 4.56 ns inside | met; the lane pins keep +2.067 ns routed (run 028) |
| Throughput | 32 samples per cycle | 32 (testbench workload) | the same | 32 (workload at 10 ns too) |
| Trigger flag at the north edge | at most 12 cycles | 9 cycles | 12 cycles (120 ns) | 9 cycles (90 ns) |
| Readout rate | one word per cycle | 1.0 | the same | 1.0 |
| Testbench at the grade's period | every run passes | 12 of 12 | the same | missed: 6 of 12 runs pass at 10 ns; the others miss the locked cases' ring-action deadlines |
| Starting utilization | 45% | outline fixed at 45.0% for the netlist at RTL freeze (run 008); 45.2% for this netlist; 49.3% routed (sign-off's count), 48.3% by the flow's | the same layout | the same |
| Outline | die at most 6,150,000 um2 | core 4,254.1 x 1,417.1 um (3.00:1), die 6,147,045 um2 | the same | the same |
| Size | about 40,000 cells | 41,328 synthesized cells, 60,076 placed | the same | the same |
| Power at tt, testbench workload | | 202.7 mW (17.8 mW clock) | | 219.8 mW (20.3 mW clock) |
| Static IR drop, 10 mW per SRAM | 3% per rail | 0.81% VPWR, 0.76% VGND | 3%; the 10 mW is the specification's, not scaled with the clock | 0.86% VPWR, 0.81% VGND; scaled by 100/87.5 in full it would be 0.98% |
| Port registers | within 300 ps of the mean clock arrival | sign-off: at most 0.216 ns; the flow's report -0.121 to +0.216 ns at ss, -0.080 to +0.135 at tt, -0.058 to +0.099 at ff, with no clock change after routing (run 028) | the same at ss, tt and ff | the same layout and clock |
| Clock taps | within 0.15 ns | missed at ss: 0.155 ns routed (0.101 tt, 0.065 ff), 0.058 ns after the tree (run 028) | the same | the same |
| Input hold without a port driver (timing models) | >= 0 at ff with 50 ps | +0.066 ns (scan inputs), +0.067 ns (lanes), `make handoff` | the same | the same |
| Pre-route RC against OpenRCX, max set at ss | 500 longest nets within 10% in capacitance, 100 worst paths within 5% in delay | missed: 237 nets, 2 paths | the same | missed: 237 nets, 2 paths (worst +5.4%) |
| Pre-route RC against OpenRCX, min set at ff | as above | missed: 206 nets, 52 paths | the same | missed: 206 nets, 8 paths (worst +30.7%, a half-cycle SRAM read) |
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
| `make route-report` | Timing of the routed block on OpenRCX's extraction at both corners, its clock report at ss, tt and ff, the agreement with the report after the tree, the clock wires by level and layer, and the clock figures |
| `make stage-margins`, `make stage-margins GRADE=3g2` | The setup margin of each stage at the grade's period |
| `make path-classes GRADE=3g2` | The worst path of each path class at each stage, at the grade's period |
| `make bench-grade GRADE=3g2` | The twelve testbench runs at the grade's core period |
| `make rc-correlation`, `make rc-correlation-min` | The pre-route estimate against OpenRCX at the slow corner (max set) and the fast corner (min set) |
| `make handoff`, `make handoff GRADE=3g2` | The views for chip integration in `build/handoff/` (2.8 GS/s) and `build/handoff_3g2/` (3.2 GS/s) |
| `make signoff` | Rebuilds every stage, runs the whole sign-off at the 2.8 GS/s grade and the project's own checks |
| `make signoff-3g2` | The same at the 3.2 GS/s grade, with the testbench at 10 ns among the own checks |

`build/` is where everything is made. The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the design review in `doc/design_review.rst` the integration notes in `doc/integration.rst` and the correlation record in `doc/correlation.rst`. The flow set-up in `flow_kit/`, which the chip's other blocks adopt unchanged, is described in `doc/flow.rst`.

## Closed and open

The RTL was frozen at commit `7dde3b8` and changed twice since: at commit `742ca4d` for the five cases of a second review of the plan (R11 to R15 in `doc/design_review.rst`, run 013), and for the 3.2 GS/s grade, with the placement report as the reason and no change of port, function or latency (runs 026 to 028).

Closed:

- RTL of every unit at full size, and its self-checking testbench of twelve runs, which pass in Verilator and in the four-state simulator at 11.428 ns. Sign-off's bench, gate-level simulation of the synthesized and routed netlists, coverage (99.5% of lines, 97.3% of branches) and mutant bars pass (runs 031 and 032).
- The second review's cases (`doc/design_review.rst`, R11 to R15), and the core clock during a core reset, which may stop while `core_rst_n` is low and run at any rate up to the grade's clock (`doc/interface.rst`).
- Synthesis, equivalence of the synthesized and routed netlists with the RTL, and CI's equivalence of the placed netlist.
- Floorplan, scan (nine chains), clock trunk, placement, routing with met5 kept clear of signal wires over the SRAMs, the input hold and limit ECO, fill and GDS, with every stage meeting its setup margin at both grades and sign-off passing timing in all three modes at ss, tt and ff, electrical limits, clocks, crossings, power, IR drop, DRC and LVS at both grades (runs 031 and 032).
- The 3.2 GS/s grade from the same layout: its own constraints, sign-off configuration, record, hand-off views and stage margins, and the plan's budget for both grades (`doc/plan.rst`, runs 026 to 032). The path classes of run 026 are each above their margin at every stage at 10 ns (run 028).
- Port registers within 300 ps of the mean at every corner from the clock tree alone, with no clock change after routing (run 028).
- Hold at the inputs without a port driver, checked and repaired after routing, and shown by the hand-off's timing-model check for both grades.
- Scan capture mode: the test procedure is stated in `doc/plan.rst` and `doc/integration.rst`, and sign-off times the mode with setup and hold positive at ss, tt and ff (run 020).
- The project's own checks that `make signoff` runs: scan shift through every chain, the four-state reset check on RTL, synthesized and routed netlists at the grade's period, stage margins, floorplan and scan targets. The clock reports of taps and port registers, and their agreement, run with `make clock-report` and `make route-report`, not with `make signoff`.
- The flow set-up that other blocks adopt (`flow_kit/`, `doc/flow.rst`), now with stage margins judged at a grade's constraints.
- Hand-off views for each grade: GDS, LEF, Liberty and SPEF for each corner, netlist, and SDCs for each of the three modes and each corner, with the LEF's pins checked against the floorplan and the Liberty's port timing against each grade's budgets (`make handoff`, `make handoff GRADE=3g2`, `doc/integration.rst`). The correlation record is `doc/correlation.rst`.

Open:

- RC correlation (`rc_correlation` in `signoff/pending`). At the slow corner 237 of the 500 longest nets fall outside 10% in capacitance and 2 of the 100 worst setup paths outside 5% in delay (+5.4% and +5.3%, readout paths to clock gates of 4.5 to 5.9 ns). At the fast corner, in the 3.2 GS/s grade's run, 206 nets and 8 paths fall outside, four of the paths half-cycle SRAM reads (worst +30.7%); the 2.8 GS/s grade's fast paths are other short ones, 52 outside. Four attempts on the net bound (runs 006, 009 and 015) failed, because coupling to neighbours that only the detailed router decides makes up 21 to 61% of a long net's capacitance. No new attempt was made for releases 1.1, 1.2 and 2.0.
- The testbench at 10 ns (`bench_grade` in `signoff/pending`). Six of the twelve runs (trigger, decimation, record_limits, stop, readout, ring_reset) miss deadlines that the locked cases set in core words for 11.428 ns, because a 50 ns ring frame takes 14% more core words at 10 ns. None reports a data error, but four stop at the error limit, so their later checks do not run at 10 ns. The workload, align, ring, core_reset, lane_errors and apply_reset runs pass at 10 ns, the workload with 32 samples and one readout word per cycle and a trigger latency of 9 cycles.
- The clock taps spread 0.155 ns at ss once routed, 5 ps over the plan's 0.15 ns, though 0.058 ns apart after the tree. The trunk's west half routes 0.17 ns slower than the tree step's estimate and the east half 0.07 ns, with nearly the same lengths (run 028). Holding the clock nets above the leaves to met4 and met5 brought the taps to 0.108 ns and the port registers to -0.140 to +0.184 ns at ss, but left a write unit hold path at -0.004 ns at ff that no repair step covers, so it came after the records and is not in release 2.0 (run 033).
- The clock report after the tree and the routed one differ by more than 0.1 ns on 72 of the 420 port registers at ss (worst 0.132 ns, lane 0's inputs); at tt and ff they agree within 0.1 ns. The channel clock nets detour round the macros (run 023), but the port registers keep 84 ps of the 300 ps bound at ss, so release 2.0 gives them no route of their own. Holding all clock nets to met3 and met4 was worse in run 023; holding the nets above the leaves to met4 and met5 halved the registers beyond 0.1 ns to 37 (run 033).
- The layout's logic sits in a wedge at the south middle, and the lane units are not held under their pins, because the placer draws them to their loads; at 10 ns the lane pins still keep +2.067 ns routed, so the input stage was not moved (runs 007 and 028).
- Hold at the inputs without a port driver is still mended after routing, by delay cells on 4 inputs on this layout.
- The locked limits give clock periods for the functional and shift modes only. Capture mode takes its period and uncertainty from an entry in `signoff/meridian_acq.settings.toml`, the same as shift mode's (run 020).
- One drawn mutant survives, the missing reset of `issued_valid`, a register that is loaded on every clock (runs 029 and 030).
- A decimator whose first stage ends in carry-save rows was tried for the 3.2 GS/s grade and left out, since the testbench does not run its changed paths at a ratio of 8 or average at a ratio of 4 (run 028).
- The correctable lane skew is 2 words, because `DESKEW_DEPTH` is at its lower limit of 4 to come nearest the planned size (run 001).
- The SRAM timing and power rest on the macro's typical-only view and an assumed 10 mW per macro at either grade, so those figures are estimates.
