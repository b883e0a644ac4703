#!/usr/bin/env python3
"""Content stamp for make"""

import argparse
import hashlib
import json
import sys
from pathlib import Path


def add_path(digest, path):
    if path.is_dir():
        for item in sorted(path.rglob("*")):
            if item.is_file():
                add_path(digest, item)
        return
    if not path.is_file():
        sys.exit(f"stamp: missing input {path}")
    digest.update(str(path).encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())


def main():
    parser = argparse.ArgumentParser(description="Rewrite STAMP only when the content of its inputs changes.")
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files or folders")
    parser.add_argument("--design", help="design.json, whose sources count too")
    parser.add_argument("--text", action="append", default=[], help="settings that count too")
    args = parser.parse_intermixed_args()

    # Hash settings, design sources and inputs
    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    paths = [Path(name) for name in args.inputs]
    if args.design:
        design_file = Path(args.design)
        if not design_file.is_file():
            sys.exit(f"stamp: missing design description {design_file}")
        design = json.loads(design_file.read_text())
        paths += [design_file] + [Path(name) for name in design.get("files") or []]
        paths += [Path(name) for name in design.get("inc") or []]
    for path in paths:
        add_path(digest, path)
    value = digest.hexdigest() + "\n"

    # Touch the stamp only on a change
    stamp = Path(args.stamp)
    if stamp.is_file() and stamp.read_text() == value:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(value)
    print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
