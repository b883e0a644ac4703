#!/usr/bin/env python3
# Setup margin at each stage

import argparse
import re
import sys
from pathlib import Path

MARGINS = {"synthesis": 0.15, "placement": 0.10, "clock tree": 0.05, "routing": 0.0}


def say(text):
    print(f"stage_margins: {text}", flush=True)


def read_period(sdc, clock):
    if not Path(sdc).is_file():
        return None, f"constraints {sdc} missing"
    match = re.search(rf"create_clock\s+-name\s+{clock}\s+-period\s+([\d.]+)", Path(sdc).read_text())
    if not match:
        return None, f"no {clock} period in {sdc}"
    return float(match.group(1)), None


# Synthesis: one summary line a clock
def synthesis_slack(text, clock):
    match = re.search(rf"^{clock}\s+worst setup slack\s+(-?[\d.]+) ns", text, re.M)
    return float(match.group(1)) if match else None


# Placement and clock tree: endpoint tables of each path group, worst first
def group_table_slack(text, clock):
    match = re.search(rf"^max_delay/setup group {clock}\n\n.*?\n-+\n(.*?)(?:\n\n|\Z)", text, re.M | re.S)
    if not match:
        return None
    slacks = [float(value) for value in re.findall(r"\s(-?\d+\.\d+) \((?:MET|VIOLATED)\)$", match.group(1), re.M)]
    return min(slacks) if slacks else None


# Clock tree: the table that follows the repair's own summary
def clock_tree_slack(text, clock):
    position = text.rfind("cts_repair: setup WNS")
    if position < 0:
        return None
    return group_table_slack(text[position:], clock)


# Routing: full path reports
def routing_slack(text, clock):
    slacks = []
    for block in re.split(r"^Startpoint: ", text, flags=re.M)[1:]:
        if re.search(rf"^Path Group: {clock}$", block, re.M) and re.search(r"^Path Type: max$", block, re.M):
            slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
            if slack:
                slacks.append(float(slack.group(1)))
    return min(slacks) if slacks else None


def main():
    parser = argparse.ArgumentParser(description="Check the worst setup slack of each stage against its margin")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--clock", required=True, help="clock whose period sets the margins")
    parser.add_argument("--synthesis", nargs=2, metavar=("REPORT", "NETLIST"))
    parser.add_argument("--placement", nargs=2, metavar=("REPORT", "DATABASE"))
    parser.add_argument("--clock-tree", nargs=2, metavar=("LOG", "DATABASE"))
    parser.add_argument("--routing", nargs=2, metavar=("REPORT", "DATABASE"))
    parser.add_argument("--retimed", action="store_true",
                        help="the placement, clock tree and routing reports come from stage_timing.tcl")
    parser.add_argument("--stages", default="synthesis,placement,clock tree,routing",
                        help="comma-separated stages to judge, such as synthesis,placement before routing")
    args = parser.parse_args()
    judged = [stage.strip() for stage in args.stages.split(",")]
    unknown = [stage for stage in judged if stage not in MARGINS]
    if unknown:
        say(f"FAIL, unknown stage {', '.join(unknown)}")
        return 1

    period, problem = read_period(args.sdc, args.clock)
    if problem:
        say(f"FAIL, {problem}")
        return 1
    say(f"{args.clock} period {period:.3f} ns from {args.sdc}")

    stages = [("synthesis", args.synthesis, synthesis_slack), ("placement", args.placement, group_table_slack),
              ("clock tree", args.clock_tree, group_table_slack if args.retimed else clock_tree_slack),
              ("routing", args.routing, group_table_slack if args.retimed else routing_slack)]
    rows = []
    failed = 0
    for stage, files, reader in stages:
        if stage not in judged:
            continue
        if files is None:
            say(f"FAIL, no report given for the {stage} stage")
            return 1
        report, database = files
        margin = MARGINS[stage] * period
        slack = None
        if not Path(report).is_file():
            verdict = "FAIL, report missing"
        else:
            text = Path(report).read_text(errors="replace")
            slack = reader(text, args.clock)
            timed = re.search(rf"^stage_timing: clock {args.clock} period ([\d.]+) ns", text, re.M)
            if args.retimed and stage != "synthesis" and (not timed or abs(float(timed.group(1)) - period) > 0.0005):
                slack = None
                verdict = f"FAIL, report not timed at {period:.3f} ns"
            elif slack is None:
                verdict = f"FAIL, no {args.clock} setup slack found"
            elif not Path(database).is_file():
                verdict = f"FAIL, {Path(database).name} missing"
            elif Path(report).stat().st_mtime < Path(database).stat().st_mtime - 60:
                verdict = f"FAIL, report older than {Path(database).name}"
            elif slack < margin:
                verdict = f"FAIL, {margin - slack:.3f} ns short"
            else:
                verdict = "met"
        failed += verdict != "met"
        rows.append((stage, f"{MARGINS[stage]:.0%}", f"{margin:.3f}", "-" if slack is None else f"{slack:.3f}", verdict, report))

    print(f"{'stage':<11} {'share':>5} {'margin':>7} {'slack':>7}  {'result':<34} report")
    for row in rows:
        print(f"{row[0]:<11} {row[1]:>5} {row[2]:>7} {row[3]:>7}  {row[4]:<34} {row[5]}")
    if failed:
        say(f"FAIL, {failed} of {len(rows)} stages")
        return 1
    say("PASS, every stage meets its margin" if len(rows) == len(MARGINS) else
        f"PASS, {len(rows)} of {len(MARGINS)} stages judged, each meets its margin")
    return 0


if __name__ == "__main__":
    sys.exit(main())
