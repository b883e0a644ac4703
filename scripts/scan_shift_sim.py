#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

FLUSH = "0011" * 4
SHIFT_PERIOD_NS = 50
HEADER = re.compile(r"^chain (\d+) clock (\S+) length (\d+) (scan_in\[\d+\]) (scan_out\[\d+\])$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")
RESULT = re.compile(r"^scan_shift: cycle (\d+) out ([01xzXZ]+)$")


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


def need_file(path, what):
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        fail(f"{what} {path} is missing or empty")


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = HEADER.match(line)
        if header:
            index, clock, length, scan_in, scan_out = header.groups()
            chains.append({"index": int(index), "clock": clock, "length": int(length),
                           "scan_in": scan_in, "scan_out": scan_out, "flops": []})
        elif chains and not line.startswith("chain ") and " " not in line.strip():
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if not chains:
        fail(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops for a length of {chain['length']}")
    return chains


def read_ports(netlist, top):
    ports = {}
    in_top = False
    with open(netlist) as stream:
        for line in stream:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            if line.startswith("endmodule") or re.match(r"^\s*(wire|sky130_)", line):
                break
            port = PORT.match(line)
            if port:
                direction, high, low, name = port.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name] = (direction, width)
    if not ports:
        fail(f"no ports of module {top} found in {netlist}")
    return ports


# Scan cells by instance name
def scan_instances(netlist):
    pattern = re.compile(r"^\s*(sky130_fd_sc_hd__s\w+)\s+\\?(\S+)\s*\(")
    found = {}
    with open(netlist) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                found[match.group(2)] = match.group(1)
    return found


def cut_link(netlist, target, flop):
    text = Path(netlist).read_text()
    escaped = re.escape("\\" + flop)
    start = re.search(rf"^\s*sky130_fd_sc_hd__\w+\s+{escaped}\s+\(", text, re.M)
    if not start:
        fail(f"flop {flop} to cut is not in {netlist}")
    end = text.index(");", start.end())
    body = text[start.end():end]
    new_body, count = re.subn(r"\.SCD\(([^()]*)\)", ".SCD()", body)
    if count != 1:
        fail(f"flop {flop} has no scan input to cut")
    Path(target).write_text(text[:start.end()] + new_body + text[end:])


