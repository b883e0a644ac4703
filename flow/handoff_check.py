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


def dictionary_key(name):
    """Sort key of Tcl's lsort -dictionary for port names."""
    return [int(piece) if index % 2 else piece.lower() for index, piece in enumerate(re.split(r"(\d+)", name))]


def bus_range(name, low, high):
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def floorplan_order(bits):
    """Signal pins of each edge in the floorplan's order, west to east or south to north."""
    def sorted_ports(prefix):
        return sorted((name for name in bits if name.startswith(prefix)), key=dictionary_key)

    south = []
    for lane in range(8):
        if lane == 4:
            south += ["test_mode", "core_rst_n", "core_clk", "scan_en"]
        south += [f"scan_in[{lane}]"] + bus_range("lane_data", 40 * lane, 40 * lane + 39) + [f"scan_out[{lane}]"]
    north = (sorted_ports("trig_") + sorted_ports("ts_") + sorted(["rd_valid", "rd_last", "rd_ready"], key=dictionary_key)
             + sorted_ports("rd_data"))
    west = (["ring_clk", "ring_rst_n"] + sorted_ports("ring_in_") + sorted_ports("ring_out_")
            + ["scan_in[8]", "scan_out[8]"])
    return {"south": south, "north": north, "west": west, "east": []}


EDGE_LAYERS = {"south": "met2", "north": "met2", "west": "met3"}


# Constraint parsing
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_case_analysis", "set_driving_cell", "set_input_transition", "set_load",
    "set_timing_derate", "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_disable_timing", "set_units", "set", "get_ports", "get_clocks", "get_pins", "get_cells", "get_lib_cells",
    "all_clocks", "all_inputs", "all_outputs", "current_design",
}


def sdc_commands(text):
    """Commands of an SDC without comments, continuation lines joined."""
    text = re.sub(r"\\\n", " ", text)
    commands = []
    for line in text.splitlines():
        depth = 0
        start = 0
        pieces = []
        for index, char in enumerate(line):
            depth += {"{": 1, "[": 1, "}": -1, "]": -1}.get(char, 0)
            if char == ";" and depth == 0:
                pieces.append(line[start:index])
                start = index + 1
        pieces.append(line[start:])
        for piece in pieces:
            if piece.strip().startswith("#"):
                break
            if piece.strip():
                commands.append(piece.strip())
    return commands


def tcl_words(command):
    """Words of one Tcl command: (kind, text), kind brace, quote or bare."""
    words = []
    position = 0
    while position < len(command):
        char = command[position]
        if char.isspace():
            position += 1
        elif char == "{":
            depth = 0
            end = position
            while end < len(command):
                depth += {"{": 1, "}": -1}.get(command[end], 0)
                if depth == 0:
                    break
                end += 1
            words.append(("brace", command[position + 1:end]))
            position = end + 1
        elif char == '"':
            end = command.find('"', position + 1)
            end = len(command) if end < 0 else end
            words.append(("quote", command[position + 1:end]))
            position = end + 1
        else:
            depth = 0
            end = position
            while end < len(command) and (depth or not command[end].isspace()):
                depth += {"[": 1, "]": -1}.get(command[end], 0)
                end += 1
            words.append(("bare", command[position:end]))
            position = end
    return words


def substitutions(text):
    """Bracketed commands at the top level of a word."""
    found = []
    depth = 0
    for index, char in enumerate(text):
        if char == "[":
            if depth == 0:
                start = index + 1
            depth += 1
        elif char == "]" and depth:
            depth -= 1
            if depth == 0:
                found.append(text[start:index])
    return found


def pattern_matches(pattern, names):
    if pattern in names:
        return True
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return any(re.fullmatch(expression, name) for name in names)


def sdc_delays(text):
    """Port delays in order: (command, clock or budget variable, side, value, ports)."""
    delays = []
    for command in sdc_commands(text):
        words = command.split()
        if words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        clock = re.search(r"-clock\s+(\w+)|\{\*\}\$(\w+)", command)
        side = re.search(r"(-max|-min)\s+(-?[\d.]+)", command)
        if not clock or not side:
            continue
        ports = command[side.end():].strip()
        delays.append((words[0], clock.group(1) or clock.group(2), side.group(1), float(side.group(2)), ports))
    return delays


