#!/usr/bin/env python3
# Correlation of the layer RC estimate with extraction
#
# The estimate is the flow's own, estimate_parasitics -global_routing on the global route stage whose
# guides the router follows, so that the figures measure the layer and via RC and not a second global
# route. It is compared net by net and path by path with OpenRCX on the routed block.

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import numpy

LAYERS = ["met1", "met2", "met3", "met4", "met5"]
RC_SET = {"slow": "max", "fast": "min"}
CAP_LIMIT = 0.10
DELAY_LIMIT = 0.05
MISMATCH_LIMIT = 100


# Net name without the escapes of DEF and SPEF
def plain(name):
    return name.replace("\\", "")


def say(text):
    print(f"rc_correlation: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# Size of the SRAM macro in um
def macro_size(lef):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", Path(lef).read_text(), re.M)
    if not match:
        fail(f"no SIZE in {lef}")
    return float(match.group(1)), float(match.group(2))


# Length of an axis-parallel segment inside a box
def inside(start, end, box):
    (x0, y0), (x1, y1) = start, end
    left, bottom, right, top = box
    if x0 == x1:
        if not left <= x0 <= right:
            return 0.0
        return max(0.0, min(max(y0, y1), top) - max(min(y0, y1), bottom))
    if not bottom <= y0 <= top:
        return 0.0
    return max(0.0, min(max(x0, x1), right) - max(min(x0, x1), left))


# Routed length of every net on each layer, and on met5 over an SRAM, in um
def routed_lengths(def_file, sram_size):
    lengths = {}
    classes = {}
    macros = {}
    scale = None
    in_components = False
    in_nets = False
    name = None
    statement = []
    component = []

    def finish(statement, boxes):
        text = " ".join(statement)
        per_layer = dict.fromkeys(LAYERS, 0.0)
        over_sram = 0.0
        for segment in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+", text)[1:]:
            tokens = segment.split()
            layer = tokens[0]
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split(" RECT ")[0])
            last = None
            for x, y in points:
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None and layer in per_layer:
                    per_layer[layer] += abs(x - last[0]) + abs(y - last[1])
                    if layer == "met5":
                        over_sram += sum(inside(last, (x, y), box) for box in boxes)
                last = (x, y)
        return per_layer, over_sram

    with open(def_file) as stream:
        for line in stream:
            if scale is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
                continue
            if line.startswith("COMPONENTS "):
                in_components = True
                continue
            elif line.startswith("END COMPONENTS"):
                in_components = False
            if in_components:
                component.append(line.strip())
                if line.strip().endswith(";"):
                    text = " ".join(component)
                    component = []
                    match = re.match(r"-\s+(\S+)\s+sky130_sram_\S+.*?\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", text)
                    if match:
                        x, y = float(match.group(2)), float(match.group(3))
                        width, height = sram_size
                        if match.group(4) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        macros[match.group(1)] = (x, y, x + width * scale, y + height * scale)
                continue
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- ") and name is None:
                name = stripped.split()[1]
                statement = [stripped]
            elif name is not None:
                statement.append(stripped)
            if name is not None and stripped.endswith(";"):
                text = " ".join(statement)
                if not re.search(r"\+ USE (POWER|GROUND)", text):
                    per_layer, over_sram = finish(statement, macros.values())
                    lengths[name] = {layer: value / scale for layer, value in per_layer.items()}
                    instances = re.findall(r"\(\s*(\S+)\s+\S+\s*\)", text.split("+")[0])
                    classes[name] = {"clock": bool(re.search(r"\+ USE CLOCK", text)),
                                     "sram": any(instance in macros for instance in instances),
                                     "met5_over_sram": over_sram / scale}
                name = None
    if scale is None or not lengths:
        fail(f"no routed nets read from {def_file}")
    if not macros:
        fail(f"no SRAM macros read from {def_file}")
    return lengths, classes


def layer_rc(path, rc_set):
    text = Path(path).read_text()
    block = re.search(rf"^\s*{rc_set} \{{(.*?)\}}\s*$", text.split("set via_rc_values")[0], re.M)
    if not block:
        fail(f"no {rc_set} set in {path}")
    values = dict(re.findall(r"(met\d) \{(\S+) \S+\}", block.group(1)))
    return {layer: float(values[layer]) * 1e3 for layer in LAYERS}


def distribution(errors):
    values = numpy.array(errors) * 100
    parts = [f"min {values.min():+.1f}%", f"median {numpy.median(values):+.1f}%",
             f"mean {values.mean():+.1f}%", f"max {values.max():+.1f}%"]
    return ", ".join(parts)


