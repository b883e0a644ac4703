#!/usr/bin/env python3
"""Set DESKEW_DEPTH in a copy of the RTL and the testbench.

Usage: set_depth.py DEPTH FILE...

Each file must hold exactly one line that sets DESKEW_DEPTH, either the block's parameter default
(``parameter int DESKEW_DEPTH = N``) or the bench's own depth (``localparam int DESKEW_DEPTH = N;``).
That line takes DEPTH, and every other line stays as it is.
"""

import re
import sys

LINE = re.compile(r"^(\s*(?:parameter|localparam) int DESKEW_DEPTH = )\d+(;?)\s*$")


def main():
    if len(sys.argv) < 3 or not sys.argv[1].isdigit():
        sys.exit("usage: set_depth.py DEPTH FILE...")
    depth = sys.argv[1]
    for path in sys.argv[2:]:
        with open(path) as handle:
            lines = handle.readlines()
        found = [index for index, line in enumerate(lines) if LINE.match(line)]
        if len(found) != 1:
            sys.exit(f"set_depth: {path} has {len(found)} lines that set DESKEW_DEPTH, expected 1")
        index = found[0]
        lines[index] = LINE.sub(lambda match: match.group(1) + depth + match.group(2), lines[index].rstrip("\n")) + "\n"
        with open(path, "w") as handle:
            handle.writelines(lines)
        print(f"set_depth: {path} line {index + 1}: {lines[index].strip()}")


if __name__ == "__main__":
    main()
