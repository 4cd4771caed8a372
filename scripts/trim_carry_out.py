#!/usr/bin/env python3
"""Disconnects the carry-out of every CCU2C whose net nothing reads, in a Yosys JSON netlist.

nextpnr-ecp5 gives a connected carry-out a feed-out cell of its own, two LUT cells at the end of
the chain, even when no cell reads the net, so a dangling carry-out costs area for nothing.
"""
import json
import sys


def main(source, target):
    netlist = json.load(open(source))
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"trim_carry_out: {source} has {len(tops)} top modules, expected one")
    top = tops[0]

    readers = {}
    for cell in top["cells"].values():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                for bit in bits:
                    readers[bit] = readers.get(bit, 0) + 1
    for port in top["ports"].values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                readers[bit] = readers.get(bit, 0) + 1

    chains = trimmed = 0
    for cell in top["cells"].values():
        if cell["type"] != "CCU2C":
            continue
        chains += 1
        bits = cell["connections"].get("COUT", [])
        if bits and isinstance(bits[0], int) and readers.get(bits[0], 0) == 0:
            cell["connections"]["COUT"] = ["x"]
            trimmed += 1
    if chains == 0:
        sys.exit(f"trim_carry_out: {source} has no CCU2C cells, which cannot be right for this design")

    json.dump(netlist, open(target, "w"))
    print(f"trim_carry_out: {trimmed} of {chains} CCU2C carry-outs were unread and are disconnected")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: trim_carry_out.py IN_JSON OUT_JSON")
    main(*sys.argv[1:])
