#!/usr/bin/env python3
"""Floorplan and scan check of the placed design"""

import argparse
import os
import re
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CHAIN_SPREAD_PCT = 5.0
UTILIZATION_PCT = (45.0, 2.0)
ASPECT = (3.0, 0.03)
MIN_CHANNEL_UM = 60.0
GRID_PITCH_UM = 6.9
GRID_OFFSET_UM = 0.8
LAYERS = {"met1", "met2", "met3", "met4", "met5"}
EDGE_UM = 5.0

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"  {'PASS' if passed else 'FAIL'}  {name}: {detail}")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / units for value in die.groups()]
    design["rows"] = []
    for site, x, y, orient, count, step in re.findall(
            r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M):
        design["rows"].append((site, int(x) / units, int(y) / units, int(count) * int(step) / units))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    design["components"] = {}
    for entry in components.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         entry, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, orient)
        elif entry.strip():
            unplaced = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            if unplaced:
                design["components"][unplaced.group(1)] = (unplaced.group(2), None, None, None)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    design["pins"] = {}
    for entry in pins.split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and layer and place:
            design["pins"][name.group(1)] = (layer.group(1), int(place.group(1)) / units, int(place.group(2)) / units)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    design["blockages"] = []
    for entry in (blockages.group(1).split(";") if blockages else []):
        if "PLACEMENT" in entry:
            box = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            design["blockages"].append(("SOFT" in entry, [int(value) / units for value in box.groups()]))
    design["layers"] = set(re.findall(r"\b(met\d|li1)\b", text))
    return design


