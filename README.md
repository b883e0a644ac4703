# Meridian-ACQ

Meridian-ACQ is the sample reassembly block of a digital-oscilloscope acquisition ASIC. It takes eight 8b/10b lanes from the converter slices, aligns, decodes, descrambles and deskews them, puts the 32 samples of each core cycle in time order, triggers with hysteresis and a sub-sample timestamp, decimates, records into eight 512x32 SRAM banks and reads the record out over a 32-bit valid/ready port. Configuration arrives over a daisy-chained register ring at 20 MHz. It is one flat block on sky130hd, 4,274.6 x 1,438.1 um. One layout ships in two speed grades, the specification's 2.8 GS/s with an 87.5 MHz core clock (11.428 ns) and 3.2 GS/s at 100 MHz (10 ns).

**Status: not signed off.** Release 2.4 is revision `0x04`, a metal-only change on release 2.3's layout (revision `0x03`), which keeps release 2.1's base layers with the changes of revisions `0x02` (STATUS bit 22, level crossed) and `0x03` (lanes held until the core is configured). It restarts the deskew's count of words without a marker at every lane's marker, also while the deskew is locked, so that after a deskew error the deskew opens its next round only on a marker that follows at least `DESKEW_DEPTH` words without one and loses no further marker period. No port, pin or register field changes, and the ID reads `0x4D41_0004`. It passes the sign-off command at both grades, as its base and revisions `0x02` and `0x03` do, and every stage meets its setup margin, but two of the project's own checks fail (see Open).

