# Meridian-ACQ

Meridian-ACQ is the sample reassembly block of a digital-oscilloscope acquisition ASIC. It takes eight 8b/10b lanes from the converter slices, aligns, decodes, descrambles and deskews them, puts the 32 samples of each 87.5 MHz cycle in time order (2.8 GS/s), triggers with hysteresis and a sub-sample timestamp, decimates, records into eight 512x32 SRAM banks and reads the record out over a 32-bit valid/ready port. Configuration arrives over a daisy-chained register ring at 20 MHz. It is one flat block on sky130hd, 4,274.6 x 1,438.1 um.

![Routed block](doc/layout.png)

**Status: not signed off.** `make signoff` from a clean checkout gives SIGNOFF PASS from the sign-off command (run 013), and the project's own checks pass except one: the pre-route RC estimate misses its bounds against OpenRCX, in capacitance on the 500 longest nets and in delay on 2 of the 100 worst paths. That item stands in `signoff/pending` with its figure.

## Targets and results

The figures come from run 013, `make signoff` from a clean checkout of commit `ecda3dd`, unless another run is named. Every run is listed in `runs/runs.csv`, with a record in `runs/`. Figures that touch the SRAMs rest on the macro's typical-only timing view with a 10% derate, and its power on the assumed 10 mW, so they are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV | 87.5 MHz (11.428 ns), setup uncertainty 0.343 ns | setup slack +1.649 ns | 013 |
| Hold at ss, tt and ff, both modes | >= 0 with 50 ps uncertainty | worst +0.068 ns (ff, both modes) | 013 |
| Ring and scan shift clocks | 20 MHz | setup slack +21.8 ns in shift mode at ss | 013 |
| Setup margin by stage | 15%, 10%, 5%, 0% of the period | +1.960, +1.370, +1.490, +1.630 ns against 1.714, 1.143, 0.571, 0 | 013 |
| Throughput | 32 samples per cycle | 32 (testbench workload) | 013 |
| Trigger flag at the north edge | at most 12 cycles after the latest lane's word | 9 cycles | 013 |
| Readout rate | one word per cycle | 1.0 word per cycle | 013 |
| Starting utilization | 45% | 45.0% (netlist before scan) | 008 |
| Outline | 3:1 strip | core 4,254.1 x 1,417.1 um (3.00:1) | 008 |
| Size | about 40,000 cells (planned) | 40,860 synthesized cells, depth 4 | 001, 013 |
| Static IR drop, 10 mW per SRAM | 3% per rail | 0.81% VPWR, 0.77% VGND | 013 |
| Clock taps, port registers | taps within 0.15 ns; port registers within 300 ps of the mean (sign-off allows 500 ps in a block with macros) | taps 0.057 ns and port registers -0.243 to +0.083 ns at ss by the flow's extraction; sign-off found 0.408 ns at ss (lane 0 input register early) and passed | 013 |
| Pre-route RC against OpenRCX | 500 longest nets within 10% in capacitance, 100 worst paths within 5% in delay | paths missed (2 of 100 outside, median +1.2%, worst +6.7%), nets missed (253 of 500 outside) | 013 |
| DRC, LVS, antennas | clean | clean (KLayout deck, Magic and Netgen, router's antenna check) | 013 |

## Using it

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen and Python 3. The synthesis, place-and-route, simulation and equivalence tools that the flow runs, their versions, and the step each one runs are listed in `tools/README.rst`.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command, as CI runs it: testbench, mutants and coverage through sign-off, synthesis, the flow through placement, equivalence of the placed netlist, the early sign-off check and the floorplan check |
| `make bench` | The twelve testbench runs |
| `make synth` | Synthesis to `build/synth/meridian_acq.v` |
| `make finish` | The flow to GDS in `build/flow/` (floorplan, scan, placement, clock tree, routing, fill) |
| `make handoff` | The views for chip integration in `build/handoff/` |
| `make signoff` | Rebuilds every stage, runs the whole sign-off and the project's own checks |

`build/` is where everything is made. The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the design review in `doc/design_review.rst` and the integration notes in `doc/integration.rst`. The flow set-up in `flow_kit/`, which the chip's other blocks adopt unchanged, is described in *sky130hd flow kit*.

## Closed and open

The RTL was frozen at commit `7dde3b8` and changed once since, at commit `742ca4d`, for the five cases of a second review of the plan (R11 to R15 in `doc/design_review.rst`, run 013).

Closed:

- RTL of every unit at full size, and its self-checking testbench of twelve runs, which pass in Verilator and in the four-state simulator. Sign-off's bench, gate-level simulation of the synthesized and routed netlists, coverage and mutant bars pass. Four drawn mutants survive: three remove the reset of a register that is loaded on every clock, and one changes the reload handshake in a way that only a core clock far slower than specified would show. None changes the ports at the specified clocks (run 013).
- The second review's cases: the descriptor names the record's trigger by its `ts_word` and input position, an apply disarms the trigger, a STOP keeps the valid/ready rule and ends the readout with an end word, and the core reloads the registers as they stand after a core reset. Each has a directed test that failed before the fix (`doc/design_review.rst`, R11 to R15).
- Synthesis, equivalence of the synthesized and routed netlists with the RTL, and CI's equivalence of the placed netlist.
- Floorplan, scan (nine chains, eight equal core chains), clock trunk, placement, routing, fill and GDS, with every stage meeting its setup margin and sign-off passing timing in both modes at ss, tt and ff, electrical limits, clocks, crossings, IR drop, DRC and LVS (runs 010, 012 and 013).
- The project's own checks: scan shift through every chain, the four-state reset check on RTL, synthesized and routed netlists, stage margins, floorplan and scan targets, clock taps.
- Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, and SDCs for each mode and corner that stand without the sign-off installation (`make handoff`).

Open:

- RC correlation (`rc_correlation` in `signoff/pending`): 2 of the 100 worst setup paths fall outside 5% of OpenRCX in delay (worst +6.7%, estimate above extraction), and 253 of the 500 longest nets fall outside 10% in capacitance (run 013). The paths met the bound before the RTL change of run 013 (worst +4.9% in run 012). Three attempts (runs 006 and 009) showed that coupling to neighbours, which only the detailed router decides, makes up 21 to 61% of a net's capacitance, so no layer set-up of the estimate meets the bound.
- The correctable lane skew is 2 words, because `DESKEW_DEPTH` is at its lower limit of 4 to come nearest the planned size (run 001).
- The lane units are not held under their pins: the placer draws them towards the middle, and placement regions made wire length and congestion worse (run 007). Sign-off measures the earliest lane input register 0.408 ns before the mean clock arrival at ss, inside its 500 ps limit for a block with macros but outside the plan's own 300 ps, while the flow's extraction gives 0.243 ns (run 013).
- The SRAM timing and power rest on the macro's typical-only view and an assumed 10 mW per macro, so those figures are estimates.
- Capture mode (`test_mode` = 1, `scan_en` = 0) has no constraints of its own.
