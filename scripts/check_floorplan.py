#!/usr/bin/env python3
"""Hold a placed level to the floorplan and scan targets of the architecture.

Reads the report that flow/scripts/report_floorplan.tcl writes from the placed database and exits
non-zero when a target is missed or the report is incomplete.

Utilization counts every standard cell except taps and fill, plus the full footprint of each macro,
over the core area. This is how the floorplan was sized (SRAM area plus cell area at 56%).
"""

import argparse
import fnmatch
import sys

PART_TARGETS = {
    "aspect": (1.6, 0.05),
    "utilization_pct": (56.0, 2.0),
    "max_routing_layer": "M6",
    "pin_rules": [("*", {"south"}, {"M3", "M5"})],
    "macro_halo_um": 2.0,
    "scan_exempt_flops": 0,
    "slvt_share_pct": 35.0,
}

TOP_TARGETS = {
    "max_routing_layer": "M7",
    "pin_rules": [
        ("gb_*", {"west"}, {"M4", "M6"}),
        ("irc_*", {"east"}, {"M4", "M6"}),
        ("*", {"south"}, {"M3", "M5"}),
    ],
    "macro_halo_um": 2.0,
    "channel_max_um": 12.0,
    # 32 scan_in and 32 scan_out stage registers, 16 clamp-enable registers, the registered core reset and the
    # power controller's own copy of it
    "scan_exempt_flops": 82,
    "slvt_share_pct": 35.0,
}

TARGETS = {"clie_part": PART_TARGETS, "clie_top": TOP_TARGETS}

CHAIN_PORTS = {"clie_part": [0, 1, 2, 3], "clie_top": [32, 33, 34, 35]}
CHAIN_END_UM = 10.0

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Report:
    def __init__(self, path):
        self.values = {}
        self.macros = []
        self.pins = []
        self.halo = {}
        self.vt_cells = {}
        self.non_scan = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                key, rest = fields[0], fields[1:]
                try:
                    self.take(key, rest)
                except (ValueError, IndexError):
                    raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")

    def take(self, key, rest):
        if key == "macro":
            name, master, orient = rest[:3]
            box = [float(value) for value in rest[3:7]]
            self.macros.append({"name": name, "master": master, "orient": orient, "box": box})
        elif key == "pin":
            name, kind, layer = rest[:3]
            box = [float(value) for value in rest[3:7]]
            self.pins.append({"name": name, "kind": kind, "layer": layer, "box": box})
        elif key == "halo_intruders":
            self.halo[rest[0]] = int(rest[1])
        elif key == "vt_cells":
            self.vt_cells[rest[0]] = int(rest[1])
        elif key == "non_scan_flop":
            self.non_scan.append(rest[0])
        elif key in ("die", "core"):
            self.values[key] = [float(value) for value in rest[:4]]
        elif key in ("design", "min_routing_layer", "max_routing_layer"):
            self.values[key] = rest[0]
        else:
            self.values[key] = float(rest[0])

    def need(self, key):
        if key not in self.values:
            raise SystemExit(f"report has no '{key}' line")
        return self.values[key]


