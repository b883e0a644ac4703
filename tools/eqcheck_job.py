#!/usr/bin/env python3
"""Equivalence job for eqcheck"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
CELL_LIB = KIT / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
SRAM_LIB = "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def remove_ports(netlist, top, ports):
    # Turn the named outputs of the top into plain wires
    text = netlist.read_text()
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"eqcheck_job: no module {top} in {netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"eqcheck_job: {netlist} lacks some of the ports {ports}")
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port} in {netlist}")
    netlist.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--netlist", required=True, help="gate netlist to prove")
    parser.add_argument("--stages", help="folder of synthesis stages, used as hints")
    parser.add_argument("--tech", required=True, help="folder of the technology set-up")
    parser.add_argument("--work", required=True, help="folder of the job")
    parser.add_argument("--remove-port", action="append", default=[], help="output that the netlist has rewired")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600, help="time budget in seconds")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    top = design["top"]
    root = Path.cwd()
    work = Path(os.path.realpath(args.work))
    inputs = work / "inputs"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)
    libraries = [os.path.realpath(CELL_LIB), os.path.realpath(Path(args.tech) / SRAM_LIB)]
    for library in libraries:
        if not Path(library).is_file():
            sys.exit(f"eqcheck_job: missing {library}")

    # Copy the netlist and the hints below the job folder
    print(f"eqcheck_job: {top}, netlist {args.netlist}")
    netlist = inputs / "net.v"
    shutil.copyfile(args.netlist, netlist)
    if args.remove_port:
        remove_ports(netlist, top, args.remove_port)
        print(f"eqcheck_job: removed {', '.join(args.remove_port)} from the netlist copy")
    hints = []
    if args.stages:
        shutil.copytree(args.stages, inputs / "stages")
        hints = ["inputs/stages"]

    # Write the reference from the RTL
    print("eqcheck_job: writing the reference")
    command = ["gatesyn", "ref", "--top", top, "-o", str(inputs / "ref.v"), "--findings", str(inputs / "ref.found")]
    for library in libraries:
        command += ["--lib", library]
    for folder in design.get("inc") or []:
        command += ["-I", str(root / folder)]
    for name, value in (design.get("defines") or {}).items():
        command += ["-D", f"{name}={value}"]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += [str(root / source) for source in design["files"]]
    result = subprocess.run(command, capture_output=True, text=True)
    (work / "ref.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stderr, file=sys.stderr)
        sys.exit(f"eqcheck_job: reference failed with exit {result.returncode}")

    # Let an x of the RTL match any value where the findings show one
    kinds = {line.split()[0] for line in (inputs / "ref.found").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if kinds & X_FINDINGS else "free"
    print(f"eqcheck_job: findings {', '.join(sorted(kinds)) or 'none'}; golden_x {golden_x}")

    clocks = [clock["port"] for clock in design.get("clocks") or []]
    lines = [
        "input_paths:",
        "  - ['inputs/ref.v', 'inputs/ref.v.boxes']",
        "  - ['inputs/net.v', 'inputs/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "constants: {scan_en: 0}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if hints:
        lines.append(f"hints: {quoted(hints)}")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: {work / 'job.yaml'}")


if __name__ == "__main__":
    main()
