# Meridian-ACQ

Meridian-ACQ is the sample reassembly block of a digital-oscilloscope acquisition ASIC. It takes eight 8b/10b lanes from the converter slices, aligns, decodes, descrambles and deskews them, puts the 32 samples of each 87.5 MHz cycle in time order (2.8 GS/s), triggers with hysteresis and a sub-sample timestamp, decimates, records into eight 512x32 SRAM banks and reads the record out over a 32-bit valid/ready port. Configuration arrives over a daisy-chained register ring at 20 MHz. It is one flat block on sky130hd, 4,274.6 x 1,438.1 um.

![Routed block](doc/layout.png)

**Status: not signed off.** `make signoff` from a clean checkout gives SIGNOFF PASS from the sign-off command (run 012), and the project's own checks pass except one: the pre-route RC estimate misses its capacitance bound against OpenRCX on the 500 longest nets. That item stands in `signoff/pending` with its figure.

## Targets and results

The figures come from run 012, `make signoff` from a clean checkout of commit `fb01ae7`, unless another run is named. Every run is listed in `runs/runs.csv`, with a record in `runs/`. Figures that touch the SRAMs rest on the macro's typical-only timing view with a 10% derate, and its power on the assumed 10 mW, so they are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV | 87.5 MHz (11.428 ns), setup uncertainty 0.343 ns | setup slack +1.236 ns | 012 |
| Hold at ss, tt and ff, both modes | >= 0 with 50 ps uncertainty | worst +0.040 ns (shift mode at ff), +0.173 ns in functional mode | 012 |
| Ring and scan shift clocks | 20 MHz | setup slack +42.1 ns in shift mode at ss | 012 |
| Setup margin by stage | 15%, 10%, 5%, 0% of the period | +2.451, +1.550, +1.820, +1.170 ns against 1.714, 1.143, 0.571, 0 | 012 |
| Throughput | 32 samples per cycle | 32 (testbench workload) | 012 |
| Trigger flag at the north edge | at most 12 cycles after the latest lane's word | 9 cycles | 012 |
| Readout rate | one word per cycle | 1.0 word per cycle | 012 |
| Starting utilization | 45% | 45.0% (netlist before scan) | 008 |
| Outline | 3:1 strip | core 4,254.1 x 1,417.1 um (3.00:1) | 008 |
| Size | about 40,000 cells (planned) | 40,334 synthesized cells, depth 4 | 001, 012 |
| Static IR drop, 10 mW per SRAM | 3% per rail | 0.81% VPWR, 0.76% VGND | 012 |
| Clock taps, port registers | taps within 0.15 ns, port registers within 300 ps of the mean | taps 0.070 ns at ss by the flow's extraction, sign-off's clocks check passed | 012 |
| Pre-route RC against OpenRCX | 500 longest nets within 10% in capacitance, 100 worst paths within 5% in delay | paths met (median +1.4%, worst +4.9%), nets missed (254 of 500 outside) | 012 |
| DRC, LVS, antennas | clean | clean (KLayout deck, Magic and Netgen, router's antenna check) | 012 |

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

`build/` is where everything is made. The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the design review in `doc/design_review.rst` and the integration notes in `doc/integration.rst`.

## Closed and open

The RTL is frozen at commit `7dde3b8`.

Closed:

- RTL of every unit at full size, and its self-checking testbench of twelve runs, which pass in Verilator and in the four-state simulator. Sign-off's bench, gate-level simulation of the synthesized and routed netlists, coverage and mutant bars pass. One mutant survives, a missing reset on a readout pipeline flag that changes no port (`runs/` and the mutant notes).
- Synthesis, equivalence of the synthesized and routed netlists with the RTL, and CI's equivalence of the placed netlist.
- Floorplan, scan (nine chains, eight equal core chains), clock trunk, placement, routing, fill and GDS, with every stage meeting its setup margin and sign-off passing timing in both modes at ss, tt and ff, electrical limits, clocks, crossings, IR drop, DRC and LVS (runs 010 and 012).
- The project's own checks: scan shift through every chain, the four-state reset check on RTL, synthesized and routed netlists, stage margins, floorplan and scan targets, clock taps.
- Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist and SDCs (`make handoff`).

Open:

- RC correlation (`rc_correlation` in `signoff/pending`): all 100 worst setup paths fall within 5% of OpenRCX in delay, but 254 of the 500 longest nets fall outside 10% in capacitance (run 012). Three attempts (runs 006 and 009) showed that coupling to neighbours, which only the detailed router decides, makes up 21 to 61% of a net's capacitance, so no layer set-up of the estimate meets the bound.
- The correctable lane skew is 2 words, because `DESKEW_DEPTH` is at its lower limit of 4 to come nearest the planned size (run 001).
- The lane units are not held under their pins: the placer draws them towards the middle, and placement regions made wire length and congestion worse (run 007).
- The SRAM timing and power rest on the macro's typical-only view and an assumed 10 mW per macro, so those figures are estimates.
- Capture mode (`test_mode` = 1, `scan_en` = 0) has no constraints of its own.