def edges(box, die, tolerance=0.001):
    found = set()
    if abs(box[1] - die[1]) < tolerance:
        found.add("south")
    if abs(box[3] - die[3]) < tolerance:
        found.add("north")
    if abs(box[0] - die[0]) < tolerance:
        found.add("west")
    if abs(box[2] - die[2]) < tolerance:
        found.add("east")
    return found


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def check(report):
    design = report.need("design")
    if design not in TARGETS:
        raise SystemExit(f"no targets for design {design}")
    targets = TARGETS[design]
    die = report.need("die")
    core = report.need("core")
    results = []

    def record(name, target, measured, passed):
        results.append((name, target, measured, passed))

    # placement
    unplaced = int(report.need("unplaced"))
    record("unplaced instances", "0", str(unplaced), unplaced == 0)

    # outline
    if "aspect" in targets:
        goal, tolerance = targets["aspect"]
        aspect = (die[3] - die[1]) / (die[2] - die[0])
        record("aspect (height / width)", f"{goal} +/- {tolerance}", f"{aspect:.3f}",
               abs(aspect - goal) <= tolerance)
    if "utilization_pct" in targets:
        goal, tolerance = targets["utilization_pct"]
        if not report.macros:
            raise SystemExit("report lists no macros")
        macro_area = sum(area(macro["box"]) for macro in report.macros)
        cell_area = report.need("cell_area_um2")
        utilization = 100.0 * (macro_area + cell_area) / area(core)
        record("utilization of core (%)", f"{goal} +/- {tolerance}", f"{utilization:.1f}",
               abs(utilization - goal) <= tolerance)

    # keep-outs
    halo = report.need("macro_halo")
    record("macro halo (um)", f">= {targets['macro_halo_um']}", f"{halo:g}", halo >= targets["macro_halo_um"])
    for macro in report.macros:
        if macro["name"] not in report.halo:
            raise SystemExit(f"report has no halo count for {macro['name']}")
        intruders = report.halo[macro["name"]]
        record(f"cells in halo of {macro['name']}", "0", str(intruders), intruders == 0)

    # macros
    die_centre_x = (die[0] + die[2]) / 2
    die_centre_y = (die[1] + die[3]) / 2
    for macro in report.macros:
        expected = expected_orientation(design, macro, die_centre_x, die_centre_y)
        record(f"orientation of {macro['name']}", expected, macro["orient"], macro["orient"] == expected)
    if "channel_max_um" in targets:
        for row, members in rows(report.macros, die_centre_y).items():
            members.sort(key=lambda macro: macro["box"][0])
            for west, east in zip(members, members[1:]):
                gap = east["box"][0] - west["box"][2]
                record(f"channel {west['name']} to {east['name']} (um)",
                       f"0 < gap <= {targets['channel_max_um']}", f"{gap:.2f}",
                       0 < gap <= targets["channel_max_um"])

    # pins
    signal_pins = [pin for pin in report.pins if pin["kind"] == "SIGNAL"]
    if not signal_pins:
        raise SystemExit("report lists no signal pins")
    misplaced = []
    for pin in signal_pins:
        for pattern, allowed_edges, allowed_layers in targets["pin_rules"]:
            if fnmatch.fnmatchcase(pin["name"], pattern):
                on = edges(pin["box"], die)
                if not on or not on <= allowed_edges or pin["layer"] not in allowed_layers:
                    misplaced.append(f"{pin['name']} ({pin['layer']}, {' '.join(sorted(on)) or 'inside'})")
                break
    rules = "; ".join(f"{pattern}: {'/'.join(sorted(sides))} on {'/'.join(sorted(layers))}"
                      for pattern, sides, layers in targets["pin_rules"])
    record("signal pins by edge and layer", rules,
           f"{len(signal_pins) - len(misplaced)} of {len(signal_pins)} placed right", not misplaced)
    for name in misplaced[:10]:
        print(f"misplaced pin: {name}")

    # routing layers
    top_layer = report.need("max_routing_layer")
    record("max routing layer", targets["max_routing_layer"], top_layer, top_layer == targets["max_routing_layer"])
    highest = max((LAYER_ORDER.index(pin["layer"]) for pin in signal_pins if pin["layer"] in LAYER_ORDER),
                  default=-1)
    limit = LAYER_ORDER.index(targets["max_routing_layer"])
    record("highest signal pin layer", f"<= {targets['max_routing_layer']}",
           LAYER_ORDER[highest] if highest >= 0 else "none", 0 <= highest <= limit)

    # threshold voltages
    cells = sum(report.vt_cells.values())
    if cells == 0 or int(report.need("cells")) != cells:
        raise SystemExit("threshold voltage counts do not cover every cell")
    slvt = 100.0 * report.vt_cells.get("SL", 0) / cells
    record("SLVT share of cells (%)", f"<= {targets['slvt_share_pct']}", f"{slvt:.1f}",
           slvt <= targets["slvt_share_pct"])

    # scan
    flops = int(report.need("flops"))
    scan_flops = int(report.need("scan_flops"))
    exempt = int(report.need("scan_exempt_flops"))
    record("scan exemptions in settings", str(targets["scan_exempt_flops"]), str(exempt),
           exempt == targets["scan_exempt_flops"])
    share = 100.0 * scan_flops / flops if flops else 0.0
    record("scan flop share (%)", f"{flops - targets['scan_exempt_flops']} of {flops} flops",
           f"{scan_flops} ({share:.2f})", flops > 0 and flops - scan_flops == targets["scan_exempt_flops"])
    if flops - scan_flops != targets["scan_exempt_flops"]:
        for name in report.non_scan[:10]:
            print(f"flop without scan: {name}")

    return design, results


