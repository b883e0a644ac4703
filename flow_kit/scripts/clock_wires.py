#!/usr/bin/env python3
"""Clock wires by level and layer"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N"}
PASS_PINS = {"X", "Y", "GCLK"}
PASS_INPUTS = {"A", "CLK"}


def fail(message):
    print(f"clock_wires: {message}", file=sys.stderr)
    sys.exit(1)


def section(lines, name):
    start = next((i for i, line in enumerate(lines) if line.startswith(name + " ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END " + name)), None)
    if start is None or end is None:
        fail(f"no {name} section")
    return lines[start + 1:end]


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        fail("unterminated statement")


def read_def(path):
    lines = Path(path).read_text().splitlines()
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        fail(f"no units in {path}")
    masters = {}
    for statement in statements(section(lines, "COMPONENTS")):
        words = statement.split()
        if words[0] == "-":
            masters[words[1]] = words[2]

    nets = {}
    for statement in statements(section(lines, "NETS")):
        head, _, routing = statement.partition("+ ROUTED")
        words = head.split()
        if not words or words[0] != "-":
            continue
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        lengths = defaultdict(float)
        vias = defaultdict(int)
        for piece in re.split(r"\bNEW\b", routing):
            tokens = re.sub(r"\+ \w+.*$", "", piece).replace("(", " ( ").replace(")", " ) ").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens):
                if tokens[index] == "(":
                    close = tokens.index(")", index)
                    coords = tokens[index + 1:close]
                    last = points[-1] if points else (None, None)
                    x = last[0] if coords[0] == "*" else int(coords[0])
                    y = last[1] if coords[1] == "*" else int(coords[1])
                    points.append((x, y))
                    index = close + 1
                elif tokens[index] in ("RECT", "VIRTUAL", "MASK"):
                    break
                elif re.match(r"^-?\d+$", tokens[index]):
                    index += 1
                else:
                    vias[tokens[index]] += 1
                    index += 1
            for first, second in zip(points, points[1:]):
                lengths[layer] += (abs(second[0] - first[0]) + abs(second[1] - first[1])) / units
        nets[words[1]] = {"pins": pins, "lengths": lengths, "vias": vias}
    return masters, nets


def read_spef(path):
    if not path:
        return {}
    names = {}
    totals = {}
    current = None
    in_names = in_res = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_names = True
                continue
            if in_names:
                if line.startswith("*") and line[1].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_names = False
            if line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"] or \
                    line.startswith("*C_UNIT") and line.split()[1:] != ["1", "PF"]:
                fail(f"units other than ohm and pF in {path}: {line.strip()}")
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                current = names.get(key, key.replace("\\", ""))
                totals[current] = [float(cap), 0.0]
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END") or line.startswith("*CAP") or line.startswith("*CONN"):
                in_res = False
            elif in_res and current and line.strip():
                totals[current][1] += float(line.split()[3])
    if not totals:
        fail(f"no nets in {path}")
    return totals


def trace(masters, nets, roots):
    # Walk each clock from its port through buffers, inverters and clock gates
    load_nets = defaultdict(list)
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            load_nets[(inst, pin)].append(name)
    out_net = {}
    for name, net in nets.items():
        for inst, pin in net["pins"]:
            if pin in OUTPUT_PINS:
                out_net[(inst, pin)] = name

    levels = {}
    for root in roots:
        port_nets = [name for name, net in nets.items() if ("PIN", root) in net["pins"]]
        if not port_nets:
            fail(f"no net on port {root}")
        frontier = [(port_nets[0], 0)]
        while frontier:
            name, depth = frontier.pop()
            if name in levels:
                continue
            net = nets[name]
            registers = 0
            next_nets = []
            for inst, pin in net["pins"]:
                if inst == "PIN" or pin in OUTPUT_PINS:
                    continue
                master = masters.get(inst, "")
                passes = pin in PASS_INPUTS and re.search(r"__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf|dlclkp|sdlclkp)", master)
                if passes:
                    for output in PASS_PINS:
                        if (inst, output) in out_net:
                            next_nets.append(out_net[(inst, output)])
                else:
                    registers += 1
            levels[name] = {"clock": root, "depth": depth, "sinks": registers}
            frontier.extend((child, depth + 1) for child in next_nets)
    return levels


def level_of(name, info, trunk_prefixes):
    if any(name.startswith(prefix) for prefix in trunk_prefixes):
        return "trunk"
    return "leaf" if info["sinks"] else "tree"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--trunk", nargs="*", default=[], help="name prefixes of trunk nets")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="extracted parasitics of the same layout at a corner")
    parser.add_argument("--estimate", action="append", default=[], metavar="CORNER=FILE",
                        help="the clock tree stage's estimate at a corner")
    args = parser.parse_args()

    masters, nets = read_def(args.def_file)
    levels = trace(masters, nets, args.clocks)
    print(f"clock_wires: {len(levels)} clock nets in {args.def_file}")

    # Sum the wires of each level by layer
    groups = defaultdict(lambda: {"nets": [], "lengths": defaultdict(float), "vias": 0})
    for name, info in levels.items():
        group = groups[(info["clock"], level_of(name, info, args.trunk))]
        group["nets"].append(name)
        for layer, length in nets[name]["lengths"].items():
            group["lengths"][layer] += length
        group["vias"] += sum(nets[name]["vias"].values())
    print(f"clock_wires: {'clock':10} {'level':6} {'nets':>5} " + " ".join(f"{layer:>7}" for layer in LAYERS)
          + f" {'total um':>9} {'vias':>6} {'met1-2 %':>8}")
    for (clock, level), group in sorted(groups.items()):
        total = sum(group["lengths"].values())
        low = sum(group["lengths"][layer] for layer in ("li1", "met1", "met2"))
        print(f"clock_wires: {clock:10} {level:6} {len(group['nets']):5d} "
              + " ".join(f"{group['lengths'][layer]:7.0f}" for layer in LAYERS)
              + f" {total:9.0f} {group['vias']:6d} {100 * low / total if total else 0:8.1f}")

    # Compare the extracted resistance and capacitance with the tree stage's estimate
    estimates = dict(item.partition("=")[::2] for item in args.estimate)
    for item in args.spef:
        corner, _, path = item.partition("=")
        extracted = read_spef(path)
        estimated = read_spef(estimates[corner]) if corner in estimates else None
        for (clock, level), group in sorted(groups.items()):
            plain = [name.replace("\\", "") for name in group["nets"]]
            missing = [name for name in plain if name not in extracted]
            if missing:
                fail(f"{len(missing)} {level} nets of {clock} missing from {path}, such as {missing[0]}")
            resistance = sum(extracted[name][1] for name in plain) / 1e3
            capacitance = sum(extracted[name][0] for name in plain)
            line = (f"clock_wires: {corner:7} {clock:10} {level:6} extracted R {resistance:7.2f} kohm, "
                    f"C {capacitance:6.3f} pF")
            if estimated is not None:
                common = [name for name in plain if name in estimated]
                estimate_r = sum(estimated[name][1] for name in common) / 1e3
                estimate_c = sum(estimated[name][0] for name in common)
                common_r = sum(extracted[name][1] for name in common) / 1e3
                common_c = sum(extracted[name][0] for name in common)
                line += (f"; {len(common)} nets also at the tree stage, estimated R {estimate_r:7.2f} kohm, "
                         f"C {estimate_c:6.3f} pF, extracted/estimated R x{common_r / estimate_r if estimate_r else 0:.2f}, "
                         f"C x{common_c / estimate_c if estimate_c else 0:.2f}")
            print(line)


if __name__ == "__main__":
    main()
