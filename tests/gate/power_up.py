#!/usr/bin/env python3
"""Four-state simulation of power-up and of one partition's power cycle on the final netlists."""

import argparse
import os
import re
import sys

from kit_cells import GateError, compile_and_run, require, sram_models, write_models

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))

# edges of the partition's own run: rst_n low, then released
PART_HOLD = 32
PART_RUN = 200


def part_ports(netlist):
    with open(netlist) as handle:
        text = handle.read()
    header = re.search(r"^module\s+clie_part\b", text, re.M)
    end = text.find("endmodule", header.end()) if header else -1
    if end < 0:
        raise GateError(f"no complete module clie_part in {netlist}")
    ports = []
    for direction, msb, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):0\])?\s*(\w+)\s*;",
                                           text[header.end():end], re.M):
        ports.append((direction, int(msb) + 1 if msb else 1, name))
    if not any(direction == "output" for direction, _, _ in ports):
        raise GateError(f"clie_part in {netlist} declares no outputs")
    return ports


def write_part_ports(ports, path):
    lines = []
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name};")
    connections = ",\n".join(f"    .{name}({name})" for _, _, name in ports)
    lines += ["", "  clie_part dut (", connections, "  );", "", "  integer printed = 0;", "",
              "  task check_outputs(output integer found);", "    begin", "      found = 0;"]
    for direction, width, name in ports:
        if direction != "output":
            continue
        lines += [f"      if (^{name} === 1'bx) begin",
                  "        found = found + 1;",
                  f"        if (edge_count >= hold_edges && printed < 40) begin",
                  f'          $display("X  edge %0d  {name}  %b", edge_count, {name});',
                  "          printed = printed + 1;",
                  "        end",
                  "      end"]
    lines += ["    end", "  endtask"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def write_part_force(ports, cycled, path):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = ["  task rail_off;", "    begin"]
    lines += [f"      force dut.u_part{cycled}.{name} = {{{width}{{1'bx}}}};" for width, name in outputs]
    lines += ["    end", "  endtask", "", "  task rail_on;", "    begin"]
    lines += [f"      release dut.u_part{cycled}.{name};" for _, name in outputs]
    lines += ["    end", "  endtask"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["clie_part", "clie_top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--part-netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycled", type=int, default=5, help="partition that is power cycled")
    parser.add_argument("--bad", action="store_true", help="open the clamp while the partition's rail is off")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    try:
        netlists = [args.netlist]
        if args.level == "clie_top":
            if not args.part_netlist:
                raise GateError("the top needs --part-netlist")
            netlists.append(args.part_netlist)
        require(netlists)
        os.makedirs(args.out, exist_ok=True)
        for stale in ("sim.log", "compile.log"):
            if os.path.exists(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))

        ports = part_ports(netlists[-1])
        if args.level == "clie_part":
            write_part_ports(ports, os.path.join(args.out, "part_ports.vh"))
            bench = "power_part_tb"
            plusargs = [f"+hold={PART_HOLD}", f"+run={PART_RUN}"]
        else:
            write_part_force(ports, args.cycled, os.path.join(args.out, "part_force.vh"))
            bench = "power_top_tb"
            plusargs = [f"+cycled={args.cycled}", f"+bad={int(args.bad)}"]

        cells, kinds = write_models(netlists, args.out, args.timeout)
        sources = ["-I", args.out, os.path.join(HERE, bench + ".v"), cells] + sram_models(ROOT) + netlists
        build, simulate, log = compile_and_run(bench, sources, args.out, plusargs, args.timeout)
        with open(log) as handle:
            text = handle.read()
        done = re.search(r"^DONE (\d+) edges checked, (\d+) unknown(.*)$", text, re.M)
        if not done or re.search(r"^ERROR", text, re.M):
            raise GateError(f"the simulation did not finish cleanly, see {log}")
        start = re.search(r"^START (\d+) output", text, re.M)
        if not start or int(start.group(1)) == 0:
            raise GateError(f"the outputs are known before the first edge, so the flops did not start unknown, see {log}")
    except GateError as error:
        print(f"FAIL  {error}")
        return 1

    checked, unknown = int(done.group(1)), int(done.group(2))
    print(f"{args.level}: {kinds} cell types, compile {build:.0f} s, simulation {simulate:.0f} s")
    for line in text.splitlines():
        if re.match(r"^(START |X  |READ |POWER |BAD )", line):
            print(line)
    if args.bad:
        opened = re.search(r"^BAD clamp .* at edge (\d+)", text, re.M)
        firsts = re.findall(r"^X  (\S+)  unknown at \d+ edges, first (\d+)", text, re.M)
        if opened:
            late = [name for name, edge in firsts if int(edge) >= int(opened.group(1))]
            print(f"BAD {len(late)} outputs first unknown after the clamp opened: {' '.join(late) or 'none'}")
    status = "PASS" if checked > 0 and unknown == 0 else "FAIL"
    print(f"{status}  power-up {args.level}: {checked} edges checked, {unknown} unknown{done.group(3)}")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