def read_port_report(view, path):
    text = read(view, path)
    report = {"means": {}, "slack": {}, "registers": {}}
    for line in text.splitlines():
        words = line.split()
        if words[0] == "corner":
            report["corner"] = words[1]
        elif words[0] == "mean":
            report["means"][words[1]] = float(words[2])
        elif words[0] == "registers":
            report["registers"][words[1]] = float(words[4])
        elif words[0] == "slack":
            report["slack"][tuple(words[1:4])] = float(words[4])
    if "corner" not in report or not report["slack"]:
        fail(view, f"{path} gives no corner or no slack")
    return report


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
    supplies = {supply: len(re.findall(r"\bRECT\b", pins[supply])) for supply in ("VPWR", "VGND")}

    # Sort each pin onto its edge and along it
    edges = {"south": [], "north": [], "west": [], "east": []}
    for name in bits:
        shape = re.search(r"LAYER\s+(met[1-5])\s*;\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pins[name])
        layer = shape.group(1)
        left, bottom, right, top = (float(value) for value in shape.group(2, 3, 4, 5))
        touching = [edge for edge, on in (("south", bottom < 0.005), ("north", abs(top - height) < 0.005),
                                          ("west", left < 0.005), ("east", abs(right - width) < 0.005)) if on]
        if len(touching) != 1:
            fail(view, f"{name} at ({left}, {bottom}) is not on exactly one edge")
        edge = touching[0]
        if EDGE_LAYERS.get(edge) != layer:
            fail(view, f"{name} is on {layer} at the {edge} edge, where the floorplan puts {EDGE_LAYERS.get(edge, 'no pin')}")
        position = (left + right) / 2 if edge in ("south", "north") else (bottom + top) / 2
        edges[edge].append((position, name))

    # Compare each edge with the floorplan's order
    expected = floorplan_order(bits)
    summary = []
    for edge in ("south", "north", "west", "east"):
        found = [name for position, name in sorted(edges[edge])]
        if sorted(found) != sorted(expected[edge]):
            stray = sorted(set(found) ^ set(expected[edge]), key=dictionary_key)
            fail(view, f"{edge} edge holds {len(found)} pins, the floorplan {len(expected[edge])}, "
                       f"differing in {' '.join(stray[:6])}")
        for index, (name, wanted) in enumerate(zip(found, expected[edge])):
            if name != wanted:
                fail(view, f"{edge} edge pin {index} is {name}, the floorplan puts {wanted} there")
        summary.append(f"{edge} {len(found)}" + (f" ({found[0]} to {found[-1]})" if found else ""))
    print(f"handoff_check: lef pins by edge, in the floorplan's order: {', '.join(summary)}")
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
    if "Estimate:" not in text.split("cell", 1)[0]:
        fail(view, "the header does not mark the model as an estimate")
    budgets = check_budgets(view, text, pins, bits, args.budget, args.report, args.top) if args.budget else ""
    print(f"handoff_check: liberty PASS: {len(bits)} pins, {arcs} with arcs to {' or '.join(sorted(clocks))}, "
          f"held constant: {' '.join(sorted(held & set(bits))) or 'none'}"
          + (f", core_clk minimum period {period.group(1)} ns" if period else "") + budgets)


# Liberty against the port budgets of the delivered constraints
GROUPS = (("lanes", ("lane_data",)), ("trigger", ("trig_", "ts_")), ("readout", ("rd_",)),
          ("ring", ("ring_in_", "ring_out_")), ("scan", ("scan_in", "scan_out")))


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def liberty_templates(text):
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_\d\s*:\s*(\w+)", body)
        indices = [numbers(index) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
        templates[name] = (variables, indices)
    return templates


def liberty_arcs(body, templates):
    """Timing groups of a pin: (related pin, timing type, early, {table kind: (variables, indices, rows)})."""
    arcs = []
    for group in re.split(r"\btiming\s*\(\s*\)\s*\{", body)[1:]:
        related = re.search(r'related_pin\s*:\s*"?(\w+)"?', group)
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        tables = {}
        for table, template, content in re.findall(
                r"\b(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", group, re.S):
            variables, indices = templates.get(template, ([], []))
            own = [numbers(index) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', content)]
            rows = [numbers(row) for row in re.findall(r'"([^"]*)"', content.split("values", 1)[1])]
            tables[table] = (variables, own or indices, rows)
        arcs.append((related.group(1) if related else "", kind.group(1) if kind else "", "sdf_cond" in group, tables))
    return arcs


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = max(1, min(len(points) - 1, next((i for i, point in enumerate(points) if point >= at), len(points) - 1)))
    low, high = points[index - 1], points[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (at - low) / (high - low)


def table_figure(table, fixed, pick):
    """A table at the fixed values of its variables, worst over the others."""
    variables, indices, rows = table
    if not variables:
        return pick(value for row in rows for value in row)
    grid = rows if len(variables) == 2 else [rows[0]]
    if len(variables) == 1:
        grid = [[value] for value in rows[0]]
    if variables[0] in fixed:
        grid = [[interpolate(indices[0], [row[column] for row in grid], fixed[variables[0]])
                 for column in range(len(grid[0]))]]
    if len(variables) == 2 and variables[1] in fixed:
        grid = [[interpolate(indices[1], row, fixed[variables[1]])] for row in grid]
    return pick(value for row in grid for value in row)


def port_budgets(view, sdc, bits, means):
    """Per port: clock and delays; per clock: period and uncertainties; and the output load."""
    text = read(view, sdc)
    budget_clocks = dict(re.findall(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", text, re.M))
    clocks = {}
    for command in sdc_commands(text):
        clock = re.match(r"create_clock\s.*-name\s+(\w+)\s+-period\s+([\d.]+)", command)
        if clock:
            clocks[clock.group(1)] = {"period": float(clock.group(2))}
        uncertainty = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+([\d.]+)\s+\[get_clocks\s+\{?(\w+)", command)
        if uncertainty:
            clocks[uncertainty.group(3)][uncertainty.group(1)] = float(uncertainty.group(2))
    load = re.search(r"^\s*set_load\s+([\d.]+)\s+\[all_outputs\]", text, re.M)
    if not load:
        fail(view, f"no set_load on all outputs in {sdc}")
    budgets = {}
    for command, clock, side, value, ports in sdc_delays(text):
        if clock in budget_clocks:
            clock = budget_clocks[clock]
            if clock not in means:
                fail(view, f"no mean arrival of {clock} to resolve {sdc} with")
            value += means[clock] if command == "set_input_delay" else -means[clock]
        if "-reference_pin" in ports or clock not in clocks:
            fail(view, f"{sdc} is not resolved against its clocks: {command} {clock} {ports}")
        patterns = []
        for kind, word in tcl_words(ports):
            for nested in substitutions(word):
                patterns += [pattern for kind, part in tcl_words(nested)[1:] for pattern in part.split()]
        for name in bits:
            if any(pattern == name or pattern_matches(pattern, [name]) for pattern in patterns):
                budgets.setdefault(name, {"clock": clock})[side] = value
    return budgets, clocks, float(load.group(1))


def check_budgets(view, text, pins, bits, sdc, report, top):
    means = read_port_report(view, report)["means"] if report else {}
    budgets, clocks, load = port_budgets(view, sdc, bits, means)
    templates = liberty_templates(text)
    fixed = {"related_pin_transition": 0.0, "input_net_transition": 0.0, "total_output_net_capacitance": load}
    library = re.search(r"^\s*library\s*\(\s*\"?(\S+?)\"?\s*\)", text, re.M).group(1)
    corner = library.removeprefix(f"{top}_")
    rows = []
    for group, prefixes in GROUPS:
        for direction in ("input", "output"):
            worst = {}
            for name, wanted in bits.items():
                if wanted != direction or not name.startswith(prefixes) or name not in budgets:
                    continue
                budget = budgets[name]
                clock = clocks[budget["clock"]]
                if "-max" not in budget or "-min" not in budget:
                    fail(view, f"{name} has no -max and -min delay in {sdc}")
                arcs = [arc for arc in liberty_arcs(pins[name], templates) if arc[0] == budget["clock"]]

                # Setup against the period, hold against the minimum delay
                if direction == "input":
                    setup = [table_figure(table, fixed, max) for related, kind, early, tables in arcs
                             if kind == "setup_rising" for table in tables.values()]
                    hold = [table_figure(table, fixed, max) for related, kind, early, tables in arcs
                            if kind == "hold_rising" for table in tables.values()]
                    if not setup or not hold:
                        fail(view, f"{name} has no setup and hold arcs to {budget['clock']}")
                    late, early = max(setup), max(hold)
                    setup_margin = clock["period"] - clock["setup"] - budget["-max"] - late
                    hold_margin = budget["-min"] - early - clock["hold"]
                else:
                    late_arcs = [table_figure(table, fixed, max) for related, kind, is_early, tables in arcs
                                 if kind == "rising_edge" and not is_early for table in tables.values()]
                    early_arcs = [table_figure(table, fixed, min) for related, kind, is_early, tables in arcs
                                  if kind == "rising_edge" and is_early for table in tables.values()]
                    if not late_arcs or not early_arcs:
                        fail(view, f"{name} has no late and early clock-to-output from {budget['clock']}")
                    late, early = max(late_arcs), min(early_arcs)
                    setup_margin = clock["period"] - clock["setup"] - budget["-max"] - late
                    hold_margin = early + budget["-min"] - clock["hold"]
                for check, figure, delay, margin in (("setup", late, budget["-max"], setup_margin),
                                                     ("hold", early, budget["-min"], hold_margin)):
                    if check not in worst or margin < worst[check][3]:
                        worst[check] = (name, figure, delay, margin)
            if worst:
                rows.append((group, direction, worst))
    if not rows:
        fail(view, f"no port of the netlist has a budget in {sdc}")

    # Print the worst port of each group
    arrivals = ", ".join(f"{clock} {mean:.3f} ns" for clock, mean in sorted(means.items()))
    print(f"handoff_check: liberty against the budgets of {sdc.name} at {corner}"
          + (f", counted from the mean clock arrival ({arrivals})" if means else "")
          + f": worst port of each group, setup arc or clock-to-output against the maximum delay, hold arc or early "
          f"clock-to-output against the minimum, at an ideal clock edge, the worst data transition and "
          f"{load * 1000:.0f} fF on outputs")
    print(f"handoff_check:   {'group':<8} {'dir':<4} {'setup port':<17} {'arc':>7} {'delay':>7} {'margin':>7}   "
          f"{'hold port':<17} {'arc':>7} {'delay':>7} {'margin':>7}")
    failures = []
    for group, direction, worst in rows:
        setup, hold = worst["setup"], worst["hold"]
        print(f"handoff_check:   {group:<8} {direction[:3]:<4} {setup[0]:<17} {setup[1]:7.3f} {setup[2]:7.3f} "
              f"{setup[3]:+7.3f}   {hold[0]:<17} {hold[1]:7.3f} {hold[2]:7.3f} {hold[3]:+7.3f}")
        failures += [f"{group} {direction} {check} ({port}, {margin:+.3f} ns)"
                     for check, (port, figure, delay, margin) in worst.items() if margin < 0]
    if failures:
        fail(view, f"budgets missed: {', '.join(failures)}")
    unbudgeted = sorted(name for name in bits if name not in budgets)
    return f", every budget met ({' '.join(unbudgeted)} without a port budget)"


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


# SDC: plain commands on the block's own objects, with the port budgets resolved
def check_sdc(args):
    view = "sdc"
    text = read(view, args.view)
    bits = port_bits(view, args.netlist, args.top)
    netlist = args.netlist.read_text()
    cell_types = set(re.findall(r"^\s*(sky130_\w+)\s+\S+\s*\(", netlist, re.M))
    instances = set(name.replace("\\", "") for name in re.findall(r"^\s*sky130_\w+\s+(\S+)\s*\(", netlist, re.M))

    # Take only SDC commands and variables set in the file
    variables = set()
    clocks = set()
    commands = sdc_commands(text)

    def check_command(command, whole):
        words = tcl_words(command)
        name = words[0][1]
        if name not in SDC_COMMANDS:
            fail(view, f"'{name}' is no SDC command: {whole}")
        for kind, word in words:
            if kind == "brace":
                continue
            for variable in re.findall(r"\$\{?([\w:()]+)", word):
                if variable not in variables:
                    fail(view, f"${variable} is not set in the file: {whole}")
            for nested in substitutions(word):
                check_command(nested, whole)

        # Name only the block's own ports, cells, pins and clocks
        if name.startswith("get_"):
            patterns = []
            skip = False
            for kind, word in words[1:]:
                if skip:
                    skip = False
                elif kind == "bare" and word.startswith("-"):
                    skip = word in ("-filter", "-of_objects")
                else:
                    patterns += word.split()
            for pattern in patterns:
                if name == "get_ports" and not pattern_matches(pattern, bits):
                    fail(view, f"no port matches {pattern}")
                if name == "get_clocks" and not pattern_matches(pattern, clocks):
                    fail(view, f"no clock {pattern} is created in the file")
                if name == "get_lib_cells" and not pattern_matches(pattern.split("/")[-1], cell_types):
                    fail(view, f"no cell of the netlist matches {pattern}")
                if name in ("get_cells", "get_pins"):
                    instance = pattern.rsplit("/", 1)[0] if name == "get_pins" else pattern
                    if not pattern_matches(instance, instances):
                        fail(view, f"no instance of the netlist matches {pattern}")

    for command in commands:
        if "{*}" in command:
            fail(view, f"argument expansion needs something outside the file: {command}")
        check_command(command, command)
        words = tcl_words(command)
        if words[0][1] == "set":
            variables.add(words[1][1])
        if words[0][1] == "create_clock":
            clocks.add(re.search(r"-name\s+(\w+)", command).group(1))
        if "-reference_pin" in command:
            fail(view, f"a port delay still counts from an inner pin: {command}")
        driver = re.search(r"-lib_cell\s+(\S+)", command)
        if driver and driver.group(1) not in cell_types and not driver.group(1).startswith("sky130_fd_sc_hd__"):
            fail(view, f"driving cell {driver.group(1)} is in neither the netlist nor the cell library")
    delays = sdc_delays(text)
    if not delays:
        fail(view, "no port delays")

    # Compare each delay with its budget in the source constraints
    folded = ""
    if args.source:
        report = read_port_report(view, args.report)
        budgets = sdc_delays(read(view, args.source))
        if len(budgets) != len(delays):
            fail(view, f"{len(delays)} port delays, the source has {len(budgets)}")
        source_text = args.source.read_text()
        budget_clocks = dict(re.findall(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]", source_text, re.M))
        for delay, budget in zip(delays, budgets):
            command, clock, side, value, ports = delay
            clock_budget = budget_clocks.get(budget[1], budget[1])
            if (command, side, ports) != (budget[0], budget[2], budget[4]) or clock != clock_budget:
                fail(view, f"{command} {side} on {ports} stands against {budget[0]} {budget[2]} on {budget[4]}")
            mean = report["means"].get(clock, 0.0) if budget[1] in budget_clocks else 0.0
            wanted = budget[3] + (mean if command == "set_input_delay" else -mean)
            if abs(value - wanted) > 0.0006:
                fail(view, f"{command} {side} {value} on {ports} is not the budget {budget[3]} "
                           f"with the mean arrival {mean:.3f} of {clock} folded in ({wanted:.3f})")
        folded = (f", {len(delays)} port delays with the mean clock arrival at {report['corner']} folded in ("
                  + ", ".join(f"{clock} {mean:.3f} ns" for clock, mean in sorted(report["means"].items())) + ")")
    periods = re.findall(r"^\s*create_clock\s.*-name\s+(\w+)\s+-period\s+([\d.]+)", text, re.M)
    print(f"handoff_check: sdc PASS: {len(commands)} SDC commands on the block's own objects, nothing sourced, "
          f"clocks {', '.join(f'{name} {period} ns' for name, period in periods)}{folded}")


# Port timing: the delivered constraints leave every port group its slack, close to the source's
def check_ports(args):
    view = "ports"
    delivered = read_port_report(view, args.view)
    source = read_port_report(view, args.report)
    if delivered["corner"] != source["corner"] or set(delivered["slack"]) != set(source["slack"]):
        fail(view, f"{args.view} and {args.report} time different corners or groups")
    for clock, mean in source["means"].items():
        if abs(source["registers"].get(clock, float("inf")) - mean) > 0.001:
            fail(view, f"the registers of {clock} average {source['registers'].get(clock)} ns, "
                       f"the port budgets' mean is {mean} ns")
    clocks = {"lanes": ["core_clk"], "trigger": ["core_clk"], "readout": ["core_clk"], "ring": ["ring_clk"],
              "scan": ["core_clk", "ring_clk"]}
    worst = {}
    widest = 0.0
    for key, slack in sorted(delivered["slack"].items()):
        group, direction, check = key
        if slack < 0:
            fail(view, f"{group} {direction}s miss {check} by {-slack:.3f} ns with the delivered constraints")

        # The source counts from one register with its derates and common-path credit, so allow
        # the derate spread of 10% of the mean arrival.
        allowed = 0.02 + max(0.10 * source["means"][clock] for clock in clocks[group])
        difference = slack - source["slack"][key]
        if abs(difference) > allowed:
            fail(view, f"{group} {direction} {check} slack {slack:.3f} ns is {difference:+.3f} ns from the "
                       f"source's {source['slack'][key]:.3f} ns, beyond {allowed:.3f} ns")
        widest = max(widest, abs(difference))
        if check not in worst or slack < worst[check][0]:
            worst[check] = (slack, f"{group} {direction}s")
    print(f"handoff_check: ports PASS: {len(delivered['slack'])} group checks at {delivered['corner']}, "
          f"worst setup {worst['setup'][0]:+.3f} ns ({worst['setup'][1]}), "
          f"worst hold {worst['hold'][0]:+.3f} ns ({worst['hold'][1]}), "
          f"within {widest:.3f} ns of the source constraints, whose mean arrival matches the registers' average")


def main():
    parser = argparse.ArgumentParser(description="Check one hand-off view.")
    parser.add_argument("kind", choices=["netlist", "lef", "liberty", "spef", "gds", "sdc", "ports"])
    parser.add_argument("view", type=Path)
    parser.add_argument("--top", default="meridian_acq")
    parser.add_argument("--netlist", type=Path, help="hand-off netlist, for the port list")
    parser.add_argument("--lef", type=Path, help="hand-off LEF, for the outline")
    parser.add_argument("--sdc", type=Path, help="constraints that the timing model was written from")
    parser.add_argument("--source", type=Path, help="constraints that the delivered ones were written from")
    parser.add_argument("--report", type=Path, help="port timing report with the source constraints")
    parser.add_argument("--budget", type=Path, help="constraints that hold the port budgets, with --report "
                        "for the mean clock arrival where they count from it")
    args = parser.parse_args()
    needed = {"lef": ["netlist"], "liberty": ["netlist", "sdc"], "spef": ["netlist"], "gds": ["netlist", "lef"],
              "sdc": ["netlist"], "ports": ["report"]}
    for option in needed.get(args.kind, []):
        if getattr(args, option) is None:
            parser.error(f"{args.kind} needs --{option}")
    if args.kind == "sdc" and (args.source is None) != (args.report is None):
        parser.error("sdc needs --source and --report together")
    print(f"handoff_check: {args.kind} {args.view}")
    globals()[f"check_{args.kind}"](args)


if __name__ == "__main__":
    main()
