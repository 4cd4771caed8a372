#!/usr/bin/env python3
"""Checks in the synthesized netlist that only the device resets, the usb reset on cable loss and the
PLL lock reach a flip-flop's asynchronous reset, so that no single-domain reset is asserted asynchronously."""
import json
import sys
from collections import Counter

ALLOWED = {
    "probe_device_reset", "match_device_reset", "sdram_device_reset", "usb_device_reset",
    "clocks.probe_device_reset_local", "clocks.match_device_reset_local",
    "clocks.device_reset_async", "clocks.usb_reset.device_reset_async",
}


def allowed(names):
    return any(name in ALLOWED or (name.startswith("clocks.") and "pll_locked" in name) for name in names)


if len(sys.argv) != 2:
    sys.exit("usage: check_resets.py SYNTHESIZED_JSON")
netlist = json.load(open(sys.argv[1]))
top = next((m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")), None)
if top is None:
    sys.exit("check_resets: no top module in the netlist")

names = {}
for name, net in top["netnames"].items():
    for bit in net["bits"]:
        names.setdefault(bit, []).append(name)

# a reset on the global network is named by the net that enters its buffer
buffered = {}
for cell in top["cells"].values():
    if cell["type"] == "DCCA":
        buffered[cell["connections"]["CLKO"][0]] = cell["connections"]["CLKI"][0]

# the PLL lock, taken straight or through a LUT of the lock alone, may clear the power-on logic
drivers = {}
for cell in top["cells"].values():
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port) == "output" or (cell["type"], port) in (("EHXPLLL", "LOCK"), ("LUT4", "Z")):
            for bit in bits:
                drivers[bit] = (cell, port)


def from_lock(net):
    cell, port = drivers.get(net, (None, None))
    if cell is None:
        return False
    if (cell["type"], port) == ("EHXPLLL", "LOCK"):
        return True
    if cell["type"] != "LUT4":
        return False
    inputs = [cell["connections"][pin][0] for pin in "ABCD" if pin in cell["connections"]]
    varying = {bit for bit in inputs if bit not in ("0", "1", "x")}
    return len(varying) == 1 and from_lock(varying.pop())


uses = Counter()
for cell in top["cells"].values():
    if cell["type"] == "TRELLIS_FF" and cell["parameters"].get("SRMODE") == "ASYNC":
        net = cell["connections"]["LSR"][0]
        uses[buffered.get(net, net)] += 1
if not uses:
    sys.exit("check_resets: no flip-flop with an asynchronous reset, the netlist cannot be right")

failures = 0
for net, count in uses.most_common():
    label = sorted(names.get(net, [str(net)]), key=len)
    if allowed(label) or from_lock(net):
        print(f"pass  {count:6d} flip-flops reset asynchronously by {label[0]}")
    else:
        failures += 1
        print(f"FAIL  {count:6d} flip-flops reset asynchronously by {', '.join(label[:3])}")
print(f"{len(uses) - failures} passed, {failures} failed")
sys.exit(1 if failures else 0)
