# Meridian-ACQ

Meridian-ACQ is the sample reassembly block of a digital-oscilloscope acquisition ASIC. It takes eight 8b/10b lanes from the converter slices, aligns, decodes, descrambles and deskews them, puts the 32 samples of each 87.5 MHz cycle in time order (2.8 GS/s), triggers with hysteresis and a sub-sample timestamp, decimates, records into eight 512x32 SRAM banks and reads the record out over a 32-bit valid/ready port. Configuration arrives over a daisy-chained register ring at 20 MHz. It is one flat block on sky130hd, 4,274.6 x 1,438.1 um.

**Status: not signed off.** Release 1.1 is commit `db9fe7a`, which holds the record of its own layout. A plain `make signoff` from a clean checkout of it gives SIGNOFF PASS from the sign-off command (run 022), and every stage meets its setup margin. The project's own checks pass except one: the pre-route RC estimate misses its bounds against OpenRCX, on 226 of the 500 longest nets in capacitance and on 2 of the 100 worst setup paths in delay at the slow corner, and at the fast corner as well. That item stands in `signoff/pending` with its figures. Release 1.0 is commit `9d61668` (run 018).

Since release 1.0:

- Every `core_clk` port register lies within 300 ps of the mean clock arrival at ss, tt and ff. An ECO after routing gives the 160 early lane input registers clock buffers of their own, on OpenRCX's extraction (run 019).
- Hold at every input is non-negative at ff without a port driver, as the delivered timing models time the block: +0.038 ns on the scan inputs and +0.049 ns on the lanes. The same ECO puts a delay cell behind three inputs, and the integration notes no longer ask the top for extra hold margin.
- Scan capture mode is constrained (`constraints/capture.sdc`, one capture pulse on one domain at a time) and timed by sign-off as a third mode (run 020), and the hand-off writes its constraints.
- Commit `9d61668`, not `623ab7c`, is named release 1.0, because `623ab7c` fails the record check on a plain sign-off (runs 017 and 018).

![Routed block](doc/layout.png)

## Targets and results

