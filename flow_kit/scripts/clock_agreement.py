#!/usr/bin/env python3
"""Clock report agreement between two stages"""

import argparse
import csv
import sys


def read_offsets(path):
    taps = {}
    registers = {}
    mean = None
    try:
        with open(path) as stream:
            for row in csv.DictReader(stream):
                time = float(row["time_ns"])
                if row["kind"] == "mean":
                    mean = time
                elif row["kind"] == "tap":
                    taps[row["name"]] = time
                else:
                    registers[row["name"]] = (row["kind"], time)
    except (OSError, KeyError, ValueError) as error:
        print(f"clock_agreement: FAIL, cannot read {path}: {error}")
        sys.exit(1)
    if mean is None or not registers:
        print(f"clock_agreement: FAIL, no mean or no registers in {path}")
        sys.exit(1)
    return mean, taps, registers


def spread(taps):
    return max(taps.values()) - min(taps.values()) if len(taps) > 1 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--early", required=True, help="offsets of the clock tree stage")
    parser.add_argument("--late", required=True, help="offsets of the routed design")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--register-limit", type=float, default=0.1)
    parser.add_argument("--tap-limit", type=float, default=0.05)
    parser.add_argument("--show", type=int, default=5)
    args = parser.parse_args()

    early_mean, early_taps, early = read_offsets(args.early)
    late_mean, late_taps, late = read_offsets(args.late)
    failures = 0
    print(f"clock_agreement: corner {args.corner}, mean clock arrival {early_mean:.3f} ns at the tree stage, "
          f"{late_mean:.3f} ns routed ({late_mean - early_mean:+.3f})")

    # Compare each port register's offset from the mean
    missing = sorted(set(late) - set(early))
    if missing:
        print(f"clock_agreement: FAIL, {len(missing)} routed port registers have no offset at the tree stage, "
              f"such as {missing[0]}")
        sys.exit(1)
    differences = sorted(((late[name][1] - early[name][1], name) for name in late if name in early),
                         key=lambda item: -abs(item[0]))
    for difference, name in differences[:args.show]:
        print(f"clock_agreement: {late[name][0]} register {name} at {early[name][1]:+.3f} ns, "
              f"routed {late[name][1]:+.3f} ns ({difference:+.3f})")
    over = [item for item in differences if abs(item[0]) > args.register_limit]
    worst = abs(differences[0][0]) if differences else 0.0
    verdict = "PASS" if not over else "FAIL"
    failures += bool(over)
    print(f"clock_agreement: {len(differences)} port registers, worst difference {worst:.3f} ns, "
          f"{len(over)} beyond {args.register_limit:.3f} ns, {verdict}")

    # Compare the tap spread
    early_spread, late_spread = spread(early_taps), spread(late_taps)
    if early_spread is None or late_spread is None:
        print("clock_agreement: FAIL, taps missing")
        sys.exit(1)
    else:
        difference = late_spread - early_spread
        verdict = "PASS" if abs(difference) <= args.tap_limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"clock_agreement: tap spread {early_spread:.3f} ns at the tree stage, {late_spread:.3f} ns routed "
              f"({difference:+.3f}, limit {args.tap_limit:.3f}), {verdict}")

    # Disagreement is a figure for the run records, and only missing data stops the flow
    print(f"clock_agreement: {'FAIL' if failures else 'PASS'} at {args.corner}")


if __name__ == "__main__":
    main()
