#!/usr/bin/env python3
"""Netlist fix-ups between Yosys and nextpnr-ecp5, on the JSON netlist.

nextpnr-ecp5 gives a connected carry-out a feed-out cell of its own, two LUT cells at the end of
the chain, even when no cell reads the net, so the carry-out of every CCU2C whose net nothing reads
is disconnected.

A LUT RAM shallower than 16 words has its upper address bits tied to 0, and nextpnr routes every
one of them from a single constant driver across the die. Each such bit, when it is constant on
both the read and the write port, is tied to a used address bit of the same port instead. Both
ports then map a word to the same one of the 16 locations, so the contents seen are unchanged.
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

    rams = tied = 0
    for cell in top["cells"].values():
        if cell["type"] != "TRELLIS_DPR16X4":
            continue
        rams += 1
        read, write = cell["connections"]["RAD"], cell["connections"]["WAD"]
        used = [i for i in range(4) if isinstance(read[i], int) and isinstance(write[i], int)]
        spare = [i for i in range(4) if read[i] == "0" and write[i] == "0"]
        if not used or len(used) + len(spare) != 4:
            continue
        for n, i in enumerate(spare):
            read[i], write[i] = read[used[n % len(used)]], write[used[n % len(used)]]
            tied += 1
    if rams == 0:
        sys.exit(f"trim_carry_out: {source} has no LUT RAM, which cannot be right for this design")

    json.dump(netlist, open(target, "w"))
    print(f"trim_carry_out: {trimmed} of {chains} CCU2C carry-outs were unread and are disconnected")
    print(f"trim_carry_out: {tied} constant address bits of {rams} LUT RAMs are tied to used address bits")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: trim_carry_out.py IN_JSON OUT_JSON")
    main(*sys.argv[1:])