def expected_orientation(design, macro, centre_x, centre_y):
    box = macro["box"]
    west_half = (box[0] + box[2]) / 2 < centre_x
    if design == "clie_top":
        return "R0" if (box[1] + box[3]) / 2 > centre_y else "MX"
    # The kit's SRAM pins are on its west edge: table banks face the centre, accumulation banks face away.
    if macro["master"] == "fakeram_256x128":
        return "MY" if west_half else "R0"
    return "R0" if west_half else "MY"


def rows(macros, centre_y):
    grouped = {"north": [], "south": []}
    for macro in macros:
        grouped["north" if (macro["box"][1] + macro["box"][3]) / 2 > centre_y else "south"].append(macro)
    return grouped


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) == 5:
                try:
                    chains.append({"port": int(fields[1]), "length": int(fields[2]), "distance": float(fields[3]),
                                   "last": fields[4], "flops": []})
                except ValueError:
                    raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            elif len(fields) == 1 and chains:
                chains[-1]["flops"].append(fields[0])
            else:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
    return chains


# chains written by the stitch stage: their ports, their balance, every scan flop in exactly one, and each end
# beside its scan_out pin on a flop with a reset that is no synchronizer's first stage
def check_chains(design, chains, scan_flops):
    results = []
    expected = CHAIN_PORTS[design]
    ports = [chain["port"] for chain in chains]
    results.append(("scan chains", " ".join(map(str, expected)), " ".join(map(str, ports)), ports == expected))
    lengths = [chain["length"] for chain in chains]
    listed = [len(chain["flops"]) for chain in chains]
    results.append(("chain lengths as listed", "equal", " ".join(map(str, lengths)), lengths == listed))
    spread = max(lengths) - min(lengths) if lengths else 0
    results.append(("chain balance (longest less shortest)", "at most 2", str(spread), bool(lengths) and spread <= 2))
    names = [name for chain in chains for name in chain["flops"]]
    results.append(("scan flops in the chains", str(scan_flops), f"{len(names)}, {len(set(names))} distinct",
                    len(names) == scan_flops and len(set(names)) == len(names)))
    for chain in chains:
        last = chain["last"]
        good_end = "$_SDFF" in last and "/meta_reg" not in last and chain["flops"][-1:] == [last]
        results.append((f"chain {chain['port']} end", f"a reset flop within {CHAIN_END_UM} um of its pin",
                        f"{chain['distance']:.1f} um, {last[-40:]}", good_end and chain["distance"] <= CHAIN_END_UM))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="report written by flow/scripts/report_floorplan.tcl")
    parser.add_argument("--chains", help="chain report written by flow/scripts/stitch.tcl")
    arguments = parser.parse_args()

    report = Report(arguments.report)
    design, results = check(report)
    if arguments.chains:
        results += check_chains(design, read_chains(arguments.chains), int(report.need("scan_flops")))
    width = max(len(name) for name, *_ in results)
    print(f"{design} floorplan and scan targets")
    for name, target, measured, passed in results:
        print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {measured:<24}  target {target}")
    failures = sum(1 for *_, passed in results if not passed)
    print(f"{len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
