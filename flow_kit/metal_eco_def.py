#!/usr/bin/env python3
"""DEF steps of the metal-only ECO"""

import argparse
import re
import sys
from collections import Counter, defaultdict

# Sections compared as text, in the order that the writer gives them
TEXT_SECTIONS = ["VIAS", "NONDEFAULTRULES", "PINS", "BLOCKAGES", "SPECIALNETS"]
PATH_TOKEN = re.compile(r"\(|\)|[^\s()]+")


def fail(message):
    print(f"metal_eco_def: {message}", file=sys.stderr)
    sys.exit(1)


def read_sections(path, skip=()):
    """Header lines and the lines of each section, by section name"""
    header = []
    sections = {}
    name = None
    with open(path) as stream:
        for line in stream:
            if name is None:
                words = line.split()
                if len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0].isupper():
                    name = words[0]
                    sections[name] = None if name in skip else []
                elif line.startswith("END DESIGN"):
                    break
                else:
                    header.append(line)
            elif line.startswith("END " + name):
                name = None
            elif sections[name] is not None:
                sections[name].append(line)
    return header, sections


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        fail("unterminated statement")


def net_statements(lines):
    """Statement of each net by name"""
    nets = {}
    for statement in statements(lines):
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            fail(f"unexpected net statement: {statement[:80]}")
        nets[words[1]] = statement
    return nets


def split_net(statement):
    """Connections, attributes and routing of a net statement"""
    body = statement[:-1].rstrip()
    head, _, routing = body.partition("+ ROUTED")
    connections = tuple(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+", 1)[0]))
    attributes = " ".join(part.strip() for part in head.split("+")[1:])
    return connections, attributes, " ".join(routing.split())


def parse_routing(routing, net):
    """Paths of a ROUTED statement: layer, taper flag and items"""
    paths = []
    for piece in re.split(r"\bNEW\b", routing):
        tokens = PATH_TOKEN.findall(piece)
        if not tokens:
            continue
        layer = tokens.pop(0)
        taper = 0
        if tokens and tokens[0] == "TAPER":
            taper = 1
            tokens.pop(0)
        items = []
        x = y = None
        while tokens:
            token = tokens.pop(0)
            if token == "(":
                values = []
                while tokens and tokens[0] != ")":
                    values.append(tokens.pop(0))
                tokens.pop(0)
                if len(values) not in (2, 3):
                    fail(f"{net}: point of {len(values)} values")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                items.append(["point", x, y] + ([int(values[2])] if len(values) == 3 else []))
            elif token == "RECT":
                values = []
                tokens.pop(0)
                while tokens[0] != ")":
                    values.append(int(tokens.pop(0)))
                tokens.pop(0)
                items.append(["rect"] + values)
            elif token in ("VIRTUAL", "MASK", "TAPERRULE", "STYLE"):
                fail(f"{net}: {token} in a routing path is not supported")
            else:
                items.append(["via", token])
        paths.append((layer, taper, items))
    return paths


def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]\\$\"{};]", text) else text


def ndr_of(attributes):
    match = re.search(r"NONDEFAULTRULE (\S+)", attributes)
    return match.group(1) if match else ""


def scratch(args):
    """Copy a DEF without its metal fill"""
    skipping = False
    with open(args.input) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("FILLS "):
                skipping = True
            elif skipping:
                skipping = not line.startswith("END FILLS")
            else:
                target.write(line)
    print(f"metal_eco_def: {args.output} written without fill")


def routes(args):
    """Write the routing of the changed nets as Tcl data"""
    names = [line.strip() for line in open(args.nets) if line.strip()]
    _, sections = read_sections(args.routed, skip=("COMPONENTS", "FILLS", "SPECIALNETS"))
    wanted = set(names)
    found = {}
    for statement in statements(sections.get("NETS", [])):
        name = statement.split(None, 2)[1]
        if name in wanted:
            found[name] = statement
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"{len(missing)} changed nets missing from {args.routed}, first {missing[0]}")
    with open(args.output, "w") as stream:
        for name in names:
            _, attributes, routing = split_net(found[name])
            paths = parse_routing(routing, name)
            words = []
            for layer, taper, items in paths:
                items = " ".join("{" + " ".join(tcl_word(str(value)) for value in item) + "}" for item in items)
                words.append(f"{{{layer} {taper} {{{items}}}}}")
            stream.write(f"lappend eco_routes [list {tcl_word(name)} {tcl_word(ndr_of(attributes)) or '{}'} "
                         f"{{{' '.join(words)}}}]\n")
    print(f"metal_eco_def: routing of {len(names)} nets written to {args.output}")


def components(lines):
    cells = {}
    for statement in statements(lines):
        words = statement.split()
        placement = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?", statement)
        cells[words[1]] = (words[2], placement.groups() if placement else None)
    return cells


def fill_shapes(lines):
    return Counter(line.strip() for line in lines if line.strip().startswith("- LAYER"))


