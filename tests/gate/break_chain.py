#!/usr/bin/env python3
"""Write a copy of a netlist in which one scan flop takes its SI from a flop further up its chain."""

import argparse
import re
import sys

from scan_shift import instance_name, read_chains
from kit_cells import GateError

BUFFER = re.compile(r"^\s*(?:BUF|HB)\w*\s+\S+\s*\(\.A\(([^()]*?)\),\s*\.Y\(([^()]*?)\)\);", re.M)


def instance_block(text, name):
    escaped = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\s"
    match = re.search(r"^\s*SDF\S+\s+" + escaped + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        raise GateError(f"no scan flop {name} in the netlist")
    return match


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^\s()]+)\s*\)", block)
    if not match:
        raise GateError(f"cannot find pin {pin} in '{block[:80]}'")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=1000)
    parser.add_argument("--skip", type=int, default=5)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        chain = read_chains(args.chains, range(4))[args.chain]
        if not args.skip < args.position < chain.length:
            raise GateError(f"position {args.position} does not fit chain {args.chain} of {chain.length} flops")
        target = instance_name(chain.flops[args.position])
        source = instance_name(chain.flops[args.position - args.skip - 1])

        source_net = pin_net(instance_block(text, source).group(0), "QN").group(1).strip()
        block = instance_block(text, target)
        si = pin_net(block.group(0), "SI")
        old_net = si.group(1).strip()
        # hold repair may have put buffers on the SI net
        buffers = {output.strip(): source.strip() for source, output in BUFFER.findall(text)}
        feeder = instance_name(chain.flops[args.position - 1])
        feeder_net = pin_net(instance_block(text, feeder).group(0), "QN").group(1).strip()
        traced = old_net
        while traced in buffers and traced != feeder_net:
            traced = buffers[traced]
        if traced != feeder_net:
            raise GateError(f"{target} does not take its SI from {feeder}, as the chain report has it")
        start = block.start() + si.start(1)
        end = block.start() + si.end(1)
        text = text[:start] + source_net + " " + text[end:]
    except (GateError, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain}: SI of {target} moved from {old_net} to {source_net} (QN of {source}), "
          f"{args.skip} flops left out, so the chain shifts through {chain.length - args.skip}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
