#!/usr/bin/env python3
"""Judges flat timing's reports (scripts/flat_timing.tcl, one per corner and mode): each must give the worst and
total slack of setup and hold and its reference registers, and every worst slack must be 0 ps or more. A missing
or unparsed line fails, as does a negative slack. Usage: check_flat.py REPORT..."""

import re
import sys

FIGURES = ("setup_wns_ps", "setup_tns_ps", "hold_wns_ps", "hold_tns_ps")


def judge(path):
    figures, references, problems = {}, {}, []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return [f"{path}: {error.strerror}"], {}, {}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in FIGURES and re.fullmatch(r"-?\d+(\.\d+)?", words[1]):
            figures[words[0]] = float(words[1])
        elif len(words) == 2 and words[0].startswith("reference_"):
            references[words[0][len("reference_"):]] = words[1]
        else:
            problems.append(f"{path}: unparsed line {line!r}")
    for name in FIGURES:
        if name not in figures:
            problems.append(f"{path}: no {name}")
    if not references:
        problems.append(f"{path}: no reference register")
    for name in ("setup_wns_ps", "hold_wns_ps"):
        if name in figures and figures[name] < 0:
            problems.append(f"{path}: {name} {figures[name]:.1f} ps")
    return problems, figures, references


def main(paths):
    if not paths:
        print("FAIL  no flat timing report given")
        return 1
    failed = False
    for path in paths:
        problems, figures, references = judge(path)
        shown = " ".join(f"{name} {figures[name]:.1f}" for name in FIGURES if name in figures)
        if problems:
            failed = True
            for problem in problems:
                print(f"FAIL  {problem}")
        else:
            print(f"PASS  {path}: {shown}; reference {', '.join(f'{k} {v}' for k, v in sorted(references.items()))}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
