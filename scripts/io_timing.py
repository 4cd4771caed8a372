#!/usr/bin/env python3
"""Pin timing budgets of the external interfaces, from a routed run's nextpnr report and the
ECP5 timing database, written as the tables that doc/io_timing.rst quotes."""
import argparse
import json
import sys
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/timing/speed_8")

USB_PERIOD = 1000 / 60
SDRAM_PERIOD = 8.0
TICK = 6.25

# the read data of SDRAM clock edge n + 2 is taken by clk edge n + 4, as the controller's read
# latency expects (rtl/ring/sdram_controller.sv, READ_LATENCY)
READ_CAPTURE_EDGE = 4

FT232H = ("FT232H Single Channel Hi-Speed USB to Multipurpose UART/FIFO IC Datasheet, section 4.4, Table 4.1 "
          "(FT245 Synchronous FIFO Interface Signal Timings)")
SDRAM_PART = ("AS4C16M16SA 256Mb SDRAM datasheet, Table 16 (Electrical Characteristics and Recommended A.C. "
              "Operating Conditions), -7 column")
DEVICE = "device assumption, no figure in the nextpnr report or the Trellis database"
BOARD = "board assumption"
DELAY_STEP = ("device assumption, 25 ps a step with 20 % either way, no figure in the nextpnr report or the "
              "Trellis database")

# value in ns, short name, and where it comes from
ASSUMED = {
    "usb_period":       (USB_PERIOD, "t1", FT232H),
    "usb_out_max":      (9.0, "t4, t5, t11 most", FT232H),
    "usb_out_min":      (0.0, "t4, t5, t11 least", FT232H),
    "usb_setup":        (7.5, "t7, t9, t12, t14", FT232H),
    "usb_hold":         (0.0, "t8, t10, t13, t15", FT232H),
    "sdram_tac":        (5.4, "tAC at CL 3", SDRAM_PART),
    "sdram_toh":        (2.5, "tOH", SDRAM_PART),
    "sdram_tis":        (1.5, "tIS", SDRAM_PART),
    "sdram_tih":        (0.8, "tIH", SDRAM_PART),
    "sdram_thz":        (5.4, "tHZ", SDRAM_PART),
    "network_min":      (0.6, "clock network, least", DEVICE),
    "network_max":      (2.1, "clock network, most", DEVICE),
    "pll_outputs":      (0.3, "two PLL outputs into one bank", DEVICE),
    "pll_phase":        (0.15, "PLL phase error and jitter", DEVICE),
    "pin_skew":         (0.2, "output skew of one bank", DEVICE),
    "left_skew":        (0.3, "clock skew over the left and bottom i/o cells", DEVICE),
    "usb_trace_min":    (0.3, "bridge trace, least", BOARD),
    "usb_trace_max":    (0.5, "bridge trace, most", BOARD),
    "sdram_trace_min":  (0.2, "SDRAM trace, least", BOARD),
    "sdram_trace_max":  (0.5, "SDRAM trace, most", BOARD),
    "trace_skew":       (0.2, "matched traces of one bus", BOARD),
    "translator_skew":  (1.5, "translator skew over channels and parts", BOARD),
    "translator_pwd":   (1.0, "translator rise against fall", BOARD),
    "translator_max":   (5.0, "translator propagation, most", BOARD),
    "trig_trace":       (0.5, "trigger output trace", BOARD),
    "spi_half_period":  (25.0, "SCLK half period at 20 Mb/s", "specification, Sources and rates"),
    "spi_duty":         (2.5, "SCLK duty cycle 45 to 55 %", BOARD),
    "can_phase2":       (37.5, "phase segment 2 at 8 Mb/s, 70 % sample point", "specification, CAN FD"),
    "par_window":       (20.0, "parallel bus stable 20 ns each side of the strobe", BOARD),
    "delay_step_min":   (0.020, "input delay step, least", DELAY_STEP),
    "delay_step_max":   (0.030, "input delay step, most", DELAY_STEP),
}

# par[22] on T3 is captured by fabric flip-flops. Until a routed report has it there, its pad to
# flip-flop routing is estimated from the database as two to six hops of 0.11 to 0.49 ns
# (interconnect.json, span2he_to_m to span1he_to_a, speed 8); its pad buffer matches the other pins'.
PAR22_ESTIMATE = (0.3, 3.0)

