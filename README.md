# Meridian-ACQ

Meridian-ACQ is the sample reassembly block of a digital-oscilloscope acquisition ASIC. It takes eight 8b/10b lanes from the converter slices, aligns, decodes, descrambles and deskews them, puts the 32 samples of each 87.5 MHz cycle in time order (2.8 GS/s), triggers with hysteresis and a sub-sample timestamp, decimates, records into eight 512x32 SRAM banks and reads the record out over a 32-bit valid/ready port. Configuration arrives over a daisy-chained register ring at 20 MHz. It is one flat block on sky130hd, 4,274.6 x 1,438.1 um.

**Status: not signed off.** Release 1.2 is commit `a5c879a`, which holds the record of its own layout. A plain `make signoff` from a clean checkout of it gives SIGNOFF PASS from the sign-off command (run 025), and every stage meets its setup margin. The project's own checks pass except one: the pre-route RC estimate misses its bounds against OpenRCX, on 238 of the 500 longest nets in capacitance and on 1 of the 100 worst setup paths in delay at the slow corner, and at the fast corner as well. That item stands in `signoff/pending` with its figures. Releases 1.1 (`db9fe7a`, run 022) and 1.0 (`9d61668`, run 018) stay buildable from their commits.

Since release 1.1:

- The clock tree is right before routing. The tree step prices its wires by the slow corner's OpenRCX rules, the flow no longer balances the taps again on the global routes, and the port register clock ECO is gone. Every `core_clk` port register lies within 300 ps of the mean clock arrival at ss, tt and ff with no clock change after routing, from -0.228 to +0.201 ns at ss (runs 023 and 025).
- The clock report after the tree and the routed one agree on the tap spread within 0.023 ns at every corner, and on every port register within 0.1 ns at ff. At ss 124 of the 420 port registers differ by more (worst 0.183 ns), and at tt 7: the inputs of lane 1 and the trigger and timestamp outputs, whose clock nets climb the channels between the macros (run 023).
- The flow kit carries the pricing, fails a clock tree stage that leaves it out, and reports the clock agreement, the clock wires by level and layer against the tree stage's estimate, and each clock's insertion delay, buffers and power (`doc/flow.rst`).
- The ECO on the routed design times input hold at ff alone, as sign-off times it, and repairs slew and load limits on the extracted wires in a step of its own. On this layout it gave 47 inputs a delay cell and repaired one long net. Timed with both corners loaded, the hold step had missed the scan inputs, which the timing models put at -0.019 ns without a port driver (run 023).

![Routed block](doc/layout.png)

## Targets and results

