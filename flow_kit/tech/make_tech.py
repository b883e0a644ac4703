#!/usr/bin/env python3
"""Technology set-up from the installed kit"""

import argparse
import os
import re
import sys
from pathlib import Path

PDK_ROOT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / os.environ.get("PDK", "sky130A")
CELL_LIB = PDK_ROOT / "libs.ref/sky130_fd_sc_hd/lib"
TECH_LEF = PDK_ROOT / "libs.ref/sky130_fd_sc_hd/techlef"
RC_RULES = PDK_ROOT / "libs.tech/openlane"
SRAM = PDK_ROOT / "libs.ref/sky130_sram_macros"

PREFIX = "sky130_fd_sc_hd__"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SRAM_NAME = "sky130_sram_2kbyte_1rw1r_32x512_8"
SRAM_LIB = SRAM_NAME + "_TT_1p8V_25C.lib"
SRAM_SLEW_BUSES = ["addr0", "wmask0", "addr1"]
ANTENNA_GATE_AREA = 0.06

# Routing layers by their index in the extraction rules (li1 is 1)
METALS = {"met1": 2, "met2": 3, "met3": 4, "met4": 5, "met5": 6}
VIAS = ["mcon", "via", "via2", "via3", "via4"]
SIGNAL_LAYERS = ["met2", "met3"]
CLOCK_LAYERS = ["met3", "met4"]
RC_SETS = ["min", "nom", "max"]

# Wire context of each RC set: the layers around a wire, and its neighbours at minimum spacing out of two
# The max and nom sets take a wire between the layers below and above with one neighbour, because
# with two the global-route estimate ran a median 28% above OpenRCX on the 500 longest nets and 5.5%
# above on the 100 worst setup paths at the max set. Under that rule the min set ran a median 12%
# below OpenRCX, because the min rules shrink the capacitance to the planes far more than the
# coupling, and the routed wires couple more and see fewer planes than the rule assumes. The min set
# takes a wire over the layer below alone with 1.4 neighbours, which brings it to -5%.
WIRE_CONTEXT = {"max": ("between", 1.0), "nom": ("between", 1.0), "min": ("over", 1.4)}