def histogram(errors, limit):
    edges = [-1e9, -2 * limit, -limit, -limit / 2, 0, limit / 2, limit, 2 * limit, 1e9]
    counts = numpy.histogram(errors, bins=edges)[0]
    labels = [f"< {-2 * limit:.0%}", f"{-2 * limit:.0%} to {-limit:.0%}", f"{-limit:.0%} to {-limit / 2:.1%}",
              f"{-limit / 2:.1%} to 0", f"0 to {limit / 2:.1%}", f"{limit / 2:.1%} to {limit:.0%}",
              f"{limit:.0%} to {2 * limit:.0%}", f"> {2 * limit:.0%}"]
    return "\n".join(f"    {label:>16}  {count:5d}" for label, count in zip(labels, counts))


def run(command, script, environment, log, timeout, threads):
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run([command, "-threads", str(threads), "-no_init", "-exit", str(script)], stdout=stream,
                                    stderr=subprocess.STDOUT, env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"timed out after {timeout} s, see {log}")
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if re.match(r"rc_(estimate|correlation):", line) or re.search(r"\[ERROR", line):
            print(f"  {line}")
    say(f"{script.stem} took {time.time() - start:.0f} s")
    return result.returncode, text


def session(args, work):
    for old in ["nets.csv", "paths.csv", "extracted.spef", "estimated.spef", "estimated_lengths.csv"]:
        (work / old).unlink(missing_ok=True)
    environment = dict(os.environ, RC_DEF=str(Path(args.def_file).resolve()), RC_DB=str(Path(args.estimate_db).resolve()),
                       RC_SDC=str(Path(args.sdc).resolve()), RC_TECH_LEF=str(Path(args.tech_lef).resolve()),
                       RC_LAYER_RC=str(Path(args.layer_rc).resolve()),
                       RC_SRAM_LEF=str(Path(args.sram_lef).resolve()), RC_SRAM_LIB=str(Path(args.sram_lib).resolve()),
                       RC_RULES=str(Path(args.rules).resolve()), RC_NETS=str(work / "longest_nets.txt"),
                       RC_PATHS=str(args.paths), RC_OUT=str(work), RC_CORNER=args.corner,
                       RC_LIBERTY=str(Path(args.liberty).resolve()))
    scripts = Path(__file__).resolve().parent

    # Estimate with the tool that routed the block
    say(f"estimating on {args.estimate_db}, log {work / 'estimate.log'}")
    code, _ = run(args.estimate_tool, scripts / "rc_estimate.tcl", environment, work / "estimate.log", args.timeout,
                   args.threads)
    if code != 0 or not (work / "estimated_lengths.csv").is_file():
        fail(f"the estimate exited with {code}, see {work / 'estimate.log'}")

    # Extract and time
    say(f"extracting and timing, log {work / 'openroad.log'}")
    code, text = run(args.openroad, scripts / "rc_correlation.tcl", environment, work / "openroad.log", args.timeout,
                      args.threads)
    if code != 0 or not (work / "paths.csv").is_file():
        fail(f"the session exited with {code}, see {work / 'openroad.log'}")

    # Refuse an estimate of another netlist
    # A few pins that detailed routing added are expected, and those of nets that a later stage changed.
    # More show that the databases are of different runs.
    warnings = re.findall(r"STA-1651.* not connected to net (\S+?)\.?$", text, re.M)
    if len(warnings) != len(re.findall(r"STA-1651", text)):
        fail(f"unread STA-1651 lines in {work / 'openroad.log'}")
    expected = sum(1 for net in warnings if plain(net) in args.changed)
    mismatches = len(warnings) - expected
    say(f"{mismatches} pins of the routed block not in the estimate, and {expected} on nets that a later stage changed")
    if mismatches > MISMATCH_LIMIT:
        fail(f"{mismatches} pins differ between {args.estimate_db} and {args.def_file}; they are of different runs")