The figures come from run 022, a plain `make signoff THREADS=8 FLOW_CORES=8` from a clean checkout of commit `db9fe7a` (release 1.1), unless another run is named. Run 021 recorded the same layout with `--record` from commit `b01a1f0`, and its figures are those in `runs/signoff.csv`. A release is a commit that holds its own record, and its release run is a plain `make signoff` from a clean checkout of it. Every run is listed in `runs/runs.csv`, with a record in `runs/`. Figures that touch the SRAMs rest on the macro's typical-only timing view with a 10% derate, and its power on the assumed 10 mW, so they are estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV | 87.5 MHz (11.428 ns), setup uncertainty 0.343 ns | setup slack +1.332 ns | 022 |
| Hold at ss, tt and ff, three modes | >= 0 with 50 ps uncertainty | worst +0.068 ns (ff, every mode) | 022 |
| Ring and scan clocks | 20 MHz | setup slack +21.273 ns in shift and capture modes at ss | 022 |
| Setup margin by stage | 15%, 10%, 5%, 0% of the period | +1.960, +1.370, +1.520, +1.290 ns against 1.714, 1.143, 0.571, 0 | 022 |
| Throughput | 32 samples per cycle | 32 (testbench workload) | 022 |
| Trigger flag at the north edge | at most 12 cycles after the latest lane's word | 9 cycles | 022 |
| Readout rate | one word per cycle | 1.0 word per cycle | 022 |
| Starting utilization | 45% | outline fixed at 45.0% for the netlist at RTL freeze (run 008); 45.2% for the release netlist | 008, 022 |
| Outline | 3:1 strip, die at most 6,150,000 um2 | core 4,254.1 x 1,417.1 um (3.00:1), die 6,147,045 um2 | 008, 022 |
| Size | about 40,000 cells (planned) | 40,860 synthesized cells, depth 4 | 001, 022 |
| Static IR drop, 10 mW per SRAM | 3% per rail | 0.81% VPWR, 0.77% VGND | 022 |
| Clock taps | within 0.15 ns | 0.101 ns at ss (the flow's clock report on the same final DEF) | 019 |
| Port registers | within 300 ps of the mean clock arrival (sign-off allows 500 ps in a block with macros) | sign-off: at most 0.155 ns at ss, 0.088 ns at tt, 0.057 ns at ff; the flow's clock report -0.112 to +0.155 ns at ss for the same 420 registers, on the same final DEF in run 019 | 022, 019 |
| Input hold without a port driver (timing models) | >= 0 at ff with 50 ps uncertainty | +0.038 ns (scan inputs), +0.049 ns (lanes), from `make handoff` on the release layout | 022 |
| Pre-route RC against OpenRCX, max set at ss | 500 longest nets within 10% in capacitance, 100 worst paths within 5% in delay | missed: 226 of 500 nets outside (median -4.1%), 2 of 100 paths outside (median +1.1%, worst +5.2%) | 022 |
| Pre-route RC against OpenRCX, min set at ff | as above | missed: 179 of 500 nets outside (median -4.4%), 44 of 100 paths outside (worst +25.8%) | 022 |
| DRC, LVS, antennas | clean | clean (KLayout deck, Magic and Netgen, router's antenna check) | 022 |

## Using it

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen and Python 3. The synthesis, place-and-route, simulation and equivalence tools that the flow runs, their versions, and the step each one runs are listed in `tools/README.rst`.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command, as CI runs it: testbench, mutants and coverage through sign-off, synthesis, the flow through placement, equivalence of the placed netlist, the early sign-off check and the floorplan check |
| `make bench` | The twelve testbench runs |
| `make synth` | Synthesis to `build/synth/meridian_acq.v` |
| `make finish` | The flow to GDS in `build/flow/` (floorplan, scan, placement, clock tree, routing, the port ECO, fill) |
| `make route-report` | Timing of the routed block on OpenRCX's extraction at both corners, and its clock report at ss, tt and ff |
| `make stage-margins` | The setup margin of each stage |
| `make rc-correlation`, `make rc-correlation-min` | The pre-route estimate against OpenRCX at the slow corner (max set) and the fast corner (min set) |
| `make handoff` | The views for chip integration in `build/handoff/` |
| `make signoff` | Rebuilds every stage, runs the whole sign-off and the project's own checks |

`build/` is where everything is made. The specification is in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the design review in `doc/design_review.rst` the integration notes in `doc/integration.rst` and the correlation record in `doc/correlation.rst`. The flow set-up in `flow_kit/`, which the chip's other blocks adopt unchanged, is described in `doc/flow.rst`.

## Closed and open

The RTL was frozen at commit `7dde3b8` and changed once since, at commit `742ca4d`, for the five cases of a second review of the plan (R11 to R15 in `doc/design_review.rst`, run 013).

Closed:

- RTL of every unit at full size, and its self-checking testbench of twelve runs, which pass in Verilator and in the four-state simulator. Sign-off's bench, gate-level simulation of the synthesized and routed netlists, coverage (99.5% of lines, 97.3% of branches) and mutant bars pass (run 022).
- The second review's cases: the descriptor names the record's trigger by its `ts_word` and input position, an apply disarms the trigger, a STOP keeps the valid/ready rule and ends the readout with an end word, and the core reloads the registers as they stand after a core reset. Each has a directed test that failed before the fix (`doc/design_review.rst`, R11 to R15).
- The core clock during a core reset: it may stop while `core_rst_n` is low and run at any rate up to 87.5 MHz (`doc/interface.rst`). The core reset run releases the reset with the clock stopped and restarts it at 397.3 ns, which kills the reload handshake's mutant that survived run 013.
- Synthesis, equivalence of the synthesized and routed netlists with the RTL, and CI's equivalence of the placed netlist.
- Floorplan, scan (nine chains, eight equal core chains), clock trunk, placement, routing with met5 kept clear of signal wires over the SRAMs, the port ECO, fill and GDS, with every stage meeting its setup margin and sign-off passing timing in all three modes at ss, tt and ff, electrical limits, clocks, crossings, IR drop, DRC and LVS (run 022).
- Port registers within 300 ps of the mean at every corner, with the flow's clock report and sign-off agreeing on the worst register (runs 019 and 022).
- Hold at the inputs without a port driver, repaired after routing (run 019), and shown by the hand-off's timing-model check.
- Scan capture mode: the test procedure is stated in `doc/plan.rst` and `doc/integration.rst`, and sign-off times the mode with setup and hold positive at ss, tt and ff (runs 020 and 022).
- The project's own checks that `make signoff` runs: scan shift through every chain, the four-state reset check on RTL, synthesized and routed netlists, stage margins, floorplan and scan targets. The clock report of taps and port registers runs with `make route-report`, not with `make signoff`.
- The flow's routed reports time the block on OpenRCX's extraction, as sign-off does, and agree with it (runs 016 and 019).
- The flow set-up that other blocks adopt (`flow_kit/`, `doc/flow.rst`), split from the block's own settings with the layout unchanged (run 014). A block can add its own ECO stages on the routed design before the fill.
- Hand-off views: GDS, LEF, Liberty and SPEF for each corner, netlist, and SDCs for each of the three modes and each corner that stand without the sign-off installation, with the LEF's pins checked against the floorplan and the Liberty's port timing against the budgets (`make handoff`, `doc/integration.rst`). The correlation record is `doc/correlation.rst`.

Open:

- RC correlation (`rc_correlation` in `signoff/pending`). At the slow corner 226 of the 500 longest nets fall outside 10% in capacitance and 2 of the 100 worst setup paths outside 5% in delay (worst +5.2%, the core reset's recovery to two flags of bank 5, whose buffered nets are about 10% longer in global route than routed). At the fast corner 179 nets and 44 paths fall outside, the paths all half-cycle SRAM reads of 0.10 to 0.28 ns. The 71 nets that the port ECO changes after the global route are left out of the comparison (run 021). Keeping met5 clear over the SRAMs removed the class of nets and the two paths that missed in run 013, and a wire context of its own for the min RC set took that set from 320 to 179 nets outside (run 015). Four attempts on the net bound (runs 006, 009 and 015, the last a rule of twice the spacing on the long nets) failed, because coupling to neighbours that only the detailed router decides makes up 21 to 61% of a long net's capacitance. No new attempt was made for release 1.1.
- The port registers are brought to the mean after routing. The tree step balances its leaves on an estimate that puts clock wires on met3 and met4, while the leaf nets route on met1 and met2, so no report before routing shows the offset, and the ECO must run again whenever placement or routing changes (run 019).
- The locked limits give clock periods for the functional and shift modes only. Capture mode takes its period and uncertainty from an entry in `signoff/meridian_acq.toml`, the same as shift mode's, since sign-off otherwise holds it to the core period (run 020).
- Three drawn mutants survive, each the missing reset of a register that is loaded on every clock (lane `seeded`, `bank_recording`, `issued_valid`). None changes the ports at the specified clocks (runs 013 and 022).
- The correctable lane skew is 2 words, because `DESKEW_DEPTH` is at its lower limit of 4 to come nearest the planned size (run 001).
- The lane units are not held under their pins: the placer draws them towards the middle, and placement regions made wire length and congestion worse (run 007).
- The SRAM timing and power rest on the macro's typical-only view and an assumed 10 mW per macro, so those figures are estimates.
