#!/usr/bin/env python3
"""Hand-off view checks"""

import argparse
import re
import sys
from pathlib import Path

METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
LABEL, PIN, DRAWING = 5, 16, 20
PHYSICAL_ONLY = re.compile(r"^\s*(sky130_\w+__(?:fill|tap|decap)\w*)\s+\S+\s*\(", re.M)


def fail(view, message):
    print(f"handoff_check: {view} FAIL: {message}")
    sys.exit(1)


def read(view, path):
    if not path.is_file():
        fail(view, f"missing {path}")
    return path.read_text()


def port_bits(view, netlist, top):
    """Ports of the top module, one entry a bit: name -> direction."""
    text = read(view, netlist)
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        fail(view, f"no module {top} in {netlist}")
    bits = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", module.group(2), re.M)
    for direction, high, low, name in declarations:
        if high == "":
            bits[name] = direction
            continue
        for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
            bits[f"{name}[{index}]"] = direction
    if not bits:
        fail(view, f"module {top} in {netlist} has no ports")
    return bits


def lef_size(view, lef, top):
    text = read(view, lef)
    size = re.search(rf"MACRO\s+{top}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not size:
        fail(view, f"no MACRO {top} with a SIZE in {lef}")
    return float(size.group(1)), float(size.group(2))


# Netlist: top module, cells and no physical-only cells
def check_netlist(args):
    view = "netlist"
    bits = port_bits(view, args.view, args.top)
    text = args.view.read_text()
    physical = sorted(set(PHYSICAL_ONLY.findall(text)))
    if physical:
        fail(view, f"physical-only cells left in: {' '.join(physical)}")
    cells = re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", text, re.M)
    macros = [cell for cell in cells if cell.startswith("sky130_sram_")]
    if len(cells) - len(macros) == 0:
        fail(view, "no standard cells")
    print(f"handoff_check: netlist PASS: {len(bits)} port bits, {len(cells) - len(macros)} cells, "
          f"{len(macros)} macros, no fill, tap or decap cells")


# LEF: outline, every port on a metal layer, supplies and obstructions
def check_lef(args):
    view = "lef"
    bits = port_bits(view, args.netlist, args.top)
    text = read(view, args.view)
    width, height = lef_size(view, args.view, args.top)
    if not re.search(rf"MACRO\s+{args.top}\b.*?CLASS\s+BLOCK", text, re.S):
        fail(view, "macro is not CLASS BLOCK")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        pins[name] = body
    missing = [name for name in bits if name not in pins]
    if missing:
        fail(view, f"{len(missing)} ports without a PIN, first {missing[:5]}")
    layers = {}
    for name, direction in bits.items():
        body = pins[name]
        if f"DIRECTION {direction.upper()}" not in body:
            fail(view, f"{name} is not DIRECTION {direction.upper()}")
        shapes = re.findall(r"LAYER\s+(met[1-5])\s*;\s*RECT", body)
        if not shapes:
            fail(view, f"{name} has no rectangle on met1 to met5")
        layers[shapes[0]] = layers.get(shapes[0], 0) + 1
    for supply, use in (("VPWR", "POWER"), ("VGND", "GROUND")):
        if supply not in pins or f"USE {use}" not in pins[supply]:
            fail(view, f"no {supply} pin with USE {use}")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.S | re.M)
    if not obstruction:
        fail(view, "no OBS")
    blocked = sorted(set(re.findall(r"LAYER\s+(met[1-5])\s*;", obstruction.group(1))))
    if blocked != sorted(METALS):
        fail(view, f"OBS covers {blocked}, not met1 to met5")
    supplies = {supply: len(re.findall(r"RECT", pins[supply])) for supply in ("VPWR", "VGND")}
    print(f"handoff_check: lef PASS: {width} x {height} um, {len(bits)} signal pins "
          f"({', '.join(f'{count} on {layer}' for layer, count in sorted(layers.items()))}), "
          f"VPWR {supplies['VPWR']} and VGND {supplies['VGND']} shapes, OBS on met1 to met5")


# Liberty: every port a pin, with a timing arc to a clock unless held constant
def check_liberty(args):
    view = "liberty"
    bits = port_bits(view, args.netlist, args.top)
    sdc = read(view, args.sdc)
    text = read(view, args.view)
    clocks = set(re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]", sdc, re.M))
    held = set()
    for ports in re.findall(r"^set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", sdc, re.M):
        held.update(ports.split())
    if not clocks:
        fail(view, f"no clock ports in {args.sdc}")
    cell = re.search(rf'^\s*cell\s*\(\s*"?{args.top}"?\s*\)', text, re.M)
    if not cell:
        fail(view, f"no cell {args.top}")
    pins = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)]
    for position, (start, name) in enumerate(starts):
        end = starts[position + 1][0] if position + 1 < len(starts) else len(text)
        pins[name] = text[start:end]
    missing = [name for name in bits if name not in pins]
    if missing:
        fail(view, f"{len(missing)} ports without a pin, first {missing[:5]}")
    arcs = 0
    for name, direction in bits.items():
        body = pins[name]
        if f"direction : {direction};" not in body:
            fail(view, f"{name} is not direction {direction}")
        if name in clocks:
            if "clock : true;" not in body:
                fail(view, f"clock port {name} is not a clock pin")
            continue
        related = set(re.findall(r'related_pin\s*:\s*"?(\w+)"?\s*;', body)) & clocks
        if related:
            arcs += 1
        elif name not in held:
            fail(view, f"{name} has no timing arc to {' or '.join(sorted(clocks))}")
    period = re.search(r'related_pin\s*:\s*"core_clk";\s*timing_type\s*:\s*minimum_period;\s*'
                       r'rise_constraint\(scalar\)\s*\{\s*values\("([\d.]+)"\)', text)
    print(f"handoff_check: liberty PASS: {len(bits)} pins, {arcs} with arcs to {' or '.join(sorted(clocks))}, "
          f"held constant: {' '.join(sorted(held & set(bits))) or 'none'}"
          + (f", core_clk minimum period {period.group(1)} ns" if period else ""))