The figures come from run 025, a plain `make signoff THREADS=8 FLOW_CORES=8` from a clean checkout of commit `a5c879a` (release 1.2), unless another run is named. Run 024 recorded the same layout with `--record` from commit `4d324f5`, and its figures are those in `runs/signoff.csv`. A release is a commit that holds its own record, and its release run is a plain `make signoff` from a clean checkout of it. Every run is listed in `runs/runs.csv`, with a record in `runs/`. Figures that touch the SRAMs rest on the macro's typical-only timing view with a 10% derate, and its power on the assumed 10 mW, so they are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV | 87.5 MHz (11.428 ns), setup uncertainty 0.343 ns | setup slack +1.543 ns | 025 |
| Hold at ss, tt and ff, three modes | >= 0 with 50 ps uncertainty | worst +0.053 ns (ff, every mode) | 025 |
| Ring and scan clocks | 20 MHz | setup slack +21.483 ns in shift and capture modes at ss | 025 |
| Setup margin by stage | 15%, 10%, 5%, 0% of the period | +1.960, +1.370, +1.440, +1.540 ns against 1.714, 1.143, 0.571, 0 | 025 |
| Throughput | 32 samples per cycle | 32 (testbench workload) | 025 |
| Trigger flag at the north edge | at most 12 cycles after the latest lane's word | 9 cycles | 025 |
| Readout rate | one word per cycle | 1.0 word per cycle | 025 |
| Starting utilization | 45% | outline fixed at 45.0% for the netlist at RTL freeze (run 008); 45.2% for the release netlist | 008, 025 |
| Outline | 3:1 strip, die at most 6,150,000 um2 | core 4,254.1 x 1,417.1 um (3.00:1), die 6,147,045 um2 | 008, 025 |
| Size | about 40,000 cells (planned) | 40,860 synthesized cells, depth 4 | 001, 025 |
| Static IR drop, 10 mW per SRAM | 3% per rail | 0.81% VPWR, 0.77% VGND | 025 |
| Clock taps | within 0.15 ns | 0.084 ns at ss routed, 0.072 ns after the clock tree (the flow's clock reports on the same layout) | 023 |
| Port registers | within 300 ps of the mean clock arrival (sign-off allows 500 ps in a block with macros) | sign-off: at most 0.228 ns at ss, 0.131 ns at tt, 0.083 ns at ff, with no clock change after routing; the flow's clock report -0.228 to +0.201 ns at ss for the same 420 registers and the same worst register, and -0.126 to +0.131 ns after the clock tree | 025, 023 |
| Input hold without a port driver (timing models) | >= 0 at ff with 50 ps uncertainty | +0.089 ns (scan inputs), +0.080 ns (lanes), from `make handoff` on the release layout | 025 |
| Pre-route RC against OpenRCX, max set at ss | 500 longest nets within 10% in capacitance, 100 worst paths within 5% in delay | missed: 238 of 500 nets outside (median -3.5%), 1 of 100 paths outside (median +1.1%, worst +5.5%) | 025 |
| Pre-route RC against OpenRCX, min set at ff | as above | missed: 187 of 500 nets outside (median -3.7%), 33 of 100 paths outside (worst +18.2%) | 025 |
| DRC, LVS, antennas | clean | clean (KLayout deck, Magic and Netgen, router's antenna check) | 025 |

## Using it

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen and Python 3. The synthesis, place-and-route, simulation and equivalence tools that the flow runs, their versions, and the step each one runs are listed in `tools/README.rst`.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command, as CI runs it: testbench, mutants and coverage through sign-off, synthesis, the flow through placement, equivalence of the placed netlist, the early sign-off check and the floorplan check |
| `make bench` | The twelve testbench runs |
| `make synth` | Synthesis to `build/synth/meridian_acq.v` |
| `make finish` | The flow to GDS in `build/flow/` (floorplan, scan, placement, clock tree, routing, the input hold and limit ECO, fill) |
| `make clock-report` | The clock report after the tree, on the tree step's pricing, at ss, tt and ff |
| `make route-report` | Timing of the routed block on OpenRCX's extraction at both corners, its clock report at ss, tt and ff, the agreement with the report after the tree, the clock wires by level and layer, and the clock figures |
| `make stage-margins` | The setup margin of each stage |
| `make rc-correlation`, `make rc-correlation-min` | The pre-route estimate against OpenRCX at the slow corner (max set) and the fast corner (min set) |
| `make handoff` | The views for chip integration in `build/handoff/` |
| `make signoff` | Rebuilds every stage, runs the whole sign-off and the project's own checks |

`build/` is where everything is made. The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the design review in `doc/design_review.rst` the integration notes in `doc/integration.rst` and the correlation record in `doc/correlation.rst`. The flow set-up in `flow_kit/`, which the chip's other blocks adopt unchanged, is described in `doc/flow.rst`.

## Closed and open

The RTL was frozen at commit `7dde3b8` and changed once since, at commit `742ca4d`, for the five cases of a second review of the plan (R11 to R15 in `doc/design_review.rst`, run 013).

Closed:

- RTL of every unit at full size, and its self-checking testbench of twelve runs, which pass in Verilator and in the four-state simulator. Sign-off's bench, gate-level simulation of the synthesized and routed netlists, coverage (99.5% of lines, 97.3% of branches) and mutant bars pass (run 025).
- The second review's cases: the descriptor names the record's trigger by its `ts_word` and input position, an apply disarms the trigger, a STOP keeps the valid/ready rule and ends the readout with an end word, and the core reloads the registers as they stand after a core reset. Each has a directed test that failed before the fix (`doc/design_review.rst`, R11 to R15).
- The core clock during a core reset: it may stop while `core_rst_n` is low and run at any rate up to 87.5 MHz (`doc/interface.rst`). The core reset run releases the reset with the clock stopped and restarts it at 397.3 ns, which kills the reload handshake's mutant that survived run 013.
- Synthesis, equivalence of the synthesized and routed netlists with the RTL, and CI's equivalence of the placed netlist.
- Floorplan, scan (nine chains, eight equal core chains), clock trunk, placement, routing with met5 kept clear of signal wires over the SRAMs, the input hold and limit ECO, fill and GDS, with every stage meeting its setup margin and sign-off passing timing in all three modes at ss, tt and ff, electrical limits, clocks, crossings, IR drop, DRC and LVS (run 025).
- Port registers within 300 ps of the mean at every corner from the clock tree alone, with no clock change after routing, and the flow's clock report and sign-off agreeing on the worst register (runs 023 and 025). The clock report after the tree puts them within -0.126 to +0.131 ns and the taps within 0.072 ns at ss.
- Hold at the inputs without a port driver, checked and repaired after routing, and shown by the hand-off's timing-model check (runs 019 and 025).
- Scan capture mode: the test procedure is stated in `doc/plan.rst` and `doc/integration.rst`, and sign-off times the mode with setup and hold positive at ss, tt and ff (runs 020 and 025).
- The project's own checks that `make signoff` runs: scan shift through every chain, the four-state reset check on RTL, synthesized and routed netlists, stage margins, floorplan and scan targets. The clock reports of taps and port registers, and their agreement, run with `make clock-report` and `make route-report`, not with `make signoff`.
- The flow's routed reports time the block on OpenRCX's extraction, as sign-off does, and agree with it (runs 016 and 019).
- The flow set-up that other blocks adopt (`flow_kit/`, `doc/flow.rst`), split from the block's own settings with the layout unchanged (run 014). Its clock tree step prices the wires by the extraction rules, and a block checks its tree at its own stage with `make clock-report` (run 023). A block can add its own ECO stages on the routed design before the fill.
- Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, and SDCs for each of the three modes and each corner that stand without the sign-off installation, with the LEF's pins checked against the floorplan and the Liberty's port timing against the budgets (`make handoff`, `doc/integration.rst`). The correlation record is `doc/correlation.rst`.

Open:

- RC correlation (`rc_correlation` in `signoff/pending`). At the slow corner 238 of the 500 longest nets fall outside 10% in capacitance and 1 of the 100 worst setup paths outside 5% in delay (+5.5%, a crossbar path of 6.8 ns). At the fast corner 187 nets and 33 paths fall outside, 32 of the paths half-cycle SRAM reads of 0.11 to 0.52 ns and one a scan output. The 101 nets that the ECO on the routed design changes after the global route are left out of the comparison (run 025). Keeping met5 clear over the SRAMs removed the class of nets and the two paths that missed in run 013, and a wire context of its own for the min RC set took that set from 320 to 179 nets outside (run 015). Four attempts on the net bound (runs 006, 009 and 015, the last a rule of twice the spacing on the long nets) failed, because coupling to neighbours that only the detailed router decides makes up 21 to 61% of a long net's capacitance. No new attempt was made for releases 1.1 and 1.2.
- The clock report after the tree and the routed one differ by more than 0.1 ns on 124 of the 420 port registers at ss (worst 0.183 ns) and on 7 at tt. Lane 1's input registers come out 0.17 ns earlier than foretold, on nets that extract 7 to 10% below the tree step's estimate, and the trigger and timestamp output registers up to 0.17 ns later, because the pad and tree nets that climb the middle channel detour round the macros and extract up to 52% above it. The tap spread agrees within 0.023 ns (run 023).
- The SRAM channels leave clock nets no straight path: met3 is blocked over the macros and met5 is kept clear, so the longest clock nets detour by up to 46%, which no estimate before routing shows (run 023).
- Hold at the inputs without a port driver is still mended after routing: the ECO's hold step gives 47 inputs a delay cell on this layout, because the flow's hold repair works on estimated wires. The step reruns with the flow whenever placement or routing changes (run 023).
- The locked limits give clock periods for the functional and shift modes only. Capture mode takes its period and uncertainty from an entry in `signoff/meridian_acq.toml`, the same as shift mode's, since sign-off otherwise holds it to the core period (run 020).
- Three drawn mutants survive, each the missing reset of a register that is loaded on every clock (lane `seeded`, `bank_recording`, `issued_valid`). None changes the ports at the specified clocks (runs 013 and 025).
- The correctable lane skew is 2 words, because `DESKEW_DEPTH` is at its lower limit of 4 to come nearest the planned size (run 001).
- The lane units are not held under their pins: the placer draws them towards the middle, and placement regions made wire length and congestion worse (run 007).
- The SRAM timing and power rest on the macro's typical-only view and an assumed 10 mW per macro, so those figures are estimates.