def netlist_area(path, sizes):
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for master in re.findall(r"^\s*(sky130_\w+)\s+\S", Path(path).read_text(), re.M):
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if master == SRAM:
            macro_area += width * height
        else:
            cell_area += width * height
    return cell_area, macro_area, missing


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("chain "):
            fields = line.split()
            chains.append({"index": int(fields[1]), "clock": fields[3], "length": int(fields[5]), "flops": []})
        elif line.strip():
            chains[-1]["flops"].append(line.strip())
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/placed.def")
    parser.add_argument("--netlist", default="build/synth/meridian_acq.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--lef", nargs="*", default=[
        str(FLOW_HOME / "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"),
        f"build/tech/{SRAM}.lef"])
    args = parser.parse_args()

    for path in [args.def_file, args.netlist, args.chains, args.config, *args.lef]:
        if not Path(path).is_file():
            print(f"check_floorplan: missing {path}")
            print("0 passed, 1 failed")
            return 1

    print(f"check_floorplan: reading {args.def_file}")
    design = read_def(args.def_file)
    config = read_config(args.config)
    sizes = lef_sizes(args.lef)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = die_x1 - die_x0

    # Outline and starting utilization
    print("check_floorplan: outline")
    core_rows = [row for row in design["rows"] if row[0] == "unithd"]
    core_x0 = min(row[1] for row in core_rows)
    core_x1 = max(row[1] + row[3] for row in core_rows)
    core_y0 = min(row[2] for row in core_rows)
    core_y1 = max(row[2] for row in core_rows) + sizes.get("sky130_fd_sc_hd__inv_1", (0, 2.72))[1]
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0
    aspect = core_width / core_height
    check("outline 3:1", abs(aspect / ASPECT[0] - 1) <= ASPECT[1],
          f"core {core_width:.1f} x {core_height:.1f} um, ratio {aspect:.3f}")
    cell_area, macro_area, missing = netlist_area(args.netlist, sizes)
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    check("starting utilization", not missing and abs(utilization - UTILIZATION_PCT[0]) <= UTILIZATION_PCT[1],
          f"{utilization:.1f}% of the core from {cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros"
          + (f", no size for {sorted(missing)[:3]}" if missing else ""))
    check("fixed outline", bool(config.get("DIE_AREA")) and bool(config.get("CORE_AREA"))
          and "CORE_UTILIZATION" not in config,
          f"DIE_AREA = {config.get('DIE_AREA')}, CORE_AREA = {config.get('CORE_AREA')}")

    # Macros in two rows of four, R0
    print("check_floorplan: macros")
    macros = {name: place for name, place in design["components"].items() if place[0] == SRAM}
    width, height = sizes[SRAM]
    check("macro count", len(macros) == 8, f"{len(macros)} SRAMs")
    orients = {name: place[3] for name, place in macros.items()}
    check("macro orientation", all(orient == "N" for orient in orients.values()),
          ", ".join(f"{name} {orient}" for name, orient in sorted(orients.items()) if orient != "N") or "all R0")
    row_ys = sorted({round(place[2], 3) for place in macros.values()})
    rows_ok = len(row_ys) == 2 and all(sum(1 for place in macros.values() if round(place[2], 3) == y) == 4 for y in row_ys)
    check("macro rows", rows_ok, f"rows at y = {row_ys}")
    gaps = []
    for y in row_ys:
        xs = sorted(place[1] for place in macros.values() if round(place[2], 3) == y)
        gaps += [right - left - width for left, right in zip(xs, xs[1:])]
    check("macro channels", bool(gaps) and min(gaps) >= MIN_CHANNEL_UM,
          "widths " + ", ".join(f"{gap:.1f}" for gap in gaps) + " um")
    tops = [place[2] + height for place in macros.values()]
    off_grid = [top for top in tops if abs((top - GRID_OFFSET_UM) / GRID_PITCH_UM - round((top - GRID_OFFSET_UM) / GRID_PITCH_UM)) > 0.01]
    check("macro top edges", not off_grid, f"{len(tops) - len(off_grid)} of {len(tops)} on 6.9k + 0.8 um")

    # Keep-outs: halos free of rows, soft blockages between columns
    print("check_floorplan: keep-outs")
    halo_x, halo_y = (float(value) for value in config.get("MACRO_PLACE_HALO", "0 0").split())
    intruding = 0
    for row in core_rows:
        for place in macros.values():
            if (row[1] < place[1] + width + halo_x and row[1] + row[3] > place[1] - halo_x
                    and row[2] < place[2] + height + halo_y and row[2] + 2.72 > place[2] - halo_y):
                intruding += 1
    check("macro halos", halo_x > 0 and halo_y > 0 and intruding == 0,
          f"{halo_x:g} x {halo_y:g} um, {intruding} rows inside a halo")
    covered = 0
    for y in row_ys:
        xs = sorted(place[1] for place in macros.values() if round(place[2], 3) == y)
        for left, right in zip(xs, xs[1:]):
            if any(soft and box[0] >= left + width - 1 and box[2] <= right + 1 and box[1] >= y - 1
                   and box[3] <= y + height + 1 for soft, box in design["blockages"]):
                covered += 1
    check("channel blockages", covered == len(gaps) and covered > 0,
          f"{covered} of {len(gaps)} channels with soft blockages")

    # Pin sides
    print("check_floorplan: pins")
    pins = design["pins"]

    def side(name):
        layer, x, y = pins[name]
        if abs(y - die_y0) < EDGE_UM:
            return "south"
        if abs(y - die_y1) < EDGE_UM:
            return "north"
        if abs(x - die_x0) < EDGE_UM:
            return "west"
        if abs(x - die_x1) < EDGE_UM:
            return "east"
        return "inside"

    groups = [("lane_data", r"lane_data\[\d+\]", "south"), ("core clock and reset", r"core_(clk|rst_n)$", "south"),
              ("test controls", r"(test_mode|scan_en)$", "south"), ("trigger", r"trig_", "north"),
              ("timestamp", r"ts_", "north"), ("readout", r"rd_", "north"), ("ring", r"ring_", "west"),
              ("core scan ports", r"scan_(in|out)\[[0-7]\]", "south"), ("ring scan ports", r"scan_(in|out)\[8\]", "west")]
    for label, pattern, wanted in groups:
        names = [name for name in pins if re.match(pattern, name)]
        wrong = [name for name in names if side(name) != wanted]
        check(f"{label} pins", bool(names) and not wrong, f"{len(names)} on the {wanted} edge"
              + (f", off it: {wrong[:4]}" if wrong else ""))
    lane_x = [[pins[f"lane_data[{40 * lane + bit}]"][1] for bit in range(40)] for lane in range(8)
              if f"lane_data[{40 * lane}]" in pins]
    in_order = len(lane_x) == 8 and all(max(lane_x[k]) < min(lane_x[k + 1]) for k in range(7))
    check("lane order", in_order, "lane 0 west, lanes in order" if in_order else "lanes overlap or out of order")
    slots = all(min(lane_x[k]) - die_width / 8 < pins[f"scan_in[{k}]"][1] < max(lane_x[k]) + die_width / 8
                and min(lane_x[k]) - die_width / 8 < pins[f"scan_out[{k}]"][1] < max(lane_x[k]) + die_width / 8
                for k in range(8)) if in_order else False
    check("scan pins in lane slots", slots, "scan_in[k] and scan_out[k] beside lane k")
    middle = [pins[name][1] for name in ("core_clk", "core_rst_n")]
    check("core clock at the middle", all(abs(x - (die_x0 + die_x1) / 2) < 0.05 * die_width for x in middle),
          ", ".join(f"{x:.1f}" for x in middle) + f" um of {die_width:.1f}")

    # Scan chains
    print("check_floorplan: scan chains")
    chains = read_chains(args.chains)
    check("chain count", len(chains) == 9 and [chain["index"] for chain in chains] == list(range(9)),
          f"{len(chains)} chains")
    core = [len(chain["flops"]) for chain in chains if chain["clock"] == "core_clk"]
    mean = sum(core) / len(core) if core else 0
    spread = 100 * max(abs(length - mean) for length in core) / mean if core else 100
    check("chain balance", len(core) == 8 and spread <= CHAIN_SPREAD_PCT,
          f"core chains {core}, within {spread:.2f}% of {mean:.1f}")
    ring = [chain for chain in chains if chain["clock"] == "ring_clk"]
    check("ring chain", len(ring) == 1 and ring[0]["index"] == 8, f"chain 8 on ring_clk, {len(ring[0]['flops']) if ring else 0} flops")
    components = design["components"]
    chained = [flop for chain in chains for flop in chain["flops"]]
    unknown = [flop for flop in chained if flop not in components]
    flops = [name for name, place in components.items() if re.search(r"__s?df[a-z]+_\d+$", place[0])]
    plain = [name for name in flops if not re.search(r"__sdf", components[name][0])]
    check("every flop chained", not unknown and not plain and len(set(chained)) == len(flops) == len(chained),
          f"{len(chained)} chained of {len(flops)} flops, {len(plain)} without scan, {len(unknown)} unknown")
    tails = [chain["flops"][-1] for chain in chains if chain["flops"] and chain["flops"][-1].endswith("u_first")]
    check("chain tails", not tails, "no chain ends on a synchronizer's first stage" if not tails else f"{tails}")

    # Routing layers
    print("check_floorplan: routing layers")
    layer_settings = (config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER"))
    extra = sorted(layer for layer in design["layers"] if layer not in LAYERS and layer != "li1")
    check("routing layers", layer_settings == ("met1", "met5") and not extra,
          f"{layer_settings[0]} to {layer_settings[1]}" + (f", also {extra}" if extra else ""))

    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
