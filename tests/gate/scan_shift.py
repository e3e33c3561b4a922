#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of a final netlist and compare it at scan_out."""

import argparse
import os
import re
import sys

from kit_cells import GateError, compile_and_run, require, sram_models, write_models

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))

# matched bits needed to call a delay the chain's length
WINDOW = 64

SCAN_FLOP = re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|\S+)\s*\(", re.M)


class Chain:
    def __init__(self, port, length, flops):
        self.port = port
        self.length = length
        self.flops = flops


def read_chains(path, ports):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain":
                try:
                    port, length = int(fields[1]), int(fields[2])
                    last = fields[4]
                except (IndexError, ValueError):
                    raise GateError(f"{path}:{number}: cannot read '{line.strip()}'")
                current = Chain(port, length, [])
                current.last = last
                chains[port] = current
            elif line.startswith("  ") and current is not None and len(fields) == 1:
                current.flops.append(fields[0])
            else:
                raise GateError(f"{path}:{number}: cannot read '{line.strip()}'")
    if sorted(chains) != sorted(ports):
        raise GateError(f"{path} lists chains {sorted(chains)}, not {sorted(ports)}")
    for chain in chains.values():
        if len(chain.flops) != chain.length or chain.flops[-1] != chain.last:
            raise GateError(f"{path}: chain {chain.port} lists {len(chain.flops)} flops against its length {chain.length}")
    return chains


def instance_name(report_name):
    return report_name.replace("\\[", "[").replace("\\]", "]")


def check_flops(netlist, chains):
    with open(netlist) as handle:
        names = {name.lstrip("\\") for name in SCAN_FLOP.findall(handle.read())}
    listed = [instance_name(flop) for chain in chains.values() for flop in chain.flops]
    missing = [name for name in listed if name not in names]
    if missing:
        raise GateError(f"{len(missing)} flops of the chain report are not scan flops of {netlist}, first {missing[0]}")
    if len(names) != len(listed) or len(set(listed)) != len(listed):
        raise GateError(f"{netlist} has {len(names)} scan flops, the chain report lists {len(listed)}")
    return len(names)


def expected_chains(args):
    """Map each scan_out bit to its expected length and inversion."""
    if args.level == "clie_part":
        chains = read_chains(args.chains, range(4))
        flops = check_flops(args.netlist, chains)
        return {port: (chain.length, chain.length % 2) for port, chain in chains.items()}, flops

    top = read_chains(args.chains, range(32, 36))
    part = read_chains(args.part_chains, range(4))
    flops = check_flops(args.netlist, top)
    flops += 8 * check_flops(args.part_netlist, part)
    expected = {port: (chain.length, chain.length % 2) for port, chain in top.items()}

    # the stage registers at scan_in and scan_out pass the value on uninverted
    for k in range(8):
        for port, chain in part.items():
            expected[4 * k + port] = (chain.length + 2, chain.length % 2)
    return expected, flops


def read_trace(path, width, cycles):
    if not os.path.isfile(path):
        raise GateError(f"the simulation wrote no trace {path}")
    inputs = [[] for _ in range(width)]
    outputs = [[] for _ in range(width)]
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle):
            fields = line.split()
            if (len(fields) != 3 or fields[0] != str(number) or len(fields[1]) != width or len(fields[2]) != width
                    or not set(fields[1]) <= set("01") or not set(fields[2]) <= set("01xz")):
                raise GateError(f"{path}:{number + 1}: cannot read '{line.strip()}'")
            for bit in range(width):
                inputs[bit].append(fields[1][width - 1 - bit])
                outputs[bit].append(fields[2][width - 1 - bit])
            count += 1
    if count != cycles:
        raise GateError(f"{path} has {count} cycles, not {cycles}")
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def measure(shifted_in, shifted_out):
    """Smallest delay at which scan_out repeats the input, straight or inverted, and whether every later bit matches."""
    inverted = shifted_in.translate(str.maketrans("01", "10"))
    found = []
    for inversion, source in ((0, shifted_in), (1, inverted)):
        delay = shifted_out.find(source[:WINDOW])
        if delay >= 0:
            found.append((delay, inversion, source))
    if not found:
        return None
    delay, inversion, source = min(found)
    tail = shifted_out[delay:]
    mismatches = sum(1 for got, want in zip(tail, source) if got != want)
    return delay, inversion, len(tail), mismatches


def describe(bits):
    return ", ".join(f"{bits.count(value)} {value}" for value in "01xz" if bits.count(value))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["clie_part", "clie_top"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--part-netlist")
    parser.add_argument("--part-chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=20231)
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    try:
        inputs = [args.netlist, args.chains]
        if args.level == "clie_top":
            if not args.part_netlist or not args.part_chains:
                raise GateError("the top needs --part-netlist and --part-chains")
            inputs += [args.part_netlist, args.part_chains]
        require(inputs)
        os.makedirs(args.out, exist_ok=True)
        for stale in ("scan_trace.txt", "sim.log", "compile.log"):
            if os.path.exists(os.path.join(args.out, stale)):
                os.remove(os.path.join(args.out, stale))

        expected, flops = expected_chains(args)
        width = 4 if args.level == "clie_part" else 36
        cycles = max(length for length, _ in expected.values()) + 2 * WINDOW

        netlists = [args.netlist] + ([args.part_netlist] if args.level == "clie_top" else [])
        cells, kinds = write_models(netlists, args.out, args.timeout)
        bench = os.path.join(HERE, "scan_part_tb.v" if args.level == "clie_part" else "scan_top_tb.v")
        sources = [bench, cells] + sram_models(ROOT) + netlists
        build, simulate, log = compile_and_run(
            os.path.splitext(os.path.basename(bench))[0], sources, args.out,
            [f"+cycles={cycles}", f"+seed={args.seed}"], args.timeout)
        with open(log) as handle:
            if f"DONE {cycles} cycles" not in handle.read():
                raise GateError(f"the simulation did not finish, see {log}")
        shifted_in, shifted_out = read_trace(os.path.join(args.out, "scan_trace.txt"), width, cycles)
    except GateError as error:
        print(f"FAIL  {error}")
        return 1

    print(f"{args.level}: {flops} scan flops, {kinds} cell types, {cycles} shift cycles at 10 ns, "
          f"compile {build:.0f} s, simulation {simulate:.0f} s")
    failed = 0
    for port in sorted(expected):
        length, inversion = expected[port]
        want = f"expected {length}, {'inverting' if inversion else 'not inverting'}"
        result = measure(shifted_in[port], shifted_out[port])
        if result is None:
            tail = shifted_out[port][length:]
            print(f"FAIL  chain {port}  input never seen at scan_out ({want}), after {length} cycles: {describe(tail)}")
            failed += 1
            continue
        delay, measured, compared, mismatches = result
        status = "PASS" if (delay, measured, mismatches) == (length, inversion, 0) else "FAIL"
        failed += status == "FAIL"
        print(f"{status}  chain {port}  length {delay}, {'inverting' if measured else 'not inverting'} ({want}), "
              f"{compared - mismatches} of {compared} bits match")

    print(f"{'FAIL' if failed else 'PASS'}  scan shift {args.level}: {len(expected) - failed} of {len(expected)} chains")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
