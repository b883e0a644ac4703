#!/usr/bin/env python3
"""Hand-off constraints and model notes"""

import argparse
import re
import sys
from pathlib import Path

SOURCE_LINE = re.compile(r"^\s*source\s+\S*sdc\.tcl\s*$")
KIT_LINE = re.compile(r"^\s*source\s+(flow_kit/\S+)\s*$")
BUDGET_CLOCK = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
CONDITION = re.compile(r"^\s*if\s+\{(.*)\}\s+\{\s*$")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_VIEW = "TT, 1.8 V, 25 C"


def fail(message):
    print(f"handoff_write: FAIL: {message}")
    sys.exit(1)


def read_report(path):
    """Port timing report: mean clock arrival by clock, and the corner."""
    if not path.is_file():
        fail(f"missing {path}")
    means = {}
    corner = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["corner"]:
            corner = words[1]
        elif words[:1] == ["mean"]:
            means[words[1]] = float(words[2])
    if corner is None or not means:
        fail(f"{path} gives no corner or no mean clock arrival")
    return corner, means


# Fold the mean clock arrival into each port delay
def resolve_delay(line, budget_clocks, means):
    expansion = re.search(r"\{\*\}\$(\w+)", line)
    if not expansion:
        return line
    name = expansion.group(1)
    if name not in budget_clocks:
        fail(f"{name} is not set from at_mean_arrival: {line.strip()}")
    clock = budget_clocks[name]
    if clock not in means:
        fail(f"no mean arrival of {clock} in the report")
    command = line.split()[0]
    if command not in ("set_input_delay", "set_output_delay"):
        fail(f"clock words in an unknown command: {line.strip()}")
    sign = 1.0 if command == "set_input_delay" else -1.0
    limit = re.search(r"(-max|-min)\s+(-?[\d.]+)", line)
    if not limit:
        fail(f"no -max or -min delay: {line.strip()}")
    value = float(limit.group(2)) + sign * means[clock]
    line = line[:limit.start(2)] + f"{value:.3f}" + line[limit.end(2):]
    return line.replace(expansion.group(0), f"-clock {clock}")


# Write the constraints of one mode for one corner, sourcing nothing
def write_sdc(args):
    corner, means = read_report(args.report)
    lines = args.source.read_text().splitlines()

    # Take in the flow kit's files that the constraints source, read from the project's root
    # The comment above a source line goes with it, and the file's own labels stand in its place.
    expanded = []
    for line in lines:
        kit = KIT_LINE.match(line)
        if not kit:
            expanded.append(line)
            continue
        path = Path(kit.group(1))
        if not path.is_file():
            fail(f"missing {path}, which {args.source} sources")
        while expanded and expanded[-1].lstrip().startswith("#"):
            expanded.pop()
        expanded += path.read_text().splitlines()[2:]
    lines = expanded
    if not lines or not lines[0].startswith("#"):
        fail(f"{args.source} has no title line")
    output = [f"{lines[0]} at {corner}"]
    budget_clocks = {}
    open_blocks = []
    for line in lines[1:]:
        if SOURCE_LINE.match(line):
            arrivals = ", ".join(f"{clock} {means[clock]:.3f} ns" for clock in sorted(means))
            output.append(f"# Mean clock arrival at the registers at {corner}, from the routed layout: {arrivals}.")
            output.append("# Each input delay holds its budget plus that arrival, and each output delay its budget less it.")
            continue
        budget = BUDGET_CLOCK.match(line)
        if budget:
            budget_clocks[budget.group(1)] = budget.group(2)
            continue

        # Keep the body of a block that holds for the routed block outside the layout flow
        condition = CONDITION.match(line)
        if condition:
            variable = re.search(r"::(?:env\()?(\w+)", condition.group(1))
            if not variable or variable.group(1) not in ("clock_tree_built", "FLOW_SCAN_FREE"):
                fail(f"unknown condition: {line.strip()}")
            start = len(output)
            while start and output[start - 1].lstrip().startswith("#"):
                start -= 1
            if any(variable.group(1) in comment for comment in output[start:]):
                del output[start:]
            open_blocks.append(len(line) - len(line.lstrip()))
            continue
        if open_blocks and line.strip() == "}":
            open_blocks.pop()
            continue
        if open_blocks and line.startswith("  "):
            line = line[2:]

        code = "" if line.lstrip().startswith("#") else line
        if re.search(r"::|\bsource\b|at_mean_arrival|mean_clock_arrival", code):
            fail(f"line still refers outside the constraints: {line.strip()}")
        output.append(resolve_delay(line, budget_clocks, means))
    if open_blocks:
        fail(f"unclosed block in {args.source}")
    if not budget_clocks:
        fail(f"{args.source} takes no clock from at_mean_arrival")
    args.output.write_text("\n".join(output) + "\n")
    print(f"handoff_write: {args.output.name} from {args.source} at {corner}, "
          + ", ".join(f"{clock} arrival {means[clock]:.3f} ns" for clock in sorted(set(budget_clocks.values()))))


# Mark the model as resting on the SRAM's typical-only view
def write_note(args):
    text = args.liberty.read_text()
    if not args.ports.is_file():
        fail(f"missing {args.ports}")
    ports = args.ports.read_text().split()
    reach = (f"Port arcs that reach a macro: {' '.join(ports)}." if ports else
             "No port arc reaches a macro, so the port arcs rest on the cell library alone.")
    note = (f"Estimate: the {SRAM} macros have a typical-only timing view ({SRAM_VIEW}), which this corner "
            f"uses with a 10% derate. The minimum period and pulse width of core_clk include the macros' paths "
            f"and are estimates too. {reach}")
    if 'comment : "";' not in text:
        fail(f"{args.liberty} has no empty comment attribute to fill")
    text = text.replace('comment : "";', f'comment : "{note}";', 1)
    first, rest = text.split("\n", 1)
    wrapped = re.sub(r"(.{1,96})(?:\s+|$)", r"   \1\n", note).rstrip("\n")
    text = f"{first}\n/*\n{wrapped}\n*/\n{rest}"
    args.liberty.write_text(text)
    print(f"handoff_write: marked {args.liberty.name} as an estimate, {len(ports)} port(s) reach a macro")


def main():
    parser = argparse.ArgumentParser(description="Write the delivered constraints or mark a timing model.")
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc", help="constraints of one mode with the port budgets resolved")
    sdc.add_argument("source", type=Path, help="constraints of the mode")
    sdc.add_argument("report", type=Path, help="port timing report of the corner, with the mean clock arrival")
    sdc.add_argument("output", type=Path)
    note = commands.add_parser("note", help="estimate note in a timing model's header")
    note.add_argument("liberty", type=Path)
    note.add_argument("ports", type=Path, help="ports whose arcs reach a macro, one a line")
    args = parser.parse_args()
    if args.command == "sdc":
        if not args.source.is_file():
            fail(f"missing {args.source}")
        write_sdc(args)
    else:
        if not args.liberty.is_file():
            fail(f"missing {args.liberty}")
        write_note(args)


if __name__ == "__main__":
    main()