USB_INPUTS = ["usb_rxf_n"] + [f"usb_data[{i}]" for i in range(8)]
USB_TXE = "usb_txe_n"
USB_OUTPUTS = ["usb_rd_n", "usb_wr_n", "usb_oe_n"] + [f"usb_data[{i}]" for i in range(8)]
SDRAM_OUTPUTS = (["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
                 + [f"sdram_ba[{i}]" for i in range(2)] + [f"sdram_a[{i}]" for i in range(13)]
                 + [f"sdram_dqm[{i}]" for i in range(2)] + [f"sdram_dq[{i}]" for i in range(16)])
SDRAM_DATA = [f"sdram_dq[{i}]" for i in range(16)]
PROBES = [f"probe[{i}]" for i in range(64)]
PARALLEL = [f"par[{i}]" for i in range(24)]


class Failure(Exception):
    pass


class Database:
    def __init__(self, folder):
        path = Path(folder) / "cells.json"
        try:
            self.cells = json.loads(path.read_text())
        except (OSError, ValueError) as error:
            raise Failure(f"cannot read the timing database {path}: {error}")

    def entries(self, cell):
        if cell not in self.cells:
            raise Failure(f"timing database has no cell {cell}")
        return self.cells[cell]

    def arc(self, cell, source, target, corner):
        for entry in self.entries(cell):
            if entry["type"] == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == target:
                return max(entry["rising"][corner], entry["falling"][corner]) / 1000
        raise Failure(f"timing database has no arc {source} -> {target} in {cell}")

    def check(self, cell, pin, kind):
        values = [entry[kind][2] for entry in self.entries(cell)
                  if entry["type"] == "SetupHold" and entry["pin"] == pin and entry["clock"][0] == "posedge"]
        if not values:
            raise Failure(f"timing database has no {kind} of {pin} in {cell}")
        return max(values) / 1000


def load_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise Failure(f"{path} has no {section} section")
    nets = []
    for index, net in enumerate(report["detailed_net_timings"]):
        try:
            endpoints = [(end["cell"], end["port"], float(end["delay"][0]), float(end["delay"][1]), end["event"])
                         for end in net["endpoints"]]
            nets.append((net["net"], net["driver"], net["port"], net["event"], endpoints))
        except (KeyError, TypeError, IndexError, ValueError):
            raise Failure(f"unparsed entry {index} of detailed_net_timings: {json.dumps(net)[:200]}")
    if not nets:
        raise Failure(f"{path} lists no nets in detailed_net_timings")
    paths = []
    for index, path_entry in enumerate(report["critical_paths"]):
        try:
            steps = [(step["type"], float(step["delay"]), step["from"]["cell"], step["to"]["cell"], step["to"]["port"])
                     for step in path_entry["path"]]
            paths.append((path_entry["from"], path_entry["to"], steps))
        except (KeyError, TypeError, ValueError):
            raise Failure(f"unparsed entry {index} of critical_paths")
    return nets, paths


class Netlist:
    """Connections of the routed netlist, to read the SDRAM clock phase and the data enable logic."""

    def __init__(self, path):
        try:
            modules = json.loads(Path(path).read_text())["modules"]
            self.cells = next(module["cells"] for module in modules.values() if module.get("cells"))
        except (OSError, ValueError, KeyError, StopIteration) as error:
            raise Failure(f"cannot read the routed netlist {path}: {error}")
        self.driver = {}
        self.users = {}
        for name, cell in self.cells.items():
            for port, bits in cell.get("connections", {}).items():
                direction = cell.get("port_directions", {}).get(port)
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = (name, port)
                    elif direction == "input":
                        self.users.setdefault(bit, set()).add((name, port))

    def source(self, cell, port):
        if cell not in self.cells:
            raise Failure(f"no cell {cell} in the routed netlist")
        bits = self.cells[cell]["connections"].get(port, [])
        return self.driver.get(bits[0]) if bits else None

    def clock_origin(self, cell):
        """The PLL output behind the clock input of a cell, through the global buffers."""
        found = self.source(cell, "CLK")
        for _ in range(4):
            if found is None:
                break
            name, port = found
            if self.cells[name]["type"] == "EHXPLLL":
                return name, port
            found = self.source(name, "CLKI")
        raise Failure(f"no PLL output found behind the clock of {cell}")

    def phase(self, pll, output):
        """Phase of a PLL output in VCO periods, the fine phase counting eighths, and its divider."""
        parameters = self.cells[pll]["parameters"]
        try:
            coarse = int(parameters[f"{output}_CPHASE"], 2)
            fine = int(parameters.get(f"{output}_FPHASE", "0"), 2)
            return coarse + fine / 8, int(parameters[f"{output}_DIV"], 2)
        except (KeyError, ValueError):
            raise Failure(f"no {output}_CPHASE or {output}_DIV on {pll}")

    def registers_behind(self, cell, port):
        """Registers that reach a cell input through LUTs only."""
        found, pending, seen = set(), [(cell, port)], set()
        while pending:
            driver = self.source(*pending.pop())
            if driver is None or driver in seen:
                continue
            seen.add(driver)
            name, _ = driver
            kind = self.cells[name]["type"]
            if kind == "TRELLIS_FF":
                found.add(name)
            elif kind == "TRELLIS_COMB":
                pending += [(name, pin) for pin in ("A", "B", "C", "D")]
        return found

    def io_register(self, pin):
        """True when the pin's i/o cell register drives logic, and then its pad feeds that cell alone."""
        cell = self.cells.get(f"{pin}$tr_io$IOL")
        bits = cell["connections"].get("INFF", []) if cell else []
        if not any(bit in self.users for bit in bits):
            return False
        self.pad_to_iologic_only(pin, "ahead of its i/o cell register")
        return True

    def delayed_into_fabric(self, pin):
        """True when the pin's input delay drives logic outside its i/o cell."""
        cell = self.cells.get(f"{pin}$tr_io$IOL")
        bits = cell["connections"].get("INDD", []) if cell else []
        return any(bit in self.users for bit in bits)

    def pad_to_iologic_only(self, pin, where="besides its input delay"):
        pad = self.cells.get(f"{pin}$tr_io")
        if pad is None:
            raise Failure(f"no pad cell of {pin} in the routed netlist")
        users = set().union(*(self.users.get(bit, set()) for bit in pad["connections"].get("O", [])))
        others = users - {(f"{pin}$tr_io$IOL", "PADDI")}
        if others or not users:
            found = ", ".join(f"{cell} {port}" for cell, port in sorted(others)) or "nothing"
            raise Failure(f"the pad of {pin} reaches {found} {where}")

    def delay_steps(self, pin):
        """DEL_VALUE of the input delay in the pin's i/o cell, as nextpnr wrote it."""
        cell = self.cells.get(f"{pin}$tr_io$IOL")
        if cell is None:
            raise Failure(f"no i/o cell of {pin} in the routed netlist")
        try:
            return int(cell["parameters"]["DELAY.DEL_VALUE"], 2)
        except (KeyError, ValueError):
            raise Failure(f"no DELAY.DEL_VALUE on the i/o cell of {pin} in the routed netlist")

    def data_input(self, register):
        for port in ("DI", "M"):
            driver = self.source(register, port)
            if driver is not None:
                return driver
        return None


def sdram_phase(netlist):
    """Steps of the forwarded clock after the launching clock, and their size in ns."""
    forward_pll, forward = netlist.clock_origin("sdram_clk$tr_io$IOL")
    launch_pll, launch = netlist.clock_origin("sdram_a[0]$tr_io$IOL")
    if forward_pll != launch_pll:
        raise Failure("the SDRAM clock and commands come from different PLLs")
    forward_phase, divider = netlist.phase(forward_pll, forward)
    launch_phase, launch_divider = netlist.phase(launch_pll, launch)
    if divider != launch_divider:
        raise Failure("the SDRAM clock and commands run at different frequencies")
    return (forward_phase - launch_phase) % divider, SDRAM_PERIOD / divider


def enable_lead(netlist):
    """1 when every dq buffer enable is the OR of a register and its one-period-late copy, else 0."""
    leads = set()
    for pin in SDRAM_DATA:
        registers = netlist.registers_behind(f"{pin}$tr_io", "T")
        copies = [r for r in registers if (netlist.data_input(r) or ("", ""))[0] in registers]
        leads.add(1 if copies else 0)
    if len(leads) != 1:
        raise Failure("the SDRAM data enables differ between pins")
    return leads.pop()


class Pins:
    """Where each top-level pin is registered, and the routed arrival times at its pad or i/o cell."""

    def __init__(self, nets):
        self.pad_out = {}
        self.logic_in = {}
        self.pad_in = {}
        self.delay_line = {}

        for name, driver, port, event, endpoints in nets:
            if driver.endswith("$tr_io") and port == "O":
                self.pad_out.setdefault(driver[:-6], []).extend(endpoints)
            elif driver.endswith("$tr_io$IOL") and port in ("RXDATA0", "RXDATA1"):
                self.pad_out.setdefault(driver[:-10], []).append(("i/o cell", port, 0.0, 0.0, event))
            elif driver.endswith("$tr_io$IOL") and port == "INDD":
                self.delay_line.setdefault(driver[:-10], []).extend(
                    (early, late) for cell, end_port, early, late, _ in endpoints if cell == driver and end_port == "DI")
            for cell, end_port, early, late, _ in endpoints:
                if cell.endswith("$tr_io") and end_port in ("I", "T"):
                    self.pad_in.setdefault((cell[:-6], end_port), []).append((early, late))
                elif cell.endswith("$tr_io$IOL") and end_port in ("TXDATA0", "TXDATA1", "TSDATA0"):
                    self.logic_in.setdefault(cell[:-10], set()).add(end_port)

    def delayed(self, pin):
        """Routed wire from the input delay to the register of the pin's i/o cell, least and most."""
        lines = self.delay_line.get(pin)
        if not lines:
            raise Failure(f"no routed input delay of {pin} in the report")
        return min(e for e, _ in lines), max(l for _, l in lines)

    def capture(self, pin):
        """Return ('i/o cell', 0, 0) or ('fabric', least, most) for an input pin."""
        ends = self.pad_out.get(pin)
        if not ends:
            raise Failure(f"no routed capture of input {pin} in the report")
        if all(cell == "i/o cell" for cell, *_ in ends):
            return "i/o cell", 0.0, 0.0
        fabric = [(early, late) for cell, _, early, late, _ in ends if cell != "i/o cell"]
        return "fabric", min(e for e, _ in fabric), max(l for _, l in fabric)

    def launch(self, pin):
        """Return ('oddr' | 'oreg', None, None) or ('fabric', least, most) for an output pin."""
        ports = self.logic_in.get(pin, set())
        if "TXDATA1" in ports:
            return "oddr", None, None
        if "TXDATA0" in ports:
            return "oreg", None, None
        arrivals = self.pad_in.get((pin, "I"))
        if not arrivals:
            raise Failure(f"no routed launch of output {pin} in the report")
        return "fabric", min(e for e, _ in arrivals), max(l for _, l in arrivals)

    def enable(self, pin):
        arrivals = self.pad_in.get((pin, "T"))
        if "TSDATA0" in self.logic_in.get(pin, set()):
            return "tsreg", None, None
        if not arrivals:
            raise Failure(f"no routed output enable of {pin} in the report")
        return "fabric", min(e for e, _ in arrivals), max(l for _, l in arrivals)


class Budget:
    def __init__(self, title, total="margin"):
        self.title = title
        self.total = total
        self.rows = []

    def add(self, term, value, source):
        self.rows.append((term, value, source))
        return value

    @property
    def margin(self):
        return sum(value for _, value, _ in self.rows)

    def rows_text(self):
        lines = [f"   * - *{self.title}*", "     -", "     -"]
        for term, value, source in self.rows:
            lines += [f"   * - {term}", f"     - {value:+.2f}", f"     - {source}"]
        lines += [f"   * - {self.total}", f"     - {self.margin:+.2f}", "     -"]
        return lines


def interface_table(title, budgets):
    underline = "^" * len(title)
    lines = [title, underline, "", ".. list-table::", "   :header-rows: 1", "", "   * - Term", "     - ns",
             "     - Source"]
    for budget in budgets:
        lines += budget.rows_text()
    return "\n".join(lines + [""])


def assumed(budget, key, sign, term):
    value, name, _ = ASSUMED[key]
    return budget.add(term, sign * value, f"assumed, {name}")


def assumed_table():
    lines = ["Assumed figures", "^^^^^^^^^^^^^^^", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Figure", "     - ns", "     - Source"]
    for value, name, source in ASSUMED.values():
        lines += [f"   * - {name}", f"     - {value:.2f}", f"     - {source}"]
    return "\n".join(lines + [""])


def output_delay(db, kind, early_late, corner, run):
    """Clock pin of the launching register to the pad, and its source."""
    pad = db.arc("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD", corner)
    if kind == "oddr":
        register = db.arc("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO", corner)
        return register + pad, "database, IOLOGIC:MODE=ODDRX1F CLK to IOLDO and PIO:IOTYPE=LVCMOS33 PADDO to PAD"
    if kind == "oreg":
        register = db.arc("IOLOGIC:MODE=OREG", "CLK", "IOLDO", corner)
        return register + pad, "database, IOLOGIC:MODE=OREG CLK to IOLDO and PIO:IOTYPE=LVCMOS33 PADDO to PAD"
    return early_late + pad, f"routed {run} to the pad, database PIO:IOTYPE=LVCMOS33 PADDO to PAD"


def delayed_input_budgets(db, pins, netlist, routes, run):
    """Setup and hold of the bridge inputs taken by i/o cell registers behind the input delay, the
    worst pin of RXF# and data and TXE# alone, and the margins of every pin."""
    if any("DELAY" in cell for cell in db.cells):
        raise Failure("the timing database now has a delay cell, which the bridge budget does not read")
    pio = "PIO:IOTYPE=LVCMOS33"
    pad_spread = db.arc(pio, "PAD", "PADDI", 2) - db.arc(pio, "PAD", "PADDI", 0)
    register_setup = db.check("IOLOGIC:MODE=IREG", "DI", "setup")
    register_hold = db.check("IOLOGIC:MODE=IREG", "DI", "hold")
    step_min, step_max = ASSUMED["delay_step_min"][0], ASSUMED["delay_step_max"][0]

    def pin_budgets(pin, label):
        if not netlist.io_register(pin):
            if netlist.delayed_into_fabric(pin):
                return fabric_delay_budgets(db, netlist, routes, run, pad_spread, pin, label,
                                            "fabric flip-flops behind the input delay")
            raise Failure(f"{pin} is neither registered in its i/o cell nor delayed there, unlike the other "
                          f"bridge inputs")
        _, line = pins.delayed(pin)
        steps = netlist.delay_steps(pin)
        source = f"routed netlist {run}, DEL_VALUE {steps} of {pin}, and the assumed step"

        setup = Budget(f"Bridge {label} setup (i/o cell registers behind the input delay)")
        assumed(setup, "usb_period", +1, "clock period")
        assumed(setup, "usb_out_max", -1, f"bridge clock to {label}, most")
        setup.add("pad buffer of the input, most, less that of the clock, least", -pad_spread,
                  "database, PIO:IOTYPE=LVCMOS33 PAD to PADDI")
        setup.add(f"input delay of {steps} steps, most", -steps * step_max, source)
        setup.add("delay line to the register, most", -line, f"routed {run}")
        setup.add("i/o cell register setup", -register_setup, "database, IOLOGIC:MODE=IREG DI setup")
        assumed(setup, "network_min", +1, "clock network, least")
        assumed(setup, "trace_skew", -1, "data trace longer than clock trace")

        # nextpnr gives the wire from the delay to the register one fixed figure, so hold does not count it
        hold = Budget(f"Bridge {label} hold (i/o cell registers behind the input delay)")
        assumed(hold, "usb_out_min", +1, f"bridge clock to {label}, least")
        hold.add("pad buffer of the input, least, less that of the clock, most", -pad_spread,
                 "database, PIO:IOTYPE=LVCMOS33 PAD to PADDI")
        hold.add(f"input delay of {steps} steps, least", steps * step_min, source)
        hold.add("i/o cell register hold", -register_hold, "database, IOLOGIC:MODE=IREG DI hold")
        assumed(hold, "network_max", -1, "clock network, most")
        assumed(hold, "trace_skew", -1, "clock trace longer than data trace")
        return steps, setup, hold

    def worst(names, label):
        each = {pin: pin_budgets(pin, label) for pin in names}
        setup = min((setup for _, setup, _ in each.values()), key=lambda budget: budget.margin)
        hold = min((hold for _, _, hold in each.values()), key=lambda budget: budget.margin)
        rows = [(pin, steps, setup.margin, hold.margin) for pin, (steps, setup, hold) in each.items()]
        return [setup, hold], rows

    data, data_rows = worst(USB_INPUTS, "RXF# and data")
    if netlist.io_register(USB_TXE):
        txe, txe_rows = worst([USB_TXE], "TXE#")
    else:
        steps, setup, hold = fabric_delay_budgets(db, netlist, routes, run, pad_spread, USB_TXE, "TXE#",
                                                  "through the write logic, no input register")
        txe, txe_rows = [setup, hold], [(USB_TXE, steps, setup.margin, hold.margin)]
    return data + txe, data_rows + txe_rows


def load_routes(path):
    """Routed delays of the nets behind the bridge input delays, as scripts/txe_routes.py writes them from
    nextpnr."""
    try:
        data = json.loads(Path(path).read_text())
        routes = {}
        for net in data["nets"]:
            routes[(net["driver"], net["port"])] = [(user["cell"], user["port"], user["type"], float(user["delay"]))
                                                   for user in net["users"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the bridge input routes {path}: {error}")
    return routes


# register inputs on the paths behind the bridge input delays and the timing database checks that apply to them
REGISTER_CHECKS = {
    ("TRELLIS_FF", "DI"): ("SLOGICB", "DI0"),
    ("TRELLIS_FF", "M"): ("SLOGICB", "M0"),
    ("TRELLIS_FF", "CE"): ("SLOGICB", "CE"),
    ("TRELLIS_FF", "LSR"): ("SLOGICB", "LSR"),
    ("SIOLOGIC", "TXDATA0"): ("IOLOGIC:MODE=OREG", "TXDATA0"),
    ("SIOLOGIC", "CE"): ("IOLOGIC:MODE=OREG", "CE"),
    ("SIOLOGIC", "LSR"): ("IOLOGIC:MODE=OREG", "LSR"),
}


def delay_arrivals(db, netlist, routes, pin, label):
    """Least and most arrival from a bridge pin's input delay at every register input behind it, and
    the LUT levels of the longest path."""
    if (f"{pin}$tr_io$IOL", "INDD") not in routes:
        raise Failure(f"the {label} routes start nowhere at the input delay of {pin}")
    outputs = {}
    ends = {}
    pending = [(f"{pin}$tr_io$IOL", "INDD", 0.0, 0.0, 0)]
    while pending:
        driver, port, least, most, levels = pending.pop()
        users = routes.get((driver, port))
        if users is None:
            raise Failure(f"no routed delays of the net from {driver} {port} among the {label} routes")
        for cell, user_port, kind, delay in users:
            early, late = least + delay, most + delay
            if kind == "TRELLIS_COMB":
                mode = netlist.cells.get(cell, {}).get("parameters", {}).get("MODE", "LOGIC")
                if mode != "LOGIC" or user_port not in "ABCD":
                    raise Failure(f"{label} reaches {cell} {user_port} in {mode} mode, the budget covers LUT inputs")
                arc = (f"{user_port}0", "F0")
                early += db.arc("SLOGICB", *arc, 0)
                late += db.arc("SLOGICB", *arc, 2)
                known = outputs.get(cell)
                if known and known[0] <= early and known[1] >= late and known[2] >= levels + 1:
                    continue
                if known:
                    early, late = min(early, known[0]), max(late, known[1])
                outputs[cell] = (early, late, max(levels + 1, known[2] if known else 0))
                pending.append((cell, "F", *outputs[cell]))
            elif (kind, user_port) in REGISTER_CHECKS:
                known = ends.get((cell, user_port, kind), (early, late, levels))
                ends[(cell, user_port, kind)] = (min(early, known[0]), max(late, known[1]), max(levels, known[2]))
            else:
                raise Failure(f"{label} reaches {kind} {cell} {user_port}, which the budget does not cover")
    if not ends:
        raise Failure(f"{label} reaches no register from {pin}")
    return ends


def fabric_delay_budgets(db, netlist, routes, run, pad_spread, pin, label, capture):
    """Setup and hold of a bridge input from its pad through the input delay of its i/o cell and any
    LUTs into the fabric registers that load at the next edge: TXE# through the write logic, RXF#
    and the data straight into their flip-flops."""
    if routes is None:
        raise Failure(f"{pin} drives the fabric unregistered, and its routed delays need --txe-routes")
    netlist.pad_to_iologic_only(pin)
    steps = netlist.delay_steps(pin)
    step_min, step_max = ASSUMED["delay_step_min"][0], ASSUMED["delay_step_max"][0]
    step_source = f"routed netlist {run}, DEL_VALUE {steps} of {pin}, and the assumed step"
    path_source = f"routed {run}, nextpnr route delays, database SLOGICB LUT arcs"
    ends = delay_arrivals(db, netlist, routes, pin, label)

    def setup_margin(item):
        (cell, port, kind), (early, late, levels) = item
        return -late - db.check(*REGISTER_CHECKS[(kind, port)], "setup")

    def hold_margin(item):
        (cell, port, kind), (early, late, levels) = item
        return early - db.check(*REGISTER_CHECKS[(kind, port)], "hold")

    (cell, port, kind), (_, late, levels) = min(ends.items(), key=setup_margin)
    check = REGISTER_CHECKS[(kind, port)]
    setup = Budget(f"Bridge {label} setup ({capture})")
    assumed(setup, "usb_period", +1, "clock period")
    assumed(setup, "usb_out_max", -1, f"bridge clock to {label}, most")
    setup.add("pad buffer of the input, most, less that of the clock, least", -pad_spread,
              "database, PIO:IOTYPE=LVCMOS33 PAD to PADDI")
    setup.add(f"input delay of {steps} steps, most", -steps * step_max, step_source)
    setup.add(f"delay to {cell} {port} through {levels} LUTs, most", -late, path_source)
    setup.add("register setup", -db.check(*check, "setup"), f"database, {check[0]} {check[1]} setup")
    assumed(setup, "network_min", +1, "clock network, least")
    assumed(setup, "trace_skew", -1, "data trace longer than clock trace")

    (cell, port, kind), (early, _, levels) = min(ends.items(), key=hold_margin)
    check = REGISTER_CHECKS[(kind, port)]
    hold = Budget(f"Bridge {label} hold ({capture})")
    assumed(hold, "usb_out_min", +1, f"bridge clock to {label}, least")
    hold.add("pad buffer of the input, least, less that of the clock, most", -pad_spread,
             "database, PIO:IOTYPE=LVCMOS33 PAD to PADDI")
    hold.add(f"input delay of {steps} steps, least", steps * step_min, step_source)
    hold.add(f"delay to {cell} {port}, least", early, path_source)
    hold.add("register hold", -db.check(*check, "hold"), f"database, {check[0]} {check[1]} hold")
    assumed(hold, "network_max", -1, "clock network, most")
    assumed(hold, "trace_skew", -1, "clock trace longer than data trace")
    return steps, setup, hold


def pin_table(rows):
    title = "Bridge inputs by pin"
    lines = [title, "^" * len(title), "", ".. list-table::", "   :header-rows: 1", "", "   * - Pin",
             "     - Delay steps", "     - Setup, ns", "     - Hold, ns"]
    for pin, steps, setup, hold in rows:
        lines += [f"   * - ``{pin}``", f"     - {steps}", f"     - {setup:+.2f}", f"     - {hold:+.2f}"]
    return "\n".join(lines + [""])


def usb_budgets(db, pins, paths, netlist, routes, run):
    budgets = []
    pad_in_max = db.arc("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI", 2)
    fabric_setup = db.check("SLOGICB", "M0", "setup")
    fabric_hold = max(db.check("SLOGICB", "M0", "hold"), db.check("SLOGICB", "DI0", "hold"))
    rows = []
    delayed = {netlist.io_register(pin) or netlist.delayed_into_fabric(pin) for pin in USB_INPUTS}
    if delayed == {True}:
        budgets, rows = delayed_input_budgets(db, pins, netlist, routes, run)
    elif delayed != {False}:
        raise Failure("some bridge inputs pass the input delay of their i/o cells and some do not")
    else:
        captures = {pin: pins.capture(pin) for pin in USB_INPUTS}
        kinds = {kind for kind, _, _ in captures.values()}
        if kinds != {"fabric"}:
            raise Failure(f"bridge inputs captured in {sorted(kinds)}, the budget covers fabric flip-flops "
                          f"or delayed i/o cell registers")
        budgets = fabric_input_budgets(db, pins, paths, run, captures, fabric_setup, fabric_hold)
    budgets += output_budgets(db, pins, run, pad_in_max)
    return budgets, rows


def fabric_input_budgets(db, pins, paths, run, captures, fabric_setup, fabric_hold):
    budgets = []
    least = min(early for _, early, _ in captures.values())
    most = max(late for _, _, late in captures.values())

    setup = Budget("Bridge input setup (RXF#, data)")
    assumed(setup, "usb_period", +1, "clock period")
    assumed(setup, "usb_out_max", -1, "bridge clock to RXF# and data, most")
    setup.add("pad to capture flip-flop, most", -most, f"routed {run}")
    setup.add("flip-flop setup", -fabric_setup, "database, SLOGICB M0 setup")
    assumed(setup, "network_min", +1, "clock network, least")
    assumed(setup, "trace_skew", -1, "data trace longer than clock trace")
    budgets.append(setup)

    hold = Budget("Bridge input hold (RXF#, data)")
    assumed(hold, "usb_out_min", +1, "bridge clock to RXF# and data, least")
    hold.add("pad to capture flip-flop, least", +least, f"routed {run}")
    hold.add("flip-flop hold", -fabric_hold, "database, SLOGICB M0 and DI0 hold")
    assumed(hold, "network_max", -1, "clock network, most")
    assumed(hold, "trace_skew", -1, "clock trace longer than data trace")
    budgets.append(hold)

    worst = [steps for start, end, steps in paths if start == "<async>" and "usb_clk" in end]
    if not worst:
        raise Failure("no critical path from an input into the usb clock in the report")
    steps = worst[0]
    start = steps[0][2]
    if not start.startswith("usb_") or not start.endswith("$tr_io"):
        raise Failure(f"worst input path into the usb clock starts at {start}, not at a bridge pin")
    endpoint = steps[-1][3]
    txe = Budget(f"Bridge TXE# setup (worst input path, from {start[:-6]})")
    assumed(txe, "usb_period", +1, "clock period")
    assumed(txe, "usb_out_max", -1, "bridge clock to TXE#, most")
    txe.add("pad to register through the write decision", -sum(delay for kind, delay, *_ in steps if kind != "setup"),
            f"routed {run}")
    if endpoint.endswith("$IOL"):
        txe.add("i/o cell register setup", -db.check("IOLOGIC:MODE=OREG", "TXDATA0", "setup"),
                "database, IOLOGIC:MODE=OREG TXDATA0 setup")
    else:
        txe.add("flip-flop setup", -fabric_setup, "database, SLOGICB M0 setup")
    assumed(txe, "network_min", +1, "clock network, least")
    assumed(txe, "trace_skew", -1, "data trace longer than clock trace")
    budgets.append(txe)

    # nextpnr lists no shortest path from TXE#, so the bound counts the one LUT it passes and no routing
    txe_hold = Budget("Bridge TXE# hold (no routed shortest path, bound without routing)")
    assumed(txe_hold, "usb_out_min", +1, "bridge clock to TXE#, least")
    txe_hold.add("one LUT, no routing", db.arc("SLOGICB", "A0", "F0", 0), "database, SLOGICB A0 to F0, least")
    txe_hold.add("flip-flop hold", -fabric_hold, "database, SLOGICB M0 and DI0 hold")
    assumed(txe_hold, "network_max", -1, "clock network, most")
    assumed(txe_hold, "trace_skew", -1, "clock trace longer than data trace")
    budgets.append(txe_hold)
    return budgets


def output_budgets(db, pins, run, pad_in_max):
    budgets = []
    # outputs: every strobe and data pin must leave from the same kind of register
    launches = {pin: pins.launch(pin) for pin in USB_OUTPUTS}
    latest, source = max(output_delay(db, kind, late, 2, run) for kind, _, late in launches.values())
    kinds = sorted({kind for kind, _, _ in launches.values()})
    out = Budget(f"Bridge RD#, WR#, OE# and data setup ({', '.join(kinds)} registers)")
    assumed(out, "usb_period", +1, "clock period")
    assumed(out, "usb_setup", -1, "bridge setup")
    assumed(out, "network_max", -1, "clock network, most")
    out.add("pad input buffer of the clock, most", -pad_in_max, "database, PIO:IOTYPE=LVCMOS33 PAD to PADDI")
    out.add("register clock to pad, most", -latest, source)
    assumed(out, "usb_trace_max", -1, "clock trace to the FPGA")
    assumed(out, "usb_trace_max", -1, "signal trace to the bridge")
    budgets.append(out)

    earliest, source = min(output_delay(db, kind, early, 0, run) for kind, early, _ in launches.values())
    out_hold = Budget("Bridge RD#, WR#, OE# and data hold")
    assumed(out_hold, "network_min", +1, "clock network, least")
    out_hold.add("pad input buffer of the clock, least", db.arc("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI", 0),
                 "database, PIO:IOTYPE=LVCMOS33 PAD to PADDI")
    out_hold.add("register clock to pad, least", earliest, source)
    assumed(out_hold, "usb_trace_min", +1, "clock trace to the FPGA")
    assumed(out_hold, "usb_trace_min", +1, "signal trace to the bridge")
    assumed(out_hold, "usb_hold", -1, "bridge hold")
    budgets.append(out_hold)

    # the data enable changes only at an edge that leaves WR# and OE# high, so it has two periods
    enables = [pins.enable(f"usb_data[{i}]") for i in range(8)]
    if {kind for kind, _, _ in enables} != {"fabric"}:
        raise Failure("bridge data enable is not a fabric path, the budget covers fabric only")
    enable = Budget("Bridge data enable before the first write strobe (two periods)")
    assumed(enable, "usb_period", +2, "two clock periods")
    assumed(enable, "usb_setup", -1, "bridge data setup")
    assumed(enable, "network_max", -1, "clock network, most")
    enable.add("pad input buffer of the clock, most", -pad_in_max, "database, PIO:IOTYPE=LVCMOS33 PAD to PADDI")
    enable.add("register clock to enable, most", -max(late for _, _, late in enables), f"routed {run}")
    enable.add("enable to pad", -db.arc("PIO:IOTYPE=LVCMOS33", "PADDT", "PAD", 2),
               "database, PIO:IOTYPE=LVCMOS33 PADDT to PAD")
    assumed(enable, "usb_trace_max", -1, "clock trace to the FPGA")
    assumed(enable, "usb_trace_max", -1, "data trace to the bridge")
    budgets.append(enable)
    return budgets


def sdram_budgets(db, pins, netlist, run):
    budgets = []
    phase, step = sdram_phase(netlist)
    lead = enable_lead(netlist)
    edge = (SDRAM_PERIOD / 2 + phase * step) % SDRAM_PERIOD
    for pin in SDRAM_OUTPUTS:
        kind, _, _ = pins.launch(pin)
        if kind != "oddr":
            raise Failure(f"{pin} leaves from a {kind} register, the budget covers output DDR registers only")
    for pin in SDRAM_DATA:
        if pins.capture(pin)[0] != "i/o cell":
            raise Failure(f"{pin} is not captured in its i/o cell")
    phase_text = f"forwarded clock edge after the launching edge, SDRAM_CLOCK_PHASE {phase:g}"
    skew_terms = [("pll_outputs", "two clock networks"), ("pll_phase", "PLL phase"),
                  ("pin_skew", "clock pin against signal pin"), ("trace_skew", "clock trace against signal trace")]

    setup = Budget("SDRAM command, address, DQM and write data setup")
    setup.add(phase_text, edge, f"routed netlist {run}, half a period plus the PLL phase steps")
    assumed(setup, "sdram_tis", -1, "SDRAM input setup")
    for key, term in skew_terms:
        assumed(setup, key, -1, term)
    budgets.append(setup)

    hold = Budget("SDRAM command, address, DQM and write data hold")
    hold.add("next launching edge less the forwarded edge", SDRAM_PERIOD - edge, f"routed netlist {run}")
    assumed(hold, "sdram_tih", -1, "SDRAM input hold")
    for key, term in skew_terms:
        assumed(hold, key, -1, term)
    budgets.append(hold)

    oddr = ("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    pio = "PIO:IOTYPE=LVCMOS33"
    read_setup = Budget(f"SDRAM read capture setup (clk edge {READ_CAPTURE_EDGE} after the read)")
    read_setup.add("capture edge less the SDRAM edge that launches the word",
                   (READ_CAPTURE_EDGE - 2) * SDRAM_PERIOD - edge, "CAS latency 3, forwarded clock edge as above")
    read_setup.add("forwarded clock register to pad, most", -(db.arc(*oddr, 2) + db.arc(pio, "PADDO", "PAD", 2)),
                   "database, IOLOGIC:MODE=ODDRX1F CLK to IOLDO and PIO:IOTYPE=LVCMOS33 PADDO to PAD")
    assumed(read_setup, "sdram_trace_max", -1, "clock trace to the SDRAM")
    assumed(read_setup, "sdram_tac", -1, "SDRAM access time")
    assumed(read_setup, "sdram_trace_max", -1, "data trace to the FPGA")
    read_setup.add("pad input buffer, most", -db.arc(pio, "PAD", "PADDI", 2), "database, PIO:IOTYPE=LVCMOS33 PAD to PADDI")
    read_setup.add("input register setup", -db.check("IOLOGIC:MODE=IDDRX1F", "DI", "setup"),
                   "database, IOLOGIC:MODE=IDDRX1F DI setup")
    assumed(read_setup, "pll_outputs", -1, "two clock networks")
    assumed(read_setup, "pll_phase", -1, "PLL phase")
    budgets.append(read_setup)

    read_hold = Budget("SDRAM read capture hold")
    read_hold.add("SDRAM edge that ends the word less the capture edge",
                  edge - (READ_CAPTURE_EDGE - 3) * SDRAM_PERIOD, "CAS latency 3, forwarded clock edge as above")
    read_hold.add("forwarded clock register to pad, least", db.arc(*oddr, 0) + db.arc(pio, "PADDO", "PAD", 0),
                  "database, IOLOGIC:MODE=ODDRX1F CLK to IOLDO and PIO:IOTYPE=LVCMOS33 PADDO to PAD")
    assumed(read_hold, "sdram_trace_min", +1, "clock trace to the SDRAM")
    assumed(read_hold, "sdram_toh", +1, "SDRAM output hold")
    assumed(read_hold, "sdram_trace_min", +1, "data trace to the FPGA")
    read_hold.add("pad input buffer, least", db.arc(pio, "PAD", "PADDI", 0), "database, PIO:IOTYPE=LVCMOS33 PAD to PADDI")
    read_hold.add("input register hold", -db.check("IOLOGIC:MODE=IDDRX1F", "DI", "hold"),
                  "database, IOLOGIC:MODE=IDDRX1F DI hold")
    assumed(read_hold, "pll_outputs", -1, "two clock networks")
    assumed(read_hold, "pll_phase", -1, "PLL phase")
    budgets.append(read_hold)

    # the buffers turn on one period ahead of the first word and must be on before it
    enables = [pins.enable(pin) for pin in SDRAM_DATA]
    if {kind for kind, _, _ in enables} != {"fabric"}:
        raise Failure("SDRAM data enable is not a fabric path, the budget covers fabric only")
    turn_on = Budget("SDRAM data buffers on before the first write word")
    turn_on.add(f"enable leads the first word by {lead} period", lead * SDRAM_PERIOD,
                f"routed netlist {run}, enable logic of the dq buffers")
    turn_on.add("word register to pad, least", db.arc(*oddr, 0) + db.arc(pio, "PADDO", "PAD", 0),
                "database, IOLOGIC:MODE=ODDRX1F CLK to IOLDO and PIO:IOTYPE=LVCMOS33 PADDO to PAD")
    turn_on.add("register clock to enable, most", -max(late for _, _, late in enables), f"routed {run}")
    turn_on.add("enable to pad, most", -db.arc(pio, "PADDT", "PAD", 2), "database, PIO:IOTYPE=LVCMOS33 PADDT to PAD")
    budgets.append(turn_on)

    # a write group opens at the earliest two periods after the read group's last word
    turnaround = Budget("SDRAM read to write turnaround (last read word to data buffers on)")
    turnaround.add("write enable edge after the SDRAM edge that ends the last read word", 2 * SDRAM_PERIOD - edge,
                   "rtl/ring/sdram_controller.sv, READ_TO_PRECHARGE")
    turnaround.add("register clock to enable, least", min(early for _, early, _ in enables), f"routed {run}")
    turnaround.add("enable to pad, least", db.arc(pio, "PADDT", "PAD", 0), "database, PIO:IOTYPE=LVCMOS33 PADDT to PAD")
    turnaround.add("forwarded clock register to pad, most", -(db.arc(*oddr, 2) + db.arc(pio, "PADDO", "PAD", 2)),
                   "database, IOLOGIC:MODE=ODDRX1F CLK to IOLDO and PIO:IOTYPE=LVCMOS33 PADDO to PAD")
    assumed(turnaround, "sdram_trace_max", -1, "clock trace to the SDRAM")
    assumed(turnaround, "sdram_thz", -1, "SDRAM output off")
    assumed(turnaround, "sdram_trace_max", -1, "data trace to the FPGA")
    assumed(turnaround, "pll_outputs", -1, "two clock networks")
    budgets.append(turnaround)
    return budgets, edge


def capture_spread(pins, names):
    """Pins captured in fabric with their routed pad delays; the rest are in their i/o cells."""
    fabric = {}
    for pin in names:
        kind, early, late = pins.capture(pin)
        if kind == "fabric":
            fabric[pin] = (early, late)
    return fabric


def probe_budgets(db, pins, run):
    budgets = []
    aperture = db.check("IOLOGIC:MODE=IDDRX1F", "DI", "setup") + db.check("IOLOGIC:MODE=IDDRX1F", "DI", "hold")
    aperture_source = "database, IOLOGIC:MODE=IDDRX1F DI setup plus hold"

    fabric = capture_spread(pins, PROBES)
    if fabric:
        raise Failure(f"probe pins captured in fabric: {sorted(fabric)}")
    spi = Budget("SPI data against SCLK, one lane's pins, 20 Mb/s")
    assumed(spi, "spi_half_period", +1, "data held after the sampling SCLK edge")
    assumed(spi, "spi_duty", -1, "SCLK duty cycle")
    spi.add("sample tick, the edge is seen up to one tick late", -TICK, "specification, Sampling and time")
    spi.add("routed pad to capture spread over the 64 probes", 0.0, f"routed {run}, every probe in its i/o cell")
    assumed(spi, "left_skew", -1, "capture clock skew")
    assumed(spi, "translator_skew", -1, "translator skew")
    assumed(spi, "translator_pwd", -1, "translator rise to fall")
    assumed(spi, "trace_skew", -1, "probe traces")
    spi.add("input register setup plus hold", -aperture, aperture_source)
    budgets.append(spi)

    can = Budget("CAN FD sample point, data phase at 8 Mb/s")
    assumed(can, "can_phase2", +1, "phase segment 2")
    can.add("edge seen up to one tick late", -TICK, "specification, Sampling and time")
    can.add("sample point rounded to a tick", -TICK, "specification, CAN FD")
    assumed(can, "translator_pwd", -1, "translator rise to fall")
    can.add("input register setup plus hold", -aperture, aperture_source)
    budgets.append(can)

    routed = capture_spread(pins, PARALLEL)
    if routed:
        pin, (early, late) = max(routed.items(), key=lambda item: item[1][1])
        spread = late
        spread_source = f"routed {run}, {pin} pad to fabric flip-flop, most"
    else:
        spread = PAR22_ESTIMATE[1]
        spread_source = "estimate for par[22] on T3 from the database, every pin in its i/o cell in this run"
    for side in ("setup", "hold"):
        budget = Budget(f"Parallel port address and data {side} against the strobe")
        assumed(budget, "par_window", +1, f"bus {side} at the connector")
        if side == "hold":
            budget.add("sample tick, the strobe is seen up to one tick late", -TICK, "specification, Parallel port")
        budget.add("pad to capture spread over the 24 pins", -spread, spread_source)
        assumed(budget, "left_skew", -1, "capture clock skew")
        assumed(budget, "translator_skew", -1, "translator skew")
        assumed(budget, "trace_skew", -1, "parallel traces")
        budget.add("input register setup plus hold", -aperture, aperture_source)
        budgets.append(budget)
    return budgets


def trigger_budget(db, pins, run):
    kind, early, late = pins.launch("trig_out")
    delay, source = output_delay(db, kind, late, 2, run)
    budget = Budget("Trigger output, register clock to the connector", total="delay")
    budget.add("register clock to pad, most", delay, source)
    assumed(budget, "trig_trace", +1, "trace to the translator")
    assumed(budget, "translator_max", +1, "translator propagation")
    return budget


def write(tables, summary, output):
    text = "\n".join(tables) + "\n" + summary
    if output:
        Path(output).write_text(text)
    print(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a routed seed (--detailed-timing-report)")
    parser.add_argument("netlist", help="routed.json of the same seed")
    parser.add_argument("--run", required=True, help="name of the run, quoted as the source of routed figures")
    parser.add_argument("--database", default=str(DATABASE))
    parser.add_argument("--output")
    parser.add_argument("--only", choices=["usb"], help="the bridge budgets alone, for a design of the bridge pins")
    parser.add_argument("--txe-routes", help="routed delays behind the bridge input delays from scripts/txe_routes.py, "
                        "for TXE#, RXF# and data without an input register")
    args = parser.parse_args(argv)

    sdram, probes, trigger, edge = [], [], None, None
    try:
        db = Database(args.database)
        nets, paths = load_report(args.report)
        pins = Pins(nets)
        netlist = Netlist(args.netlist)
        if not args.only:
            sdram, edge = sdram_budgets(db, pins, netlist, args.run)
        routes = load_routes(args.txe_routes) if args.txe_routes else None
        usb, pin_rows = usb_budgets(db, pins, paths, netlist, routes, args.run)
        if not args.only:
            probes = probe_budgets(db, pins, args.run)
            trigger = trigger_budget(db, pins, args.run)
    except Failure as error:
        print(f"io_timing: {error}", file=sys.stderr)
        return 1

    budgets = sdram + usb + probes
    lines = [f"Margins of {args.run}", "^" * len(f"Margins of {args.run}"), "", ".. list-table::",
             "   :header-rows: 1", "", "   * - Check", "     - Margin, ns", "     - Result"]
    failed = 0
    for budget in budgets:
        result = "met" if budget.margin >= 0 else "missed"
        failed += budget.margin < 0
        lines += [f"   * - {budget.title}", f"     - {budget.margin:+.2f}", f"     - {result}"]
    lines.append("")
    if trigger:
        lines += [f"Trigger output delay {trigger.margin:.2f} ns, a line of the 2 us trigger budget.",
                  f"SDRAM forwarded clock edge {edge:.2f} ns after the launching edge.", ""]
    tables = [assumed_table()]
    if sdram:
        tables.append(interface_table("SDRAM", sdram))
    tables.append(interface_table("USB bridge", usb))
    if pin_rows:
        tables.append(pin_table(pin_rows))
    if trigger:
        tables += [interface_table("Probes, parallel port and trigger input", probes),
                   interface_table("Trigger output", [trigger])]
    write(tables, "\n".join(lines), args.output)
    if failed:
        print(f"io_timing: {failed} of {len(budgets)} checks missed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
