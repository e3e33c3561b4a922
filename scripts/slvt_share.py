#!/usr/bin/env python3
"""SLVT share of the whole chip's final netlists, and the partition's utilization of its final layout.

Tie cells are counted here, although the floorplan report leaves them out of its cell count.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Report, area  # noqa: E402

# the specification's limit, in percent of cells
SLVT_LIMIT_PCT = 35.0

STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "assign", "supply0", "supply1"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\(", re.S)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.masters = {}
        with open(path) as handle:
            text = handle.read()
        # escaped names may hold a semicolon, so they are masked before the split
        escaped = []

        def mask(match):
            escaped.append(match.group(0))
            return f"\\escaped{len(escaped) - 1} "

        text = re.sub(r"\\\S+\s", mask, text)
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = text.split(";")
        for number, statement in enumerate(statements):
            words = statement.split()
            if not words:
                continue
            if words[0] == "endmodule":
                words = words[1:]
                if not words:
                    continue
                if self.module is None or words[0] != "module":
                    raise SystemExit(f"{path}: statement {number}: text after endmodule: {' '.join(words[:4])}")
            if words[0] == "module":
                if self.module is not None:
                    raise SystemExit(f"{path}: more than one module ({self.module}, {words[1]})")
                self.module = words[1].split("(")[0]
                continue
            if words[0] in DECLARATIONS:
                continue
            match = INSTANCE.match(" ".join(words))
            if not match:
                raise SystemExit(f"{path}: statement {number}: cannot read '{' '.join(words)[:80]}'")
            master = match.group(1)
            self.masters[master] = self.masters.get(master, 0) + 1
        if self.module is None:
            raise SystemExit(f"{path}: no module")

    def count(self, master):
        return self.masters.get(master, 0)


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name = fields[1]
                elif fields[:1] == ["SIZE"] and name:
                    try:
                        sizes[name] = float(fields[1]) * float(fields[3])
                    except (ValueError, IndexError):
                        raise SystemExit(f"{path}: cannot read the size of {name}: '{line.strip()}'")
                elif fields[:1] == ["END"] and fields[1:2] == [name]:
                    name = None
    return sizes


def tally(netlist, sizes):
    """Standard cells and their area, in all and in SLVT; the masters that are no standard cell."""
    cells = slvt = 0
    cell_area = slvt_area = 0.0
    others = {}
    for master, count in netlist.masters.items():
        match = STANDARD_CELL.search(master)
        if not match:
            others[master] = count
            continue
        if master not in sizes:
            raise SystemExit(f"{netlist.path}: no LEF size for {master}")
        cells += count
        cell_area += count * sizes[master]
        if match.group(1) == "SL":
            slvt += count
            slvt_area += count * sizes[master]
    return {"cells": cells, "slvt": slvt, "area": cell_area, "slvt_area": slvt_area, "others": others}


def utilization(path):
    report = Report(path)
    if not report.macros:
        raise SystemExit(f"{path}: lists no macros")
    macro_area = sum(area(macro["box"]) for macro in report.macros)
    return 100.0 * (macro_area + report.need("cell_area_um2")) / area(report.need("core"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--part", required=True, help="the partition's final netlist")
    parser.add_argument("--top", required=True, help="the top's final netlist")
    parser.add_argument("--lef", action="append", required=True, help="standard cell LEF, once for each")
    parser.add_argument("--placed", required=True, help="floorplan report of the placed partition")
    parser.add_argument("--final", required=True, help="floorplan report of the final partition")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="largest SLVT share of cells (%%)")
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    part_netlist = Netlist(arguments.part)
    top_netlist = Netlist(arguments.top)
    copies = top_netlist.count(part_netlist.module)
    if copies == 0:
        raise SystemExit(f"{arguments.top}: places no {part_netlist.module}")
    part = tally(part_netlist, sizes)
    top = tally(top_netlist, sizes)
    unknown = set(top["others"]) - {part_netlist.module}
    if unknown:
        raise SystemExit(f"{arguments.top}: masters that are neither standard cells nor the partition: "
                         f"{' '.join(sorted(unknown))}")
    chip = {key: copies * part[key] + top[key] for key in ("cells", "slvt", "area", "slvt_area")}

    print(f"{'level':<24} {'cells':>9} {'SLVT':>9} {'share (%)':>9} {'area (um2)':>12} {'SLVT area':>12} "
          f"{'share (%)':>9}")
    for name, figures in ((f"{part_netlist.module} (once)", part), (top_netlist.module, top),
                          (f"chip ({copies} x {part_netlist.module})", chip)):
        print(f"{name:<24} {figures['cells']:>9} {figures['slvt']:>9} "
              f"{100.0 * figures['slvt'] / figures['cells']:>9.1f} {figures['area']:>12.1f} "
              f"{figures['slvt_area']:>12.1f} {100.0 * figures['slvt_area'] / figures['area']:>9.1f}")
    print(f"macros in {part_netlist.module}: "
          + ", ".join(f"{count} {master}" for master, count in sorted(part["others"].items())))

    placed = utilization(arguments.placed)
    final = utilization(arguments.final)
    print(f"{part_netlist.module} utilization of core: {placed:.1f}% placed, {final:.1f}% final")

    share = 100.0 * chip["slvt"] / chip["cells"]
    passed = share <= arguments.limit
    print(f"{'PASS' if passed else 'FAIL'}  chip SLVT share of cells  {share:.1f}%  limit {arguments.limit:g}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
