# Meridian-ACQ

Meridian-ACQ is the sample reassembly block of a digital-oscilloscope acquisition ASIC. It takes eight 8b/10b lanes from the converter slices, aligns, decodes, descrambles and deskews them, puts the 32 samples of each 87.5 MHz cycle in time order (2.8 GS/s), triggers with hysteresis and a sub-sample timestamp, decimates, records into eight 512x32 SRAM banks and reads the record out over a 32-bit valid/ready port. Configuration arrives over a daisy-chained register ring at 20 MHz. It is one flat block on sky130hd, 4,274.6 x 1,438.1 um.

**Status: not signed off.** Release 1.0 is commit `9d61668`, the first commit that holds the record of its own layout. `make signoff` from a clean checkout of that layout gives SIGNOFF PASS from the sign-off command (run 017), and the project's own checks pass except one: the pre-route RC estimate misses its bounds against OpenRCX, on 226 of the 500 longest nets in capacitance and on 2 of the 100 worst setup paths in delay at the slow corner, and at the fast corner as well. That item stands in `signoff/pending` with its figures.

![Routed block](doc/layout.png)

## Targets and results

The figures come from run 017, `make signoff THREADS=8 FLOW_CORES=8 SIGNOFF_FLAGS=--record` from a clean checkout of commit `623ab7c`, unless another run is named. Commit `9d61668` adds that run's record to `runs/signoff.csv` and changes nothing that the layout is built from, so it is release 1.0. A plain `make signoff` of `623ab7c` fails the `record` check, because its `runs/signoff.csv` still holds run 013's figures (setup slack 1.6485 ns against 1.3323 ns measured). A release is therefore a commit that holds its own record, and its release run is a plain `make signoff` from a clean checkout of it. Every run is listed in `runs/runs.csv`, with a record in `runs/`. Figures that touch the SRAMs rest on the macro's typical-only timing view with a 10% derate, and its power on the assumed 10 mW, so they are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV | 87.5 MHz (11.428 ns), setup uncertainty 0.343 ns | setup slack +1.332 ns | 017 |
| Hold at ss, tt and ff, both modes | >= 0 with 50 ps uncertainty | worst +0.068 ns (ff, both modes) | 017 |
| Ring and scan shift clocks | 20 MHz | setup slack +21.273 ns in shift mode at ss | 017 |
| Setup margin by stage | 15%, 10%, 5%, 0% of the period | +1.960, +1.370, +1.520, +1.290 ns against 1.714, 1.143, 0.571, 0 | 017 |
| Throughput | 32 samples per cycle | 32 (testbench workload) | 017 |
| Trigger flag at the north edge | at most 12 cycles after the latest lane's word | 9 cycles | 017 |
| Readout rate | one word per cycle | 1.0 word per cycle | 017 |
| Starting utilization | 45% | outline fixed at 45.0% for the netlist at RTL freeze (run 008); 45.2% for the release netlist | 008, 017 |
| Outline | 3:1 strip, die at most 6,150,000 um2 | core 4,254.1 x 1,417.1 um (3.00:1), die 6,147,045 um2 | 008, 017 |
| Size | about 40,000 cells (planned) | 40,860 synthesized cells, depth 4 | 001, 017 |
| Static IR drop, 10 mW per SRAM | 3% per rail | 0.81% VPWR, 0.77% VGND | 017 |
| Clock taps, port registers | taps within 0.15 ns; port registers within 300 ps of the mean (sign-off allows 500 ps in a block with macros) | sign-off: lane 0 input register 0.344 ns early at ss, 0.190 ns at tt, 0.125 ns at ff; missed at ss | 017 |
| Pre-route RC against OpenRCX, max set at ss | 500 longest nets within 10% in capacitance, 100 worst paths within 5% in delay | missed: 226 of 500 nets outside (median -4.1%), 2 of 100 paths outside (median +1.1%, worst +5.2%) | 017 |
| Pre-route RC against OpenRCX, min set at ff | as above | missed: 179 of 500 nets outside (median -4.4%), 42 of 100 paths outside (worst +25.8%) | 017 |
| DRC, LVS, antennas | clean | clean (KLayout deck, Magic and Netgen, router's antenna check) | 017 |

## Using it

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen and Python 3. The synthesis, place-and-route, simulation and equivalence tools that the flow runs, their versions, and the step each one runs are listed in `tools/README.rst`.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command, as CI runs it: testbench, mutants and coverage through sign-off, synthesis, the flow through placement, equivalence of the placed netlist, the early sign-off check and the floorplan check |
| `make bench` | The twelve testbench runs |
| `make synth` | Synthesis to `build/synth/meridian_acq.v` |
| `make finish` | The flow to GDS in `build/flow/` (floorplan, scan, placement, clock tree, routing, fill) |
| `make route-report` | Timing of the routed block on OpenRCX's extraction at both corners, and its clock report |
| `make stage-margins` | The setup margin of each stage |
| `make rc-correlation`, `make rc-correlation-min` | The pre-route estimate against OpenRCX at the slow corner (max set) and the fast corner (min set) |
| `make handoff` | The views for chip integration in `build/handoff/` |
| `make signoff` | Rebuilds every stage, runs the whole sign-off and the project's own checks |

`build/` is where everything is made. The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the design review in `doc/design_review.rst` the integration notes in `doc/integration.rst` and the correlation record in `doc/correlation.rst`. The flow set-up in `flow_kit/`, which the chip's other blocks adopt unchanged, is described in `doc/flow.rst`.

## Closed and open

The RTL was frozen at commit `7dde3b8` and changed once since, at commit `742ca4d`, for the five cases of a second review of the plan (R11 to R15 in `doc/design_review.rst`, run 013).

Closed:

- RTL of every unit at full size, and its self-checking testbench of twelve runs, which pass in Verilator and in the four-state simulator. Sign-off's bench, gate-level simulation of the synthesized and routed netlists, coverage (99.5% of lines, 97.3% of branches) and mutant bars pass (run 017).
- The second review's cases: the descriptor names the record's trigger by its `ts_word` and input position, an apply disarms the trigger, a STOP keeps the valid/ready rule and ends the readout with an end word, and the core reloads the registers as they stand after a core reset. Each has a directed test that failed before the fix (`doc/design_review.rst`, R11 to R15).
- The core clock during a core reset: it may stop while `core_rst_n` is low and run at any rate up to 87.5 MHz (`doc/interface.rst`). The core reset run releases the reset with the clock stopped and restarts it at 397.3 ns, which kills the reload handshake's mutant that survived run 013.
- Synthesis, equivalence of the synthesized and routed netlists with the RTL, and CI's equivalence of the placed netlist.
- Floorplan, scan (nine chains, eight equal core chains), clock trunk, placement, routing with met5 kept clear of signal wires over the SRAMs, fill and GDS, with every stage meeting its setup margin and sign-off passing timing in both modes at ss, tt and ff, electrical limits, clocks, crossings, IR drop, DRC and LVS (run 017).
- The project's own checks: scan shift through every chain, the four-state reset check on RTL, synthesized and routed netlists, stage margins, floorplan and scan targets, clock taps.
- The flow's routed reports time the block on OpenRCX's extraction, as sign-off does, and agree with it (run 016).
- The flow set-up that other blocks adopt (`flow_kit/`, `doc/flow.rst`), split from the block's own settings with the layout unchanged (run 014).
- Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, and SDCs for each mode and corner that stand without the sign-off installation, with the LEF's pins checked against the floorplan and the Liberty's port timing against the budgets (`make handoff`, `doc/integration.rst`). The correlation record is `doc/correlation.rst`.

Open:

- RC correlation (`rc_correlation` in `signoff/pending`). At the slow corner 226 of the 500 longest nets fall outside 10% in capacitance and 2 of the 100 worst setup paths outside 5% in delay (worst +5.2%, the core reset's recovery to two flags of bank 5, whose buffered nets are about 10% longer in global route than routed). At the fast corner 179 nets and 42 paths fall outside, the paths all half-cycle SRAM reads of 0.10 to 0.28 ns. Keeping met5 clear over the SRAMs removed the class of nets and the two paths that missed in run 013, and a wire context of its own for the min RC set took that set from 320 to 179 nets outside (run 015). Four attempts on the net bound (runs 006, 009 and 015, the last a rule of twice the spacing on the long nets) failed, because coupling to neighbours that only the detailed router decides makes up 21 to 61% of a long net's capacitance.
- Port-register clock offset: sign-off measures the lane 0 input registers 0.344 ns before the mean clock arrival at ss, inside its 500 ps limit for a block with macros but outside the plan's own 300 ps. They hang from leaves near the trunk taps that the tree step leaves early, and no estimate before routing shows them (runs 011 and 016).
- Three drawn mutants survive, each the missing reset of a register that is loaded on every clock (lane `seeded`, `bank_recording`, `issued_valid`). None changes the ports at the specified clocks (runs 013 and 017).
- Timed without a port driver, as the delivered timing models are, hold at ff on the scan inputs reads -0.012 ns and on the lanes +0.010 ns. Sign-off, with the driver that the constraints assume, passes, and `doc/integration.rst` asks the top for 0.02 ns of hold margin on `scan_in`.
- The correctable lane skew is 2 words, because `DESKEW_DEPTH` is at its lower limit of 4 to come nearest the planned size (run 001).
- The lane units are not held under their pins: the placer draws them towards the middle, and placement regions made wire length and congestion worse (run 007).
- The SRAM timing and power rest on the macro's typical-only view and an assumed 10 mW per macro, so those figures are estimates.
- Capture mode (`test_mode` = 1, `scan_en` = 0) has no constraints of its own.
