#!/usr/bin/env python3
"""Rough register-to-register delays of a placed nextpnr-ecp5 netlist, before routing.

nextpnr prints only each clock's Fmax after placement. This script walks the placed netlist one
launching clock at a time and estimates every path with fixed cell delays of the -8 grade and a
net delay that grows with the Manhattan distance between driver and sink tiles (fitted to routed
out-of-context reports of this design). It lists the failing endpoints by launching and capturing
unit and the worst paths, so that the figures are estimates for finding causes, not sign-off.
"""
import collections
import json
import re
import sys

PERIODS = {"clk_probe": 12.5, "clk_match": 13.333, "clk_sdram": 8.0, "usb_clk": 16.667, "osc_25m": 40.0}
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "WCK", "CLKI")
RAM_WRITE_PORTS = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE", "WCK", "DI0", "DI1")


def net_delay(a, b):
    if a is None or b is None:
        return 0.5
    d = abs(a[0] - b[0]) + abs(a[1] - b[1])
    return 0.3 + 0.075 * d if d < 20 else 1.2 + 0.045 * d


def unit(name):
    head = re.sub(r"\[\d+\]", "[]", ".".join(name.split(".")[:2]))
    return re.sub(r"_(TRELLIS|LUT4|CCU2C|DPRAM).*", "", head)


def main(path, shown):
    netlist = json.load(open(path))
    top = next(m for m in netlist["modules"].values() if m.get("attributes", {}).get("top"))
    cells = top["cells"]
    loc = {}
    for name, cell in cells.items():
        m = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL") or "")
        loc[name] = (int(m.group(1)), int(m.group(2))) if m else None
    if not any(loc.values()):
        sys.exit(f"placed_paths: {path} holds no placement")

    drivers, sinks = {}, collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    if cell["port_directions"].get(port) == "output":
                        drivers[bit] = (name, port)
                    else:
                        sinks[bit].append((name, port))
    bit_name = {}
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in bit_name or len(name) < len(bit_name[bit])):
                bit_name[bit] = name

    def clock_of(name):
        connections = cells[name]["connections"]
        for port in CLOCK_PORTS:
            bits = connections.get(port)
            if bits and isinstance(bits[0], int):
                return bit_name.get(bits[0])
        return None

    # combinational arcs of a packed slice half
    arcs = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_COMB":
            continue
        carry = cell.get("parameters", {}).get("MODE") == "CCU2"
        inputs = [p for p in cell["connections"] if cell["port_directions"].get(p) == "input" and p not in RAM_WRITE_PORTS]
        arcs[name] = []
        for out in ("F", "OFX", "FCO"):
            if cell["port_directions"].get(out) != "output":
                continue
            for port in inputs:
                if out == "FCO":
                    delay = 0.06 if port == "FCI" else 0.36
                elif out == "OFX":
                    delay = 0.31
                else:
                    delay = 0.33 if port == "FCI" else (0.5 if carry else 0.18)
                arcs[name].append((port, out, delay))

    # topological order of the combinational cells
    indegree = {name: 0 for name in arcs}
    successors = collections.defaultdict(set)
    for name in arcs:
        for port, bits in cells[name]["connections"].items():
            if cells[name]["port_directions"].get(port) != "output":
                continue
            for bit in bits:
                for sink, _ in sinks.get(bit, []):
                    if sink in arcs and sink not in successors[name]:
                        successors[name].add(sink)
                        indegree[sink] += 1
    order, queue = [], collections.deque(n for n in arcs if indegree[n] == 0)
    while queue:
        name = queue.popleft()
        order.append(name)
        for sink in successors[name]:
            indegree[sink] -= 1
            if indegree[sink] == 0:
                queue.append(sink)
    if len(order) != len(arcs):
        sys.exit(f"placed_paths: {len(arcs) - len(order)} combinational cells sit in loops")

    launch = collections.defaultdict(list)
    for name, cell in cells.items():
        if name not in arcs and clock_of(name):
            launch[clock_of(name)].append(name)

    for clock, starts in sorted(launch.items()):
        short = next((k for k in PERIODS if k in clock), None)
        if short is None:
            continue
        period = PERIODS[short]
        arrival = {}
        for name in starts:
            cell = cells[name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            arrival[bit] = (3.2 if cell["type"] == "DP16KD" else 0.45, name, None)

        def at_sink(bit, sink):
            if bit not in arrival:
                return None
            driver = drivers.get(bit)
            if driver and driver[1] == "FCO":
                return arrival[bit][0]
            return arrival[bit][0] + (net_delay(loc[driver[0]], loc[sink]) if driver else 0.5)

        for name in order:
            cell = cells[name]
            inputs = {}
            for port, bits in cell["connections"].items():
                if bits and isinstance(bits[0], int) and cell["port_directions"].get(port) == "input":
                    t = at_sink(bits[0], name)
                    if t is not None:
                        inputs[port] = (t, bits[0])
            for port, out, delay in arcs[name]:
                if port in inputs:
                    t = inputs[port][0] + delay
                    for bit in cell["connections"][out]:
                        if isinstance(bit, int) and (bit not in arrival or arrival[bit][0] < t):
                            arrival[bit] = (t, name, inputs[port][1])

        ends = []
        for name, cell in cells.items():
            if name in arcs or clock_of(name) != clock:
                continue
            for port, bits in cell["connections"].items():
                if port in CLOCK_PORTS or cell["port_directions"].get(port) != "input" or not bits:
                    continue
                if isinstance(bits[0], int):
                    t = at_sink(bits[0], name)
                    if t is not None:
                        ends.append((t, name, port, bits[0]))
        ends.sort(reverse=True)
        if not ends:
            continue
        failing = [e for e in ends if e[0] > period]
        print(f"{short}: worst {ends[0][0]:.2f} ns against {period:.2f} ns, {len(failing)} failing endpoints")

        def start_of(bit):
            while arrival[bit][2] is not None:
                bit = arrival[bit][2]
            return arrival[bit][1]

        pairs = collections.Counter((unit(start_of(b)), unit(n)) for _, n, _, b in failing)
        for (source, target), count in pairs.most_common(12):
            print(f"  {count:6d}  {source} -> {target}")
        for t, name, port, bit in ends[:shown]:
            print(f"  {t:6.2f} ns  {start_of(bit)} -> {name}.{port} at {loc[name]}")
        print()


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: placed_paths.py PLACED_JSON [PATHS]")
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) == 3 else 5)
