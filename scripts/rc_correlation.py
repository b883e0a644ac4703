#!/usr/bin/env python3
# Correlation of the layer RC estimate with extraction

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
CAP_LIMIT = 0.10
DELAY_LIMIT = 0.05


def say(text):
    print(f"rc_correlation: {text}", flush=True)


def fail(text):
    say(f"FAIL, {text}")
    sys.exit(1)


# Routed length of every net on each layer, in um
def routed_lengths(def_file):
    lengths = {}
    scale = None
    in_nets = False
    name = None
    statement = []

    def finish(statement):
        text = " ".join(statement)
        per_layer = dict.fromkeys(LAYERS, 0.0)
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
                last = (x, y)
        return per_layer

    with open(def_file) as stream:
        for line in stream:
            if scale is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    scale = float(match.group(1))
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
                    lengths[name] = {layer: value / scale for layer, value in finish(statement).items()}
                name = None
    if scale is None or not lengths:
        fail(f"no routed nets read from {def_file}")
    return lengths


def layer_rc(path):
    text = Path(path).read_text()
    block = re.search(r"^\s*max \{(.*?)\}\s*$", text.split("set via_rc_values")[0], re.M)
    if not block:
        fail(f"no max set in {path}")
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


def session(args, work):
    for old in ["nets.csv", "paths.csv", "extracted.spef", "global_route_lengths.txt"]:
        (work / old).unlink(missing_ok=True)
    environment = dict(os.environ, RC_DEF=str(Path(args.def_file).resolve()), RC_SDC=str(Path(args.sdc).resolve()),
                       RC_LAYER_RC=str(Path(args.layer_rc).resolve()), RC_SRAM_LEF=str(Path(args.sram_lef).resolve()),
                       RC_SRAM_LIB=str(Path(args.sram_lib).resolve()), RC_RULES=str(Path(args.rules).resolve()),
                       RC_ROUTE_LAYERS=str(Path(args.route_layers).resolve()), RC_NETS=str(work / "longest_nets.txt"),
                       RC_PATHS=str(args.paths), RC_OUT=str(work))
    environment.setdefault("MIN_ROUTING_LAYER", "met1")
    environment.setdefault("MAX_ROUTING_LAYER", "met5")
    log = work / "openroad.log"
    say(f"estimating and extracting, log {log}")
    start = time.time()
    script = Path(__file__).resolve().with_suffix(".tcl")
    try:
        with open(log, "w") as stream:
            result = subprocess.run([args.openroad, "-no_init", "-exit", str(script)], stdout=stream,
                                    stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"timed out after {args.timeout} s, see {log}")
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("rc_correlation:") or re.search(r"\[ERROR", line):
            print(f"  {line}")
    if result.returncode != 0 or not (work / "paths.csv").is_file():
        fail(f"the session exited with {result.returncode}, see {log}")
    say(f"session took {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Compare the layer RC estimate with OpenRCX on a routed block")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--sram-lib", required=True)
    parser.add_argument("--route-layers", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--nets", type=int, default=500)
    parser.add_argument("--paths", type=int, default=100)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--reuse", action="store_true", help="judge the last session's results again")
    args = parser.parse_args()

    for path in [args.def_file, args.sdc, args.layer_rc, args.sram_lef, args.sram_lib, args.route_layers, args.rules]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f"{path} is missing or empty")
    if not shutil.which(args.openroad):
        fail(f"{args.openroad} is not on PATH")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Pick the longest nets of the routed block
    say(f"reading routed wires from {args.def_file}")
    lengths = routed_lengths(args.def_file)
    longest = sorted(lengths, key=lambda name: -sum(lengths[name].values()))[:args.nets]
    if len(longest) < args.nets:
        fail(f"only {len(longest)} routed nets, {args.nets} wanted")
    shortest = sum(lengths[longest[-1]].values())
    say(f"{len(lengths)} routed nets, the {len(longest)} longest from {sum(lengths[longest[0]].values()):.0f} um"
        f" down to {shortest:.0f} um")
    (work / "longest_nets.txt").write_text("\n".join(longest) + "\n")

    # Estimate, extract and time in one session
    if not args.reuse:
        session(args, work)

    # Capacitance of the longest nets
    with open(work / "nets.csv") as stream:
        nets = list(csv.DictReader(stream))
    if len(nets) != len(longest):
        fail(f"{len(nets)} of {len(longest)} nets in nets.csv")
    estimated = numpy.array([float(net["estimated_total"]) for net in nets])
    extracted = numpy.array([float(net["extracted_total"]) for net in nets])
    placement = numpy.array([float(net["placement_total"]) for net in nets])
    if numpy.any(extracted <= 0):
        fail("a net has no extracted capacitance")
    cap_errors = estimated / extracted - 1
    cap_misses = int(numpy.sum(numpy.abs(cap_errors) > CAP_LIMIT))
    print()
    print(f"Capacitance of the {len(nets)} longest nets, global-route estimate against extraction")
    print(f"  {distribution(cap_errors)}; {cap_misses} outside {CAP_LIMIT:.0%}")
    print(histogram(cap_errors, CAP_LIMIT))
    print(f"  placement estimate: {distribution(placement / extracted - 1)}")
    worst = numpy.argsort(-numpy.abs(cap_errors))[:5]
    for index in worst:
        print(f"    {nets[index]['net']:<50} {estimated[index]:8.1f} fF estimated, {extracted[index]:8.1f} fF extracted"
              f" ({cap_errors[index]:+.1%})")

    # Capacitance per um of each layer, fitted to the extracted wire capacitance
    matrix = numpy.array([[lengths[net["net"]][layer] for layer in LAYERS] for net in nets])
    extracted_wire = numpy.array([float(net["extracted_wire"]) for net in nets])
    estimated_wire = numpy.array([float(net["estimated_wire"]) for net in nets])
    fitted = numpy.linalg.lstsq(matrix, extracted_wire, rcond=None)[0]
    setting = layer_rc(args.layer_rc)
    print()
    print("Wire capacitance per layer, fitted to the extraction over routed lengths (fF/um)")
    print(f"  {'layer':<6} {'length um':>10} {'set-up':>8} {'fitted':>8} {'difference':>10}")
    for index, layer in enumerate(LAYERS):
        total = matrix[:, index].sum()
        difference = fitted[index] / setting[layer] - 1 if total > 0 else float("nan")
        print(f"  {layer:<6} {total:>10.0f} {setting[layer]:>8.4f} {fitted[index]:>8.4f} {difference:>+10.1%}")
    print(f"  wire capacitance of these nets: {estimated_wire.sum():.0f} fF estimated, {extracted_wire.sum():.0f} fF"
          f" extracted ({estimated_wire.sum() / extracted_wire.sum() - 1:+.1%})")

    # Nets that run mostly on one layer
    print()
    print("Nets with 70% or more of their routed length on one layer")
    print(f"  {'layer':<6} {'nets':>5} {'median error':>13}")
    for index, layer in enumerate(LAYERS):
        shares = matrix[:, index] / numpy.maximum(matrix.sum(axis=1), 1e-9)
        chosen = shares >= 0.7
        if chosen.any():
            print(f"  {layer:<6} {int(chosen.sum()):>5} {numpy.median(cap_errors[chosen]):>+13.1%}")

    # Global-route length against routed length
    # The estimate takes its lengths from a global route, so a length error shows here and not in the layer table.
    global_route = work / "global_route_lengths.txt"
    if global_route.is_file():
        by_name = {}
        for line in global_route.read_text().splitlines()[1:]:
            fields = line.split()
            if len(fields) != 4 or not re.match(r"^-?\d+(\.\d+)?$", fields[2]):
                fail(f"{global_route}: unparsed line: {line[:80]}")
            by_name[fields[1].replace("\\", "")] = float(fields[2])
        ratios = numpy.array([by_name.get(net["net"].replace("\\", ""), float("nan")) / sum(lengths[net["net"]].values()) - 1
                              for net in nets])
        if numpy.isnan(ratios).any():
            fail(f"{int(numpy.isnan(ratios).sum())} nets have no global-route length in {global_route}")
        print()
        print(f"Global-route length against routed length: {distribution(ratios)}")
        for index, layer in enumerate(LAYERS):
            chosen = matrix[:, index] / numpy.maximum(matrix.sum(axis=1), 1e-9) >= 0.7
            if chosen.any():
                print(f"  {layer} nets: median {numpy.median(ratios[chosen]):+.1%}")

    # Delay of the worst setup paths
    with open(work / "paths.csv") as stream:
        paths = list(csv.DictReader(stream))
    if len(paths) != args.paths:
        fail(f"{len(paths)} of {args.paths} paths in paths.csv")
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
