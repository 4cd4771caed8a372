#!/usr/bin/env python3
import json
import re
import sys

DUT = "TOP.tb_top.dut."
MEMORY = "TOP.tb_top.memory."


def driven_bits(top):
    bits = set()
    for cell in top["cells"].values():
        directions = cell.get("port_directions")
        for port, connected in cell["connections"].items():
            # a cell without directions may drive any of its nets
            if directions is None or directions.get(port) != "input":
                bits.update(connected)
    for port in top["ports"].values():
        if port["direction"] != "output":
            bits.update(port["bits"])
    return bits


def main(netlist_path, signals_path, target):
    netlist = json.load(open(netlist_path))
    tops = [module for module in netlist["modules"].values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"gate_taps: {netlist_path} has {len(tops)} top modules, expected one")
    top = tops[0]
    driven = driven_bits(top)

    text = open(signals_path).read()
    taps = re.findall(r'\{Tap::\w+,\s*"(TOP\.[^"]+)",\s*(true|false)\}', text)
    entries = len(re.findall(r'\{Tap::\w+,', text))
    if not taps or len(taps) != entries:
        sys.exit(f"gate_taps: read {len(taps)} of the {entries} tap entries in {signals_path}")

    lines = ["`verilator_config"]
    errors = []
    for path, optional in taps:
        optional = optional == "true"
        if path.startswith(MEMORY):
            lines.append(f'public_flat_rw -module "sdram_model" -var "{path.rsplit(".", 1)[1]}"')
            continue
        if not path.startswith(DUT):
            errors.append(f"{path} lies outside the DUT and the SDRAM model")
            continue
        name = path[len(DUT):]
        net = top["netnames"].get(name)
        if net is None:
            problem = "is not in the netlist"
        else:
            # constant bits are written as strings, and a named bit that nothing drives reads as zero
            undriven = [index for index, bit in enumerate(net["bits"]) if isinstance(bit, int) and bit not in driven]
            problem = f"has {len(undriven)} undriven bits, the lowest {undriven[0]}" if undriven else None
        if problem is None:
            lines.append(f'public_flat_rw -module "saltation_top" -var "{name}"')
        elif optional:
            print(f"gate_taps: optional tap {name} {problem}, left out")
        else:
            errors.append(f"required tap {name} {problem}")

    if errors:
        for error in errors:
            print(f"gate_taps: {error}", file=sys.stderr)
        sys.exit(1)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: gate_taps.py NETLIST_JSON SIGNALS_CPP PUBLIC_VLT")
    main(*sys.argv[1:])