def write_bench(path, ports, chains, patterns, cycles, top):
    scan_width = ports["scan_in"][1]
    lines = ["// Scan shift bench", "`timescale 1ns/1ps", "`default_nettype wire", "",
             "module scan_shift_bench;", ""]
    for name, (direction, width) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  reg [{scan_width - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{path.parent / "pattern.txt"}", pattern);')
    for name, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"    {name} = '0;")
    # Both resets stay off, because in test mode they reach every flop directly
    lines.append("    test_mode = 1'b1;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    core_rst_n = 1'b1;")
    lines.append("    ring_rst_n = 1'b1;")
    # Drive scan_in early in the cycle and sample scan_out just before the rising edge
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      #5 scan_in = pattern[cycle];")
    lines.append('      #15 $display("scan_shift: cycle %0d out %b", cycle, scan_out);')
    lines.append(f"      #5 core_clk = 1'b1; ring_clk = 1'b1;")
    lines.append(f"      #{SHIFT_PERIOD_NS // 2} core_clk = 1'b0; ring_clk = 1'b0;")
    lines.append("    end")
    lines.append('    $display("scan_shift: bench done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")

    # One line a cycle, scan_in[0] rightmost
    rows = []
    for cycle in range(cycles):
        bits = ["0"] * scan_width
        for chain in chains:
            position = int(re.search(r"\[(\d+)\]", chain["scan_in"]).group(1))
            bits[scan_width - 1 - position] = patterns[chain["index"]][cycle]
        rows.append("".join(bits))
    (path.parent / "pattern.txt").write_text("\n".join(rows) + "\n")


# Cell models from the kit's Liberty
# The kit's Verilog models build their flops from UDPs. In Verilator they shortened every core
# chain by 3 to 19 cycles, where Icarus shifted the same netlist right, so the flops come from
# Liberty instead. Liberty leaves the clock gates out: each drive strength gets the project's model.
def cell_models(liberty, clock_gate_model, netlist, work, timeout):
    models = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        work / "cells.log", timeout)
    need_file(models, "cell models")
    gates = sorted(set(re.findall(r"^\s*(sky130_fd_sc_hd__sdlclkp_\d+)\s", Path(netlist).read_text(), re.M)))
    wrappers = []
    for gate in gates:
        if gate != "sky130_fd_sc_hd__sdlclkp_1":
            wrappers.append(f"module {gate} (input CLK, input GATE, input SCE, output GCLK);\n"
                            f"  sky130_fd_sc_hd__sdlclkp_1 u_gate (.CLK(CLK), .GATE(GATE), .SCE(SCE), .GCLK(GCLK));\n"
                            f"endmodule\n")
    gate_models = work / "clock_gates.v"
    gate_models.write_text("// Clock gate drive strengths\n" + "".join(wrappers))
    return [models, Path(clock_gate_model).resolve(), gate_models]


def run(command, log, timeout, cwd=None):
    say(f"running {command[0]}, log {log}")
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    say(f"{command[0]} took {time.time() - start:.0f} s")


def read_outputs(log, cycles):
    outputs = {}
    done = False
    for line in Path(log).read_text(errors="replace").splitlines():
        match = RESULT.match(line)
        if match:
            outputs[int(match.group(1))] = match.group(2).lower()
        elif line == "scan_shift: bench done":
            done = True
        elif re.match(r"^- (S i m u l a t i o n|Verilator: |.*: Verilog \$finish$)", line):
            continue
        else:
            fail(f"{log}: unparsed line: {line[:100]}")
    if not done or len(outputs) != cycles:
        fail(f"{log} holds {len(outputs)} of {cycles} cycles")
    return [outputs[cycle][::-1] for cycle in range(cycles)]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sram-model", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="meridian_acq")
    parser.add_argument("--clock-gate-model", required=True)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--random-bits", type=int, default=64)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--cut", metavar="CHAIN:POSITION",
                        help="disconnect the scan input of one flop in a copy of the netlist")
    args = parser.parse_args()

    liberty = Path(args.pdk_root) / "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
    for path, what in [(args.netlist, "netlist"), (args.chains, "chain list"), (args.sram_model, "SRAM model"),
                       (args.clock_gate_model, "clock gate model"), (liberty, "cell library")]:
        need_file(path, what)
    for tool in ["verilator", "yosys"]:
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("run_*.log"):
        old.unlink()

    # Read the chains and check them against the netlist
    chains = read_chains(args.chains)
    say(f"{len(chains)} chains from {args.chains}: " + ", ".join(
        f"{chain['index']} ({chain['clock']}, {chain['length']})" for chain in chains))
    ports = read_ports(args.netlist, args.top)
    for port in ["scan_in", "scan_out", "scan_en", "test_mode", "core_clk", "ring_clk", "core_rst_n", "ring_rst_n"]:
        if port not in ports:
            fail(f"netlist has no port {port}")
    instances = scan_instances(args.netlist)
    for chain in chains:
        missing = [flop for flop in chain["flops"] if flop not in instances]
        if missing:
            fail(f"chain {chain['index']}: {len(missing)} flops are not scan cells of the netlist, first {missing[0]}")
    say(f"every listed flop is a scan cell of {args.netlist}")

    # Cut one link for the bad-input run
    netlist = Path(args.netlist).resolve()
    if args.cut:
        chain_index, position = (int(part) for part in args.cut.split(":"))
        chain = next((chain for chain in chains if chain["index"] == chain_index), None)
        if chain is None or not 0 <= position < chain["length"]:
            fail(f"no flop {args.cut} to cut")
        flop = chain["flops"][position]
        netlist = work / "cut_netlist.v"
        cut_link(args.netlist, netlist, flop)
        say(f"cut the scan input of chain {chain_index} flop {position} ({flop}) in {netlist}")

    # Write the patterns and the bench
    longest = max(chain["length"] for chain in chains)
    cycles = longest + len(FLUSH) + args.random_bits
    generator = random.Random(2024)
    patterns = {}
    for chain in chains:
        tail = "".join(generator.choice("01") for _ in range(cycles - len(FLUSH)))
        patterns[chain["index"]] = FLUSH + tail
    bench = work / "scan_shift_bench.sv"
    write_bench(bench, ports, chains, patterns, cycles, args.top)
    say(f"wrote {bench}, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns on both clocks")

    # Build
    # C++ optimisation is off, because it took eight minutes on this netlist for a run of seconds.
    models = cell_models(liberty, args.clock_gate_model, netlist, work, args.timeout)
    binary = work / "obj" / "Vscan_shift_bench"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "scan_shift_bench",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-assign", "unique", "--x-initial", "unique",
               "--Mdir", str(work / "obj"),
               "-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0",
               *[str(model) for model in models], str(Path(args.sram_model).resolve()), str(netlist), str(bench)]
    run(command, work / "build.log", args.timeout)
    need_file(binary, "simulation binary")

    # Shift from random starts
    results = {}
    for seed in args.seeds:
        log = work / f"run_{seed}.log"
        run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"], log, args.timeout)
        results[seed] = read_outputs(log, cycles)

    # Judge each chain
    failed = 0
    print(f"{'chain':>5} {'clock':<9} {'length':>6} {'measured':>8}  result")
    for chain in chains:
        index = int(re.search(r"\[(\d+)\]", chain["scan_out"]).group(1))
        expected = patterns[chain["index"]]
        length = chain["length"]
        problems = []
        measured = None
        for seed, outputs in results.items():
            seen = "".join(outputs[cycle][index] for cycle in range(cycles))
            unknown = next((cycle for cycle in range(length, cycles) if seen[cycle] in "xz"), None)
            if unknown is not None:
                problems.append(f"seed {seed}: unknown bit at cycle {unknown}")
            delays = [delay for delay in range(cycles - len(FLUSH) + 1)
                      if seen[delay:] == expected[:cycles - delay]]
            if delays:
                measured = delays[0]
                if delays[0] != length:
                    problems.append(f"seed {seed}: pattern appears after {delays[0]} cycles")
            else:
                first = next((cycle for cycle in range(length, cycles) if seen[cycle] != expected[cycle - length]), None)
                problems.append(f"seed {seed}: pattern never appears, first wrong bit at cycle {first}"
                                f" ({sum(seen[cycle] == expected[cycle - length] for cycle in range(length, cycles))}"
                                f" of {cycles - length} bits right)")
        shifted = {"".join(outputs[cycle][index] for cycle in range(length, cycles)) for outputs in results.values()}
        if len(shifted) > 1:
            problems.append("output after its length depends on the start state")
        verdict = "pass" if not problems else "FAIL " + "; ".join(problems)
        failed += bool(problems)
        print(f"{chain['index']:>5} {chain['clock']:<9} {length:>6} {str(measured) if measured is not None else '-':>8}  {verdict}")

    if failed:
        fail(f"{failed} of {len(chains)} chains broken")
    say(f"PASS, {len(chains)} chains shift {len(FLUSH) + args.random_bits} bits or more with exactly their length")


if __name__ == "__main__":
    main()