![Routed block, release 2.1's base layers, which releases 2.2 to 2.4 keep](doc/layout.png)

## Targets and results

The results are release 2.4's (revision `0x04`), from its record runs 048 and 049, `make eco-signoff ECO=deskew_quiet` at each grade with `--record` (`THREADS=8 FLOW_CORES=8` at 2.8 GS/s, `THREADS=4 FLOW_CORES=4` at 3.2 GS/s) in clean checkouts of commit `356551d`, where make rebuilt release 2.1's layout and those of revisions `0x02` and `0x03` to their released final DEFs first. The stage margins of the base layers are release 2.1's (runs 036 and 037), and each change is held to the routed margin by its own sign-off. Figures that involve the SRAMs are estimates, from the macro's typical-only timing view (derated by 10%) and an assumed 10 mW.

| Item | Target (3.2 GS/s where it differs) | 2.8 GS/s | 3.2 GS/s |
|---|---|---|---|
| Core clock, setup at ss | 11.428 ns (10 ns), uncertainty 0.343 ns | +2.402 ns | +0.974 ns |
| Hold at ss, tt, ff, three modes | >= 0 with 50 ps | +0.064 ns | +0.064 ns |
| Stage margins: synthesis, placement, clock tree, routed | 1.714, 1.143, 0.571, 0 ns (1.5, 1.0, 0.5, 0) | base +3.557, +2.520, +2.710, +2.300; changes +2.402 | base +2.129, +1.090, +1.280, +0.880; changes +0.974 |
| Port budgets outside the block | lanes 4.6, `trig_*`/`ts_*` 5.7, `rd_*` 5.1, ring 20 ns | met | met |
| Throughput | 32 samples per cycle | 32 | 32 |
| Trigger flag at the north edge, after the latest lane's word | at most 12 cycles | 9 after its capture edge, 10 after it is presented, 11 when it starts at bit offset 0 | same |
| Readout rate | one word per cycle | 1.0 | 1.0 |
| Testbench at the grade's period | 12 of 12 runs pass | 12 of 12 | 6 of 12 (open) |
| Utilization, die area | 45% at start, at most 6,150,000 um2 | 45.2% at start, 49.5% routed, 6,147,045 um2 | same layout |
| Power at tt, workload | none | 204.6 mW | 221.9 mW |
| Static IR drop, VPWR and VGND | 3% per rail | 0.81%, 0.77% | 0.86%, 0.82% |
| Port registers from the mean clock | within 300 ps | 0.221 ns | 0.221 ns |
| Clock taps routed at ss, tt, ff | within 0.15 ns | 0.105, 0.064, 0.038 ns | same layout |
| Input hold at ff, no port driver | >= 0 with 50 ps | +0.069 ns | +0.069 ns |
| RC estimate against OpenRCX, outside at ss and ff | 500 nets within 10%, 100 paths within 5% | 222 and 188 nets, 0 and 62 paths | 222 and 188 nets, 0 and 3 paths |
| DRC, LVS, antennas | clean | clean | clean |
| Metal-only changes: cells added, removed, moved or resized | 0, base layers, pins and clock tree as released | 0, 0 and 0 | 0, 0 and 0 |

## Releases

A release is a commit that holds the sign-off record of its own layout, and its release runs are plain sign-offs from a clean checkout of it. Every run is listed in `runs/runs.csv`, and each release stays buildable from its commit.

| Release | Commit | Record runs | Release runs | Note |
|---|---|---|---|---|
| 2.4 | `5036275` | 048, 049 | 050, 051 | revision `0x04` on 2.3's layout, records of `356551d` |
| 2.3 | `2bada50` | 044, 045 | 046, 047 | revision `0x03` on 2.2's layout, records of `75ebe64` |
| 2.2 | `ab59ba6` | 040, 041 | 042, 043 | revision `0x02` on 2.1's base layers, records of `cd7267e` |
| 2.1 | `2df51d1` | 036, 037 | 038, 039 | records of `2cc244d` |
| 2.0 | `900d6b6` | 029, 030 | 031, 032 | records of `9f6c51f` |
| 1.2 | `a5c879a` | 024 | 025 | record of `4d324f5` |
| 1.1 | `db9fe7a` | 021 | 022 | record of `b01a1f0`, whose final DEF the RC check refused |
| 1.0 | `9d61668` | 017 | 018 | record of `623ab7c`, which fails the record check |

## Open

Two checks stand in `signoff/pending`, and a metal-only release cannot reach either. The pre-route RC estimate misses OpenRCX on 222 of the 500 longest nets at ss and 188 at ff, because the coupling that only the detailed router decides is large on long nets. At 10 ns six of the twelve locked testbench runs miss ring-action deadlines set for 11.428 ns, with no data error. Smaller items (setup at 10 ns after the input hold repair, spares far from the bank flags, the clock reports' agreement at ss, one surviving mutant, the limits of the new tests, an older core reset check that fails at `DESKEW_DEPTH` 12) are listed in `doc/release_notes.rst`.

## Using it

You need the installed sign-off command `signoff`, OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A PDK in `$PDK_ROOT`, OpenROAD, Yosys, Verilator, KLayout, Magic, Netgen and Python 3. The synthesis, place-and-route, simulation and equivalence tools that the flow runs, their versions, and the step each one runs are listed in `tools/README.rst`.

| Command | Does |
|---|---|
| `bash .ci/run` | The test command, as CI runs it, from the testbench and each ECO's patched testbench to the placed netlist's checks |
| `make bench` | The twelve testbench runs |
| `make synth` | Synthesis to `build/synth/meridian_acq.v` |
| `make finish` | The flow to GDS in `build/flow/` |
| `make clock-report` | Clock report after the tree at ss, tt and ff |
| `make route-report` | Routed timing, clock and spare reports |
| `make stage-margins`, `make stage-margins GRADE=3g2` | Setup margin of each stage |
| `make path-classes GRADE=3g2` | Worst path of each class |
| `make bench-grade GRADE=3g2` | The testbench at the grade's core period |
| `make rc-correlation`, `make rc-correlation-min` | Pre-route RC against OpenRCX at ss and ff |
| `make handoff`, `make handoff GRADE=3g2` | Views of release 2.1's layout for chip integration |
| `make eco-handoff ECO=deskew_quiet`, the same with `GRADE=3g2` | Views of revision `0x04` for chip integration, with the spare map after the change (`ECO=lane_hold` for revision `0x03`, `ECO=level_crossed` for revision `0x02`) |
| `make eco-signoff ECO=NAME`, `make eco-clock-report ECO=NAME` | Signs off the metal-only ECO in `eco/NAME/` after its changed-net report, and reports its clock |
| `make eco-bench-grade ECO=NAME GRADE=3g2` | An ECO's patched testbench at the grade's core period |
| `make eco-bench-depth ECO=NAME` | An ECO's patched core_reset and ring runs at `DESKEW_DEPTH` 12 (`ECO_DEPTH`, `ECO_DEPTH_TESTS`) |
| `make signoff` | Rebuilds everything, signs off at 2.8 GS/s, runs the project's checks and judges every ECO in `eco/` |
| `make signoff-3g2` | The same at 3.2 GS/s, with the testbench at 10 ns |

Everything is made in `build/`. The release history is in `doc/release_notes.rst`, the specification in `doc/plan.rst`, the ports and registers in `doc/interface.rst`, the design review in `doc/design_review.rst`, the integration notes in `doc/integration.rst` and the correlation record in `doc/correlation.rst`. The flow set-up in `flow_kit/`, which the chip's other blocks adopt unchanged, is described in `doc/flow.rst`, and metal-only ECOs in `eco/README.rst`.