def read_csv(path, count, what):
    with open(path) as stream:
        rows = list(csv.DictReader(stream))
    if len(rows) != count:
        fail(f"{len(rows)} of {count} {what} in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Compare the layer RC estimate with OpenRCX on a routed block")
    parser.add_argument("--def", dest="def_file", required=True, help="routed block")
    parser.add_argument("--estimate-db", required=True, help="database of the global route stage")
    parser.add_argument("--estimate-tool", required=True, help="the tool that wrote that database")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", choices=sorted(RC_SET), default="slow", help="timing corner of the comparison")
    parser.add_argument("--liberty", required=True, help="cell library of that corner")
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the rules' corner, with via resistance")
    parser.add_argument("--work", required=True)
    parser.add_argument("--changed-nets", help="file of the nets that a stage after the global route changed")
    parser.add_argument("--nets", type=int, default=500)
    parser.add_argument("--paths", type=int, default=100)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="judge the last session's results again")
    args = parser.parse_args()

    for path in [args.def_file, args.estimate_db, args.sdc, args.liberty, args.layer_rc, args.sram_lef, args.sram_lib,
                 args.rules, args.tech_lef]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"{path} is missing or empty")
    for tool in [args.openroad, args.estimate_tool]:
        if not shutil.which(tool):
            fail(f"{tool} is not on PATH")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    args.changed = set()
    if args.changed_nets:
        if not Path(args.changed_nets).is_file():
            fail(f"{args.changed_nets} is missing")
        args.changed = {plain(line) for line in Path(args.changed_nets).read_text().split()}

    # Pick the longest nets of the routed block
    say(f"{args.corner} corner, {RC_SET[args.corner]} RC set, rules {Path(args.rules).name}")
    say(f"reading routed wires from {args.def_file}")
    lengths, classes = routed_lengths(args.def_file, macro_size(args.sram_lef))
    if args.changed:
        left_out = [name for name in lengths if plain(name) in args.changed]
        for name in left_out:
            del lengths[name]
        say(f"{len(left_out)} nets that a later stage changed left out, listed in {args.changed_nets}")
    longest = sorted(lengths, key=lambda name: -sum(lengths[name].values()))[:args.nets]
    if len(longest) < args.nets:
        fail(f"only {len(longest)} routed nets, {args.nets} wanted")
    shortest = sum(lengths[longest[-1]].values())
    say(f"{len(lengths)} routed nets, the {len(longest)} longest from {sum(lengths[longest[0]].values()):.0f} um"
        f" down to {shortest:.0f} um")
    (work / "longest_nets.txt").write_text("\n".join(longest) + "\n")

    # Estimate, extract and time
    if not args.reuse:
        session(args, work)

    # Capacitance of the longest nets
    nets = read_csv(work / "nets.csv", len(longest), "nets")
    if [net["net"] for net in nets] != longest:
        fail("nets.csv does not list the longest nets of this block")
    estimated = numpy.array([float(net["estimated_total"]) for net in nets])
    extracted = numpy.array([float(net["extracted_total"]) for net in nets])
    if numpy.any(extracted <= 0) or numpy.any(estimated <= 0):
        fail("a net has no estimated or extracted capacitance")
    cap_errors = estimated / extracted - 1
    cap_misses = int(numpy.sum(numpy.abs(cap_errors) > CAP_LIMIT))
    print()
    print(f"Capacitance of the {len(nets)} longest nets, global-route estimate against extraction")
    print(f"  {distribution(cap_errors)}; {cap_misses} outside {CAP_LIMIT:.0%}")
    print(histogram(cap_errors, CAP_LIMIT))
    worst = numpy.argsort(-numpy.abs(cap_errors))[:5]
    for index in worst:
        print(f"    {nets[index]['net']:<50} {estimated[index]:8.1f} fF estimated, {extracted[index]:8.1f} fF extracted"
              f" ({cap_errors[index]:+.1%})")

    # Length of the estimate against the routed length
    # A length error shows here and not in the layer table below.
    estimate_rows = {row["net"]: row for row in read_csv(work / "estimated_lengths.csv", len(longest), "nets")}
    if set(estimate_rows) != set(longest):
        fail("estimated_lengths.csv does not list the longest nets of this block")
    estimate_lengths = numpy.array([[float(estimate_rows[net["net"]][layer]) for layer in LAYERS] for net in nets])
    matrix = numpy.array([[lengths[net["net"]][layer] for layer in LAYERS] for net in nets])
    ratios = estimate_lengths.sum(axis=1) / matrix.sum(axis=1) - 1
    print()
    print(f"Global-route length against routed length: {distribution(ratios)};"
          f" {int(numpy.sum(numpy.abs(ratios) > CAP_LIMIT))} outside {CAP_LIMIT:.0%}")
    print(f"  {'layer':<6} {'estimate um':>12} {'routed um':>10} {'ratio':>7}")
    for index, layer in enumerate(LAYERS):
        print(f"  {layer:<6} {estimate_lengths[:, index].sum():>12.0f} {matrix[:, index].sum():>10.0f}"
              f" {estimate_lengths[:, index].sum() / max(matrix[:, index].sum(), 1e-9):>7.3f}")

    # Capacitance per um of each layer, fitted to the extraction over routed lengths
    extracted_wire = numpy.array([float(net["extracted_wire"]) for net in nets])
    estimated_wire = numpy.array([float(net["estimated_wire"]) for net in nets])
    pins = extracted - extracted_wire
    fitted = numpy.linalg.lstsq(matrix, extracted_wire, rcond=None)[0]
    setting = layer_rc(args.layer_rc, RC_SET[args.corner])
    print()
    print("Wire capacitance per layer, fitted to the extraction over routed lengths (fF/um)")
    print(f"  {'layer':<6} {'set-up':>8} {'fitted':>8} {'difference':>10}")
    for index, layer in enumerate(LAYERS):
        difference = fitted[index] / setting[layer] - 1 if matrix[:, index].sum() > 0 else float("nan")
        print(f"  {layer:<6} {setting[layer]:>8.4f} {fitted[index]:>8.4f} {difference:>+10.1%}")
    print(f"  wire capacitance of these nets: {estimated_wire.sum():.0f} fF estimated, {extracted_wire.sum():.0f} fF"
          f" extracted ({estimated_wire.sum() / extracted_wire.sum() - 1:+.1%})")

    # The set-up's layer capacitance on the routed wires
    # Shown for diagnosis only: it takes the routed lengths, which no estimate has before routing.
    on_routes = (pins + matrix @ numpy.array([setting[layer] for layer in LAYERS])) / extracted - 1
    print(f"  set-up capacitance on the routed lengths: {distribution(on_routes)};"
          f" {int(numpy.sum(numpy.abs(on_routes) > CAP_LIMIT))} outside {CAP_LIMIT:.0%}")

    # Classes of nets
    print()
    print(f"Nets by class (pins take a median {numpy.median(pins / extracted):.1%} of the extracted capacitance)")
    print(f"  {'class':<24} {'nets':>5} {'outside':>8} {'median error':>13} {'median length ratio':>20}")
    groups = [(f"70% or more on {layer}", matrix[:, index] / matrix.sum(axis=1) >= 0.7)
              for index, layer in enumerate(LAYERS)]
    groups.append(("clock", numpy.array([classes[net["net"]]["clock"] for net in nets])))
    groups.append(("SRAM pins", numpy.array([classes[net["net"]]["sram"] for net in nets])))
    groups.append(("pins 20% or more", pins / extracted >= 0.2))
    over_sram = numpy.array([classes[net["net"]]["met5_over_sram"] for net in nets]) / matrix.sum(axis=1)
    groups.append(("half on met5 over SRAM", over_sram >= 0.5))
    groups.append(("others", ~(over_sram >= 0.5)))
    for label, chosen in groups:
        if not chosen.any():
            print(f"  {label:<24} {0:>5}")
        else:
            print(f"  {label:<24} {int(chosen.sum()):>5} {int(numpy.sum(numpy.abs(cap_errors[chosen]) > CAP_LIMIT)):>8}"
                  f" {numpy.median(cap_errors[chosen]):>+13.1%} {numpy.median(ratios[chosen]):>+20.1%}")

    # Delay of the worst setup paths
    paths = read_csv(work / "paths.csv", args.paths, "paths")
    estimated_delay = numpy.array([float(path["estimated_delay"]) for path in paths])
    extracted_delay = numpy.array([float(path["extracted_delay"]) for path in paths])
    delay_errors = estimated_delay / extracted_delay - 1
    delay_misses = int(numpy.sum(numpy.abs(delay_errors) > DELAY_LIMIT))
    slack_change = numpy.array([float(path["extracted_slack"]) - float(path["estimated_slack"]) for path in paths])
    print()
    print(f"Delay of the {len(paths)} worst setup paths, global-route estimate against extraction")
    print(f"  {distribution(delay_errors)}; {delay_misses} outside {DELAY_LIMIT:.0%}")
    print(histogram(delay_errors, DELAY_LIMIT))
    print(f"  slack change on extraction: min {slack_change.min():+.3f} ns, max {slack_change.max():+.3f} ns")
    for index in numpy.argsort(-numpy.abs(delay_errors))[:5]:
        print(f"    {paths[index]['end']:<50} {estimated_delay[index]:6.3f} ns estimated,"
              f" {extracted_delay[index]:6.3f} ns extracted ({delay_errors[index]:+.1%})")
    print()

    if cap_misses or delay_misses:
        fail(f"{cap_misses} of {len(nets)} nets outside {CAP_LIMIT:.0%} in capacitance,"
             f" {delay_misses} of {len(paths)} paths outside {DELAY_LIMIT:.0%} in delay")
    say(f"PASS, every net within {CAP_LIMIT:.0%} and every path within {DELAY_LIMIT:.0%}")


if __name__ == "__main__":
    main()
