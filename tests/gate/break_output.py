#!/usr/bin/env python3
"""Write a copy of the partition netlist with one output bit held at 0 or X, its driver and readers on a spare net."""

import argparse
import re
import sys

from kit_cells import GateError


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", default="rd_rsp_data")
    parser.add_argument("--bit", type=int, default=37)
    parser.add_argument("--value", choices=["0", "x"], default="0")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
        header = re.search(r"^module\s+clie_part\b", text, re.M)
        end = text.find("endmodule", header.end()) if header else -1
        if end < 0:
            raise GateError(f"no complete module clie_part in {args.netlist}")
        body = text[header.end():end]
        declaration = re.search(rf"^\s*output\s*\[\d+:0\]\s*{args.port}\s*;\n", body, re.M)
        if not declaration:
            raise GateError(f"clie_part has no output bus {args.port}")

        # the one cell pin that drives the bit
        bit = re.escape(f"{args.port}[{args.bit}]")
        drivers = list(re.finditer(rf"\.(Y|QN|Q)\(\s*{bit}\s*\)", body))
        if len(drivers) != 1:
            raise GateError(f"{len(drivers)} cell outputs drive {args.port}[{args.bit}], expected one")
        spare = f"broken_{args.port}_{args.bit}"

        # a synthesized netlist also reads the port's net inside, and those readers keep the driver's value
        body = (body[:declaration.end()] + f" wire {spare};\n"
                + re.sub(rf"\.(\w+)\(\s*{bit}\s*\)", rf".\1({spare})", body[declaration.end():])
                + f" assign {args.port}[{args.bit}] = 1'b{args.value};\n")
        with open(args.out, "w") as out:
            out.write(text[:header.end()] + body + text[end:])
    except (GateError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    print(f"{args.port}[{args.bit}] held at {args.value} in {args.out}; its driver and readers are now on {spare}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
