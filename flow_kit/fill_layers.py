#!/usr/bin/env python3
"""KLayout technology with fill layers"""

import argparse
import re
import sys
from pathlib import Path

# Kit layers of the metal fill, by routing layer
FILL_LAYERS = {"met1": "36/28", "met2": "41/28", "met3": "34/28", "met4": "51/28", "met5": "59/28"}


def main():
    parser = argparse.ArgumentParser(description="Copy a KLayout technology and map the metal fill to the kit's fill layers.")
    parser.add_argument("template")
    parser.add_argument("output")
    args = parser.parse_args()

    # Find the LEF and DEF reader's layer map, the one that names layers
    text = Path(args.template).read_text()
    maps = [match for match in re.finditer(r"<layer-map>layer_map\((.*?)\)</layer-map>", text, re.S) if match.group(1)]
    match = maps[0] if len(maps) == 1 else None
    if not match:
        sys.exit(f"fill_layers: expected one layer map with entries in {args.template}, found {len(maps)}")
    if ".FILL" in match.group(1):
        sys.exit(f"fill_layers: {args.template} maps fill already")

    # Add one entry for each metal's fill
    entries = "".join(f";'{layer}.FILL : {target}'" for layer, target in FILL_LAYERS.items())
    text = text[: match.end(1)] + entries + text[match.end(1):]
    Path(args.output).write_text(text)
    print(f"fill_layers: {args.output} maps {', '.join(f'{layer}.FILL to {target}' for layer, target in FILL_LAYERS.items())}")


if __name__ == "__main__":
    main()
