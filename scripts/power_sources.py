#!/usr/bin/env python3
# Power feed points into the sign-off configuration

import re
import sys
import tomllib
from pathlib import Path

FEED_POINTS = Path(sys.argv[1] if len(sys.argv) > 1 else "build/flow/power_sources.toml")
CONFIG = Path(sys.argv[2] if len(sys.argv) > 2 else "signoff/meridian_acq.settings.toml")


def block(net, points):
    # Sort by layer, then along the edge, four points a line
    points = sorted(points, key=lambda point: (point[0], point[1], point[2]))
    items = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points]
    lines = ["  " + ", ".join(items[index:index + 4]) + "," for index in range(0, len(items), 4)]
    return f"sources.{net} = [\n" + "\n".join(lines) + "\n]\n"


if not FEED_POINTS.is_file():
    print(f"power_sources: missing {FEED_POINTS}")
    sys.exit(1)
sources = tomllib.loads(FEED_POINTS.read_text())["power"]["sources"]
text = CONFIG.read_text()
for net in ("VPWR", "VGND"):
    if not sources.get(net):
        print(f"power_sources: no feed points for {net}")
        sys.exit(1)
    pattern = re.compile(rf"sources\.{net} = \[\n.*?\n\]\n", re.S)
    if not pattern.search(text):
        print(f"power_sources: no sources.{net} block in {CONFIG}")
        sys.exit(1)
    text = pattern.sub(lambda match: block(net, sources[net]), text)
    print(f"power_sources: {len(sources[net])} points for {net}")
CONFIG.write_text(text)
