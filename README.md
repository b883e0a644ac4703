# Meridian-ACQ

Meridian-ACQ is the sample reassembly block of a digital-oscilloscope acquisition ASIC. It takes eight 8b/10b lanes from the converter slices, aligns, decodes, descrambles and deskews them, puts the 32 samples of each 87.5 MHz cycle in time order (2.8 GS/s), triggers with hysteresis and a sub-sample timestamp, decimates, records into eight 512x32 SRAM banks and reads the record out over a 32-bit valid/ready port. Configuration arrives over a daisy-chained register ring at 20 MHz. It is one flat block on sky130hd, 4,272 x 1,437 um.

![Routed block](doc/layout.png)

**Status: not signed off.** The block is routed to GDS with timing met at both corners by the flow's own reports, and the sign-off run still has open items (see below and `signoff/pending`).

## Targets and results

Figures come from commit `HEAD` of this README's last update and name the run that made them. Runs are listed in `runs/runs.csv` with their records in `runs/`.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, ss 1.60 V 100 C, 5% OCV | 87.5 MHz (11.428 ns) | setup WNS +1.390 ns routed, flow extraction | 004 |
| Hold, ff | >= 0 with 50 ps uncertainty | +0.118 ns routed, flow extraction | 004 |
| Setup margin at synthesis, placement, CTS, routed | 15%, 10%, 5%, 0% of the period | see `make stage-margins` | 004 |
| Throughput | 32 samples per cycle | 32.00 (testbench workload) | bench |
| Trigger latency | at most 12 cycles | 9 cycles after the capture edge | bench |
| Readout rate | one word per cycle | 1.000 words per cycle | bench |
| Starting utilization | 45% | 45.1% (netlist before scan) | 004 |
| Outline | 3:1 strip | core 4,251.8 x 1,414.4 um (3.006) | 004 |
| Cells | about 40,000 (planned) | 40,342 synthesized, 57,146 placed with scan, taps and buffers | 001, 004 |
| Router DRC, antennas | 0 | 0, 0 | 004 |
| Clock tap spread, port-register skew | 0.15 ns, 300 ps | 0.052 ns, -0.186 to +0.157 ns at ss | 004 |
| Static IR drop | 3% per rail | see sign-off | |
| RC correlation | 10% capacitance, 5% delay | open | |

## Using it

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`, OpenROAD, Verilator, KLayout and Python 3. The synthesis, place-and-route, simulation and equivalence tools that the flow runs, and their versions, are listed in `tools/README.rst`.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command: testbench and mutants through sign-off, synthesis, the flow through placement, equivalence, the early sign-off check and the floorplan check |
| `make bench` | The twelve testbench runs |
| `make synth` | Synthesis to `build/synth/meridian_acq.v` |
| `make finish` | The flow to GDS in `build/flow/` (floorplan, placement, clock tree, routing, fill) |
| `make signoff` | Rebuilds every stage and runs the whole sign-off and the project's own checks |

The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, and the design review in `doc/design_review.rst`.

## Closed and open

Closed:

- Full RTL with its testbench: all twelve runs pass in both simulators, and the sign-off mutant bars are met.
- Placement, clock tree, routing and GDS with 0 overflow, 0 router violations and 0 antenna violations, and setup and hold met at ss and ff on the flow's extraction.

Open (each stands in `signoff/pending` with its figure):

- The full sign-off run.
- RC correlation of the pre-route estimate against OpenRCX.
