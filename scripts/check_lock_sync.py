#!/usr/bin/env python3
"""Fails when a PLL's LOCK output reaches a flip-flop's D, enable or synchronous set/reset input, or any
other clocked input, except the first flip-flop of a synchronizer or an asynchronous reset or preset."""
import json
import sys
from collections import defaultdict, deque

# combinational cells, by the output ports that an input reaches within the cycle
COMBINATIONAL = {
    "LUT4": ("Z",),
    "CCU2C": ("S0", "S1", "COUT"),
    "PFUMX": ("Z",),
    "L6MUX21": ("Z",),
    "DCCA": ("CLKO",),
    "DELAYG": ("Z",),
    "$_TBUF_": ("Y",),
}

# clocked cells other than TRELLIS_FF, every input of which is sampled
CLOCKED = {"DP16KD", "IDDRX1F", "ODDRX1F", "EHXPLLL", "ALU54B", "MULT18X18D"}


def constant(bit, value):
    return isinstance(bit, str) and bit == value


def enable_used(cell):
    mux = cell["parameters"].get("CEMUX", "CE").strip()
    if mux in ("1", "0"):
        return False
    enable = cell["connections"].get("CE", ["1"])[0]
    return not constant(enable, "1" if mux == "CE" else "0")


def synchronous_reset_used(cell):
    if cell["parameters"].get("SRMODE", "LSR_OVER_CE") == "ASYNC":
        return False
    reset = cell["connections"].get("LSR", ["0"])[0]
    mux = cell["parameters"].get("LSRMUX", "LSR")
    return not constant(reset, "1" if mux == "INV" else "0")


class Netlist:
    def __init__(self, path):
        netlist = json.load(open(path))
        top = next((m for m in netlist.get("modules", {}).values() if m.get("attributes", {}).get("top")), None)
        if top is None:
            raise ValueError("no top module in the netlist")
        self.cells = top["cells"]
        self.names = defaultdict(list)
        for name, net in top["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                self.names[bit].append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
        self.loads = defaultdict(list)
        for cell_name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.loads[bit].append((cell_name, port))

    def label(self, bit, fallback):
        names = self.names.get(bit)
        return min(names, key=len) if names else fallback

    def flip_flop_label(self, cell_name):
        cell = self.cells[cell_name]
        label = self.label(cell["connections"]["Q"][0], cell_name)
        source = cell.get("attributes", {}).get("src", "").split("|")[0]
        return f"{label} ({source})" if source else label

    def plain_stage(self, cell_name):
        cell = self.cells[cell_name]
        return cell["type"] == "TRELLIS_FF" and not enable_used(cell) and not synchronous_reset_used(cell)

    def synchronizer_first_stage(self, cell_name):
        """A plain flip-flop whose output feeds only plain flip-flops on the same clock edge."""
        first = self.cells[cell_name]
        if not self.plain_stage(cell_name):
            return False
        clock = (first["connections"]["CLK"][0], first["parameters"].get("CLKMUX", "CLK"))
        loads = self.loads.get(first["connections"]["Q"][0], [])
        if not loads:
            return False
        for load_name, port in loads:
            load = self.cells[load_name]
            if port != "DI" or not self.plain_stage(load_name):
                return False
            if (load["connections"]["CLK"][0], load["parameters"].get("CLKMUX", "CLK")) != clock:
                return False
        return True

    def endpoints(self, lock):
        """Every clocked input that the lock bit reaches, with the number of cells passed on the way."""
        found = []
        depth = {lock: 0}
        queue = deque([lock])
        while queue:
            bit = queue.popleft()
            for cell_name, port in self.loads.get(bit, []):
                cell = self.cells[cell_name]
                kind = cell["type"]
                outputs = COMBINATIONAL.get(kind, ())
                if kind == "TRELLIS_DPR16X4" and port.startswith("RAD"):
                    outputs = ("DO",)
                if outputs:
                    for output in outputs:
                        for next_bit in cell["connections"].get(output, []):
                            if isinstance(next_bit, int) and next_bit not in depth:
                                depth[next_bit] = depth[bit] + 1
                                queue.append(next_bit)
                else:
                    found.append((cell_name, port, depth[bit]))
        return found

    def judge(self, cell_name, port, levels):
        """(passed, text) for one clocked input reached by a lock bit."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        path = "directly" if levels == 0 else f"through {levels} cell{'s' if levels > 1 else ''}"
        if kind == "TRELLIS_FF":
            target = self.flip_flop_label(cell_name)
            if port == "LSR":
                if cell["parameters"].get("SRMODE", "LSR_OVER_CE") == "ASYNC":
                    return True, f"asynchronous reset of {target}, {path}"
                return False, f"synchronous set/reset of {target}, {path}"
            if port == "CE":
                return False, f"enable of {target}, {path}"
            if port == "CLK":
                return False, f"clock of {target}, {path}"
            if levels == 0 and self.synchronizer_first_stage(cell_name):
                return True, f"first stage of the synchronizer {target}"
            return False, f"D of {target}, {path}, not the first stage of a synchronizer"
        if kind == "TRELLIS_DPR16X4" or kind in CLOCKED:
            return False, f"{port} of {kind} {cell_name}, {path}"
        return False, f"{port} of {kind} {cell_name}, a cell this check does not know, {path}"


def main(arguments):
    if len(arguments) != 1:
        print("usage: check_lock_sync.py SYNTHESIZED_JSON", file=sys.stderr)
        return 2
    try:
        netlist = Netlist(arguments[0])
    except (OSError, ValueError, KeyError) as error:
        print(f"check_lock_sync: cannot read {arguments[0]}: {error}", file=sys.stderr)
        return 1

    plls = sorted(name for name, cell in netlist.cells.items() if cell["type"] == "EHXPLLL")
    if not plls:
        print("check_lock_sync: no EHXPLLL in the netlist, so no lock bit can be checked", file=sys.stderr)
        return 1

    passed = failed = 0
    for pll in plls:
        lock = netlist.cells[pll]["connections"].get("LOCK", ["x"])[0]
        if not isinstance(lock, int) or not netlist.loads.get(lock):
            print(f"pass  {pll} LOCK drives nothing")
            passed += 1
            continue
        source = netlist.label(lock, f"{pll}.LOCK")
        for cell_name, port, levels in sorted(netlist.endpoints(lock)):
            ok, text = netlist.judge(cell_name, port, levels)
            print(f"{'pass' if ok else 'FAIL'}  {source}: {text}")
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