def compare(args):
    """Compare a patched DEF with its base outside the changed nets"""
    changed = {line.strip() for path in args.changed for line in open(path) if line.strip()}
    faults = []
    skip = () if args.fill else ("FILLS",)
    base_header, base = read_sections(args.before, skip)
    new_header, new = read_sections(args.after, skip)

    # Header, rows, tracks and grid
    strip = [line for line in base_header if not line.startswith("#")]
    if strip != [line for line in new_header if not line.startswith("#")]:
        faults.append("header, rows or tracks differ")
    for name in TEXT_SECTIONS:
        if base.get(name) != new.get(name):
            faults.append(f"section {name} differs")

    # Cells
    before_cells = components(base["COMPONENTS"])
    after_cells = components(new["COMPONENTS"])
    added = sorted(set(after_cells) - set(before_cells))
    removed = sorted(set(before_cells) - set(after_cells))
    common = set(before_cells) & set(after_cells)
    moved = sorted(name for name in common if before_cells[name][1] != after_cells[name][1])
    resized = sorted(name for name in common if before_cells[name][0] != after_cells[name][0])
    print(f"metal_eco_def: cells added {len(added)}, removed {len(removed)}, moved {len(moved)}, "
          f"resized {len(resized)}, of {len(before_cells)}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized)):
        if names:
            faults.append(f"{len(names)} cells {label}, first {names[0]}")

    # Nets outside the change, wiring and connections
    before_nets = net_statements(base["NETS"])
    after_nets = net_statements(new["NETS"])
    held = set(before_nets) - changed
    lost = sorted(held - set(after_nets))
    differ = sorted(name for name in held & set(after_nets) if before_nets[name] != after_nets[name])
    extra = sorted(set(after_nets) - set(before_nets) - changed)
    print(f"metal_eco_def: {len(held)} nets held, {len(differ)} differ, {len(lost)} lost, {len(extra)} unlisted new")
    for label, names in (("differ", differ), ("lost", lost), ("new and not listed as changed", extra)):
        if names:
            faults.append(f"{len(names)} held nets {label}, first {names[0]}")
    trunk = [name for name in held if name == "core_clk" or name.startswith("clock_trunk_")]
    print(f"metal_eco_def: {len(trunk)} clock trunk nets among the held nets, "
          f"{len([name for name in trunk if name in differ])} differ")

    # Changed nets against the scratch route
    if args.routed:
        _, routed = read_sections(args.routed, skip=("COMPONENTS", "FILLS", "SPECIALNETS"))
        routed_nets = net_statements(routed["NETS"])
        for name in sorted(changed):
            if name not in after_nets:
                if name in routed_nets:
                    faults.append(f"changed net {name} missing from {args.after}")
                continue
            if name not in routed_nets:
                faults.append(f"changed net {name} missing from {args.routed}")
                continue
            after_split = split_net(after_nets[name])
            routed_split = split_net(routed_nets[name])
            if set(after_split[0]) != set(routed_split[0]):
                faults.append(f"changed net {name} connects other pins than in the scratch route")
            if after_split[2] != routed_split[2]:
                faults.append(f"changed net {name} is wired otherwise than in the scratch route")
        print(f"metal_eco_def: {len(changed)} changed nets checked against {args.routed}")

    # Metal fill
    if args.fill:
        before_fill = fill_shapes(base["FILLS"])
        after_fill = fill_shapes(new["FILLS"])
        gone = before_fill - after_fill
        came = after_fill - before_fill
        print(f"metal_eco_def: fill shapes {sum(before_fill.values())} before, {sum(after_fill.values())} after, "
              f"{sum(gone.values())} removed, {sum(came.values())} added")
        boxes = defaultdict(lambda: [None, None, None, None])
        for shape in list(gone) + list(came):
            layer, _, rectangle = shape.split(None, 2)[2].partition(" ")
            numbers = [int(value) for value in re.findall(r"-?\d+", rectangle)]
            box = boxes[layer]
            for index, value in enumerate((min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))):
                if box[index] is None or (value < box[index] if index < 2 else value > box[index]):
                    box[index] = value
        for layer in sorted(boxes):
            box = boxes[layer]
            print(f"metal_eco_def: fill changed on {layer} within ({box[0] / 1000:.2f}, {box[1] / 1000:.2f}) "
                  f"({box[2] / 1000:.2f}, {box[3] / 1000:.2f}) um")

    for fault in faults:
        print(f"metal_eco_def: FAIL {fault}")
    if faults:
        sys.exit(1)
    print("metal_eco_def: PASS, only the changed nets differ")


def main():
    parser = argparse.ArgumentParser(description="DEF steps of the metal-only ECO.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch", help="copy a DEF without its metal fill")
    command.add_argument("input")
    command.add_argument("output")
    command = commands.add_parser("routes", help="write the routing of the changed nets as Tcl data")
    command.add_argument("routed")
    command.add_argument("nets")
    command.add_argument("output")
    command = commands.add_parser("compare", help="compare a patched DEF with its base")
    command.add_argument("before")
    command.add_argument("after")
    command.add_argument("--changed", required=True, nargs="+", help="files of the changed and removed nets, one a line")
    command.add_argument("--routed", help="DEF of the scratch route")
    command.add_argument("--fill", action="store_true", help="compare the metal fill too")
    args = parser.parse_args()
    {"scratch": scratch, "routes": routes, "compare": compare}[args.command](args)


if __name__ == "__main__":
    main()
