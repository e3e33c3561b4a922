#!/usr/bin/env python3
"""Compare the partition pin paths of the flat run with those of the run against the partition's views.

Reads the reports of scripts/boundary_timing.tcl, setup at SS and hold at FF for each of the two runs, and exits
non-zero when a pin's slack differs by more than the tolerance, or when a report is missing, incomplete or holds
a line it cannot read.
"""

import argparse
import sys

COPIES = 8


def read_report(path, timing, corner, check):
    slacks = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split()[:4] != ["#", timing, corner, f"{check}:"]:
        raise ValueError(f"{path}: expected a {timing} {corner} {check} report")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 5:
            raise ValueError(f"{path} line {number}: cannot read {line!r}")
        copy, pin, slack = fields[0], fields[1], float(fields[2])
        if (copy, pin) in slacks:
            raise ValueError(f"{path} line {number}: {copy}/{pin} is listed twice")
        slacks[(copy, pin)] = slack
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flat_setup")
    parser.add_argument("flat_hold")
    parser.add_argument("views_setup")
    parser.add_argument("views_hold")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    args = parser.parse_args()

    failed = False
    rows = {}
    for check, corner, flat_path, views_path in [
        ("setup", "slow", args.flat_setup, args.views_setup),
        ("hold", "fast", args.flat_hold, args.views_hold),
    ]:
        try:
            flat = read_report(flat_path, "flat", corner, check)
            views = read_report(views_path, "views", corner, check)
        except (OSError, ValueError) as error:
            print(f"FAIL  {error}")
            return 1
        copies = sorted({copy for copy, _ in flat} | {copy for copy, _ in views})
        if len(copies) != COPIES:
            print(f"FAIL  {check}: {len(copies)} copies, expected {COPIES}")
            failed = True
        for key in sorted(set(flat) ^ set(views)):
            print(f"FAIL  {check} {key[0]}/{key[1]}: in one run only")
            failed = True
        for key in sorted(set(flat) & set(views)):
            difference = views[key] - flat[key]
            if abs(difference) > args.tolerance:
                print(f"FAIL  {check} {key[0]}/{key[1]}: views {views[key]:.1f} ps, flat {flat[key]:.1f} ps, "
                      f"{difference:+.1f} ps")
                failed = True
            copy = key[0]
            worst = rows.setdefault((check, copy), [None, None, 0.0])
            if worst[0] is None or flat[key] < worst[0]:
                worst[0] = flat[key]
            if worst[1] is None or views[key] < worst[1]:
                worst[1] = views[key]
            worst[2] = max(worst[2], abs(difference))

    print(f"{'copy':<8} {'setup flat':>11} {'setup views':>12} {'hold flat':>10} {'hold views':>11} {'largest diff':>13}")
    for copy in sorted({copy for _, copy in rows}):
        setup = rows.get(("setup", copy), [float("nan")] * 3)
        hold = rows.get(("hold", copy), [float("nan")] * 3)
        print(f"{copy:<8} {setup[0]:>11.1f} {setup[1]:>12.1f} {hold[0]:>10.1f} {hold[1]:>11.1f} "
              f"{max(setup[2], hold[2]):>13.1f}")
    print(f"{'FAIL' if failed else 'PASS'}  views within {args.tolerance:.1f} ps of flat on every pin")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