def fail(message):
    print(f"make_tech: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def liberty_cells(path):
    names = re.findall(r'^\s*cell\s*\(\s*"?' + PREFIX + r'(\w+?)"?\s*\)', read_text(path), re.M)
    if not names:
        fail(f"no cells in {path}")
    return set(names)


def select_cells():
    # Take the cells that every sign-off corner has
    cells = None
    for corner in CORNERS:
        found = liberty_cells(CELL_LIB / f"{PREFIX}{corner}.lib")
        cells = found if cells is None else cells & found
    print(f"  {len(cells)} cells in all of {', '.join(CORNERS)}")

    rules = [
        ("probe", r"^probec?_", True),
        ("lpflow", r"^lpflow_", True),
        ("bus keeper", r"^(bushold|buskeep)", False),
        ("weakest drive", r"_0$", True),
    ]
    dont_use = set()
    for label, pattern, required in rules:
        matched = sorted(name for name in cells if re.search(pattern, name))
        if required and not matched:
            fail(f"rule '{label}' matches no cell; the library has changed")
        print(f"  dont-use {label}: {len(matched)} cells")
        dont_use.update(matched)

    clock = sorted((name for name in cells if re.fullmatch(r"clk(buf|inv)_\d+", name)),
                   key=lambda name: (name.split("_")[0], int(name.split("_")[1])))
    if not any(name.startswith("clkbuf_") for name in clock):
        fail("no clkbuf cells")
    print(f"  clock tree cells: {' '.join(clock)}")
    return sorted(dont_use), clock


def write_sram_lef(out):
    source = SRAM / "lef" / f"{SRAM_NAME}.lef"
    lines = read_text(source).splitlines()
    result = []
    inputs = 0
    for line in lines:
        result.append(line)
        if re.match(r"^\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            result.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;")
            inputs += 1
    if inputs == 0 or any("ANTENNA" in line for line in lines):
        fail(f"unexpected antenna data or no inputs in {source}")
    target = out / source.name
    target.write_text("\n".join(result) + "\n")
    print(f"  {target.name}: ANTENNAGATEAREA {ANTENNA_GATE_AREA} on {inputs} input pins")


def write_sram_lib(out):
    source = SRAM / "lib" / SRAM_LIB
    text = read_text(source)

    # Drop the 0.04 ns limit inside the address and mask buses only
    removed = []

    def strip_bus(match):
        body, count = re.subn(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", match.group(0))
        if count:
            removed.append(match.group(1))
        return body

    text = re.sub(r"bus\s*\(\s*(\w+)\s*\)\s*\{[^}]*?pin\s*\(", strip_bus, text)
    if sorted(removed) != sorted(SRAM_SLEW_BUSES):
        fail(f"expected the 0.04 ns limit on {SRAM_SLEW_BUSES}, found it on {removed}")
    if re.search(r"max_transition\s*:\s*0\.04\s*;", text):
        fail("a 0.04 ns limit is left outside the address and mask buses")

    note = (
        "/* Run-time copy of the kit's typical view. The max_transition of 0.04 ns on\n"
        f"   {', '.join(SRAM_SLEW_BUSES)} is removed: no cell of the library drives a slew that\n"
        "   low, and repair at the slow corner stops on it. The constraints set the\n"
        "   limit on these pins instead. The view is typical only and is derated there. */\n"
    )
    target = out / SRAM_LIB
    target.write_text(note + text)
    print(f"  {target.name}: 0.04 ns limit removed on {', '.join(removed)}")


def read_rules(path):
    tables = {}
    current = None
    for line in read_text(path).splitlines():
        text = line.strip()
        header = re.fullmatch(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)(?: (\d+))?(?: UNDER (\d+))?", text)
        if header:
            level, kind, first, second = header.groups()
            current = None
            if first is not None:
                current = (int(level), kind, int(first), None if second is None else int(second))
                tables[current] = []
            continue
        fields = text.split()
        if current and len(fields) == 4 and re.match(r"[\d.]", fields[0]):
            tables[current].append(tuple(float(value) for value in fields))
    return tables


def isolated_fringe(rows):
    uncoupled = [row for row in rows if row[1] == 0 and row[0] > 0]
    if not uncoupled:
        fail("no row without a neighbour in an extraction table")
    return max(uncoupled)[2]


def at_spacing(rows, spacing):
    coupled = [row for row in rows if row[1] > 0]
    if spacing <= coupled[0][0]:
        return coupled[0]
    for low, high in zip(coupled, coupled[1:]):
        if low[0] <= spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return tuple(a + share * (b - a) for a, b in zip(low, high))
    return coupled[-1]


def tech_lef_layers(path):
    layers = {}
    name = None
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "LAYER":
            name = fields[1]
            layers.setdefault(name, {})
        elif fields and fields[0] == "END" and len(fields) == 2 and fields[1] == name:
            name = None
        elif name and len(fields) >= 3 and fields[0] in ("WIDTH", "PITCH", "RESISTANCE"):
            key = fields[0] if fields[0] != "RESISTANCE" else ("RPERSQ" if fields[1] == "RPERSQ" else "RESISTANCE")
            value = fields[2] if key == "RPERSQ" else fields[1]
            try:
                layers[name].setdefault(key, float(value))
            except ValueError:
                pass
    return layers


def layer_rc(rc_set):
    rules_file = RC_RULES / f"rules.openrcx.sky130A.{rc_set}.calibre"
    lef_file = TECH_LEF / f"sky130_fd_sc_hd__{rc_set}.tlef"
    tables = read_rules(rules_file)
    lef = tech_lef_layers(lef_file)
    values = {}
    for metal, level in METALS.items():
        width = lef[metal]["WIDTH"]
        pitch = lef[metal]["PITCH"]

        # Take the wire between the layers below and above it, or over the layer below alone
        context, neighbours = WIRE_CONTEXT[rc_set]
        key = (level, "OVER", level - 1, level + 1 if context == "between" else None)
        if key not in tables:
            key = (level, "OVER", level - 1, None)
        rows = tables.get(key)
        if not rows:
            fail(f"no table {key} in {rules_file.name}")

        # Give each side half the fringe and the coupling at minimum spacing, or half the lone fringe
        _, coupling, fringe, _ = at_spacing(rows, pitch - width)
        capacitance = neighbours * (coupling + fringe / 2) + (2 - neighbours) * isolated_fringe(rows) / 2

        resistance_rows = tables.get((level, "RESOVER", 0, None))
        if not resistance_rows:
            fail(f"no resistance table for {metal} in {rules_file.name}")
        values[metal] = (capacitance, resistance_rows[0][3])

    vias = {}
    for via in VIAS:
        if "RESISTANCE" not in lef.get(via, {}):
            fail(f"no resistance for {via} in {lef_file.name}")
        vias[via] = lef[via]["RESISTANCE"] / 1000.0
    return rules_file, lef_file, values, vias


def write_layer_rc(out):
    sets = {rc_set: layer_rc(rc_set) for rc_set in RC_SETS}
    lines = [
        "# Layer and via RC estimate",
        "# Generated by flow_kit/tech/make_tech.py; do not edit.",
        "# Wires: OpenRCX rules of the kit, capacitance of a minimum-width wire between the layers",
        "# below and above or over the layer below, with some of its 2 neighbours at minimum spacing.",
        "# Vias: resistance per cut from the kit's technology LEF. Units: pF/um, kohm/um, kohm.",
    ]
    for rc_set, (rules_file, lef_file, _, _) in sets.items():
        context, neighbours = WIRE_CONTEXT[rc_set]
        where = "between the layers below and above" if context == "between" else "over the layer below"
        lines.append(f"#   {rc_set}: {rules_file.name}, {lef_file.name}, {where}, {neighbours:g} neighbours")
    lines.append("")

    lines.append("# Values by RC set")
    lines.append("set layer_rc_values {")
    for rc_set, (_, _, values, _) in sets.items():
        entries = " ".join(f"{metal} {{{cap:.5e} {res:.5e}}}" for metal, (cap, res) in values.items())
        lines.append(f"  {rc_set} {{{entries}}}")
    lines.append("}")
    lines.append("set via_rc_values {")
    for rc_set, (_, _, _, vias) in sets.items():
        entries = " ".join(f"{via} {res:.5e}" for via, res in vias.items())
        lines.append(f"  {rc_set} {{{entries}}}")
    lines.append("}")
    lines.append("")

    lines += [
        "# Match timing corners to RC sets",
        "set rc_by_corner {}",
        "if {[llength [info commands sta::scenes]]} {",
        "  foreach scene [sta::scenes] {",
        "    if {[catch {$scene name} corner]} {",
        "      set corner $scene",
        "    }",
        "    if {[string match -nocase *ff* $corner] || [string match -nocase *fast* $corner]} {",
        "      dict set rc_by_corner $corner min",
        "    } elseif {[string match -nocase *tt* $corner] || [string match -nocase *typ* $corner]} {",
        "      dict set rc_by_corner $corner nom",
        "    } else {",
        "      dict set rc_by_corner $corner max",
        "    }",
        "  }",
        "}",
        "",
        "# Take the slow set where no corner is known",
        "if {![dict size $rc_by_corner]} {",
        "  set rc_by_corner {{} max}",
        "}",
        "",
        "# Set layers, vias and wires",
        "dict for {corner rc_set} $rc_by_corner {",
        "  set corner_option [expr {$corner eq {} ? {} : [list -corner $corner]}]",
        "  dict for {layer rc} [dict get $layer_rc_values $rc_set] {",
        "    set_layer_rc -layer $layer -capacitance [lindex $rc 0] -resistance [lindex $rc 1] {*}$corner_option",
        "  }",
        "  dict for {via resistance} [dict get $via_rc_values $rc_set] {",
        "    set_layer_rc -via $via -resistance $resistance {*}$corner_option",
        "  }",
        f"  set_wire_rc -signal -layers {{{' '.join(SIGNAL_LAYERS)}}} {{*}}$corner_option",
        f"  set_wire_rc -clock -layers {{{' '.join(CLOCK_LAYERS)}}} {{*}}$corner_option",
        "}",
        'puts "layer RC: [join [dict values $rc_by_corner]] set"',
    ]
    target = out / "layer_rc.tcl"
    target.write_text("\n".join(lines) + "\n")

    print("  layer   C min/nom/max (fF/um)     R min/nom/max (ohm/um)")
    for metal in METALS:
        caps = "/".join(f"{sets[s][2][metal][0] * 1e3:.3f}" for s in RC_SETS)
        resistances = "/".join(f"{sets[s][2][metal][1] * 1e3:.3f}" for s in RC_SETS)
        print(f"  {metal:6}  {caps:24}  {resistances}")
    print(f"  {target.name}: written")


def write_make_include(out, dont_use, clock):
    lines = [
        "# Technology set-up",
        "# Generated by flow_kit/tech/make_tech.py; do not edit.",
        "",
        "DONT_USE_CELLS = " + " ".join(PREFIX + name for name in dont_use),
        "CTS_BUF_LIST = " + " ".join(PREFIX + name for name in clock if name.startswith("clkbuf_")),
        "CTS_INV_LIST = " + " ".join(PREFIX + name for name in clock if name.startswith("clkinv_")),
        f"LAYER_PARASITICS_FILE = {out.resolve()}/layer_rc.tcl",
        f"SRAM_LEF = {out.resolve()}/{SRAM_NAME}.lef",
        f"SRAM_LIB = {out.resolve()}/{SRAM_LIB}",
    ]
    (out / "tech.mk").write_text("\n".join(lines) + "\n")
    (out / "dont_use.txt").write_text("".join(PREFIX + name + "\n" for name in dont_use))
    (out / "clock_cells.txt").write_text("".join(PREFIX + name + "\n" for name in clock))
    print(f"  tech.mk, dont_use.txt ({len(dont_use)}), clock_cells.txt ({len(clock)}): written")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/tech", help="output folder")
    out = Path(parser.parse_args().out)
    out.mkdir(parents=True, exist_ok=True)

    print(f"make_tech: kit {PDK_ROOT}")
    print("make_tech: cell lists")
    dont_use, clock = select_cells()
    print("make_tech: SRAM run-time views")
    write_sram_lef(out)
    write_sram_lib(out)
    print("make_tech: layer RC")
    write_layer_rc(out)
    write_make_include(out, dont_use, clock)
    print("make_tech: done")


if __name__ == "__main__":
    main()