# SPEF: design name, every port, and nets with capacitance
def check_spef(args):
    view = "spef"
    bits = port_bits(view, args.netlist, args.top)
    text = read(view, args.view)
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', text, re.M)
    if not design or design.group(1) != args.top:
        fail(view, f"*DESIGN is not {args.top}")
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)\s*$", text.split("*PORTS", 1)[0], re.M))
    ports_section = re.search(r"^\*PORTS\s*$(.*?)^\*D_NET", text, re.S | re.M)
    if not ports_section:
        fail(view, "no *PORTS section")
    ports = set()
    for token in re.findall(r"^(\S+)\s+[IOB]\b", ports_section.group(1), re.M):
        ports.add(names.get(token, token).replace("\\", ""))
    missing = [name for name in bits if name not in ports]
    if missing:
        fail(view, f"{len(missing)} ports not in *PORTS, first {missing[:5]}")
    totals = [float(value) for value in re.findall(r"^\*D_NET\s+\S+\s+([\d.eE+-]+)", text, re.M)]
    if len(totals) < len(bits) or sum(totals) <= 0:
        fail(view, f"only {len(totals)} nets, {sum(totals)} total capacitance")
    unit = re.search(r"^\*C_UNIT\s+(\S+)\s+(\S+)", text, re.M)
    if not unit:
        fail(view, "no *C_UNIT")
    scale = float(unit.group(1)) * {"FF": 1e-3, "PF": 1.0, "NF": 1e3}.get(unit.group(2).upper(), float("nan"))
    print(f"handoff_check: spef PASS: {len(bits)} ports, {len(totals)} nets, {sum(totals) * scale:.1f} pF in all")


# GDS: one top cell on the outline, pins on the drawing datatype and labelled
def check_gds(args):
    view = "gds"
    import klayout.db as kdb

    bits = port_bits(view, args.netlist, args.top)
    width, height = lef_size(view, args.lef, args.top)
    if not args.view.is_file():
        fail(view, f"missing {args.view}")
    layout = kdb.Layout()
    layout.read(str(args.view))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        fail(view, f"top cells {[cell.name for cell in tops]}, expected {args.top}")
    top = tops[0]
    box = top.dbbox()
    if abs(box.left) > 0.01 or abs(box.bottom) > 0.01 or abs(box.right - width) > 0.01 or abs(box.top - height) > 0.01:
        fail(view, f"outline {box} is not the LEF's 0 0 {width} {height}")
    labels = set()
    pin_shapes = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        drawing_layer = layout.find_layer(number, DRAWING)
        label_layer = layout.find_layer(number, LABEL)
        if label_layer is not None:
            labels.update(shape.text_string for shape in top.shapes(label_layer).each(kdb.Shapes.STexts))
        if pin_layer is None:
            continue
        pins = kdb.Region(top.shapes(pin_layer))
        drawn = kdb.Region(top.shapes(drawing_layer)) if drawing_layer is not None else kdb.Region()
        uncovered = pins - drawn
        if not uncovered.is_empty():
            fail(view, f"{uncovered.count()} pin shapes on {name} without drawing metal ({number}/{DRAWING})")
        pin_shapes += pins.count()
    missing = [name for name in list(bits) + ["VPWR", "VGND"] if name not in labels]
    if missing:
        fail(view, f"{len(missing)} ports without a label, first {missing[:5]}")
    print(f"handoff_check: gds PASS: top cell {args.top}, {box.width():.2f} x {box.height():.2f} um, "
          f"{pin_shapes} pin shapes all on drawing metal, {len(bits) + 2} ports labelled")


# SDC: identical to the delivered constraints
def check_sdc(args):
    view = "sdc"
    copy = read(view, args.view)
    source = read(view, args.source)
    if copy != source:
        fail(view, f"{args.view} differs from {args.source}")
    clocks = re.findall(r"^\s*create_clock\s.*-name\s+(\w+)\s+-period\s+([\d.]+)", copy, re.M)
    print(f"handoff_check: sdc PASS: same as {args.source}, clocks "
          f"{', '.join(f'{name} {period} ns' for name, period in clocks)}")


def main():
    parser = argparse.ArgumentParser(description="Check one hand-off view.")
    parser.add_argument("kind", choices=["netlist", "lef", "liberty", "spef", "gds", "sdc"])
    parser.add_argument("view", type=Path)
    parser.add_argument("--top", default="meridian_acq")
    parser.add_argument("--netlist", type=Path, help="hand-off netlist, for the port list")
    parser.add_argument("--lef", type=Path, help="hand-off LEF, for the outline")
    parser.add_argument("--sdc", type=Path, help="constraints that the timing model was written from")
    parser.add_argument("--source", type=Path, help="delivered constraints")
    args = parser.parse_args()
    needed = {"lef": ["netlist"], "liberty": ["netlist", "sdc"], "spef": ["netlist"], "gds": ["netlist", "lef"],
              "sdc": ["source"]}
    for option in needed.get(args.kind, []):
        if getattr(args, option) is None:
            parser.error(f"{args.kind} needs --{option}")
    print(f"handoff_check: {args.kind} {args.view}")
    globals()[f"check_{args.kind}"](args)


if __name__ == "__main__":
    main()
