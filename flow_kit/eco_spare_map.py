#!/usr/bin/env python3
"""Spare map of a patched layout"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

INPUTS_KEPT = {"CLK", "SCD", "SCE"}
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO"}


def read_spares(path):
    spares = []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        group, name, master, x, y, clock = line.split()
        spares.append((name, master.replace("sky130_fd_sc_hd__", ""), float(x), float(y), clock, int(group)))
    return spares


def read_def(path):
    text = Path(path).read_text()
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        sys.exit(f"eco_spare_map: {path} has no NETS section")
    cells = defaultdict(dict)
    loads = defaultdict(list)
    for block in text[start:end].split(";"):
        match = re.match(r"\s*-\s+(\S+)", block)
        if not match:
            continue
        net = match.group(1).replace("\\", "")
        for name, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0]):
            name = name.replace("\\", "")
            if name == "PIN":
                loads[net].append((name, pin.replace("\\", "")))
                continue
            cells[name][pin] = net
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    return cells, loads


def read_labels(path):
    labels = {}
    if not path:
        return labels
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index("Spares used (um)") + 2
    except ValueError:
        sys.exit(f"eco_spare_map: {path} has no list of spares used")
    for line in lines[start:]:
        if not line.strip():
            break
        fields = line.split()
        served = " ".join(fields[6::2]).replace("\\", "")
        labels[fields[1]] = (fields[0], served)
    return labels


# Tell whether a net carries a scan chain alone, through buffers, to scan inputs or scan outputs
def scan_only(net, cells, loads, depth=0):
    for name, pin in loads.get(net, []):
        if pin == "SCD" or (name == "PIN" and pin.startswith("scan_out")):
            continue
        if name == "PIN" or depth > 8 or len(cells[name]) != 2:
            return False
        outputs = [other for other in cells[name] if other in OUTPUTS]
        if len(outputs) != 1 or not scan_only(cells[name][outputs[0]], cells, loads, depth + 1):
            return False
    return True


# Tell whether a spare is free: inputs on its group's tie nets, outputs open or carrying a scan chain alone
def spare_state(name, group, cells, loads):
    if name not in cells:
        return "missing"
    ties = {f"spare_{group}_low", f"spare_{group}_high"}
    for pin, net in cells[name].items():
        if pin in INPUTS_KEPT:
            continue
        if pin in OUTPUTS:
            if not scan_only(net, cells, loads):
                return "used"
        elif net not in ties:
            return "used"
    return "free"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spares", help="spares.txt of the release")
    parser.add_argument("layout", help="final.def of the patched layout")
    parser.add_argument("--report", action="append", default=[],
                        help="eco_report.txt of the metal-only ECO stage, once for each revision that the layout holds")
    parser.add_argument("--top", default="meridian_acq")
    args = parser.parse_args()

    spares = read_spares(args.spares)
    cells, loads = read_def(args.layout)
    labels = {}
    for report in args.report:
        labels.update(read_labels(report))
    states = {}
    for name, master, x, y, clock, group in spares:
        if master == "conb_1":
            continue
        states[name] = spare_state(name, group, cells, loads)

    missing = [name for name, state in states.items() if state == "missing"]
    if missing:
        sys.exit(f"eco_spare_map: {len(missing)} spares missing from {args.layout}, such as {missing[0]}")
    unlabelled = [name for name, state in states.items() if state == "used" and name not in labels]
    stray = [name for name in labels if states.get(name) != "used"]

    print(f"# Spare cells of {args.top} after the metal-only change: instance, cell, x and y of the centre in um,"
          " clock of a flop, group, state and what a used spare serves")
    for name, master, x, y, clock, group in spares:
        if master == "conb_1":
            continue
        state = states[name]
        served = ""
        if name in labels:
            label, cells_served = labels[name]
            served = f" {label}" + (f" for {cells_served}" if cells_served else "")
        print(f"{name} {master} {x:.3f} {y:.3f} {clock} {group} {state}{served}")

    print("#")
    print("# Free cells by group: group, clock, free of all, and the free cells by kind")
    by_group = defaultdict(Counter)
    totals = Counter()
    clocks = {}
    for name, master, x, y, clock, group in spares:
        if master == "conb_1":
            continue
        totals[group] += 1
        if clock != "-":
            clocks[group] = clock
        if states[name] == "free":
            by_group[group][master] += 1
    for group in sorted(totals):
        free = by_group[group]
        kinds = " ".join(f"{kind}:{count}" for kind, count in sorted(free.items()))
        print(f"# {group} {clocks.get(group, '-')} {sum(free.values())}/{totals[group]} {kinds}")
    used = sum(state == "used" for state in states.values())
    print(f"# {used} spares used, {len(states) - used} free, of {len(states)}")

    if unlabelled or stray:
        for name in unlabelled:
            print(f"eco_spare_map: {name} is used but not among the stage's spares", file=sys.stderr)
        for name in stray:
            print(f"eco_spare_map: {name} is among the stage's spares but not in use", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
