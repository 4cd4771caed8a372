#!/usr/bin/env python3
"""Pin check: every top-level port bit has a site and an I/O standard, in its planned bank."""
import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lpf", default="constraints/saltation_pa.lpf")
parser.add_argument("--plan", default="constraints/bank_plan.tsv")
parser.add_argument("--top", default="saltation_top")
parser.add_argument("--filelist", default="rtl/sources.f")
args = parser.parse_args()

DB = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
errors = []


def fail(message):
    errors.append(message)


# ports of the top module, as yosys elaborates them
sources = [line.strip() for line in open(args.filelist) if line.strip() and not line.startswith("#")]
datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
script = (f"read_slang --empty-blackboxes -v {datdir}/ecp5/cells_bb.v {' '.join(sources)} --top {args.top}; "
          f"hierarchy -top {args.top}; portlist")
run = subprocess.run(["yosys", "-p", script], capture_output=True, text=True)
if run.returncode != 0:
    sys.exit(f"check_pins: yosys failed\n{run.stderr}")
ports = {}
lines = run.stdout.splitlines()
if f"module {args.top}" not in lines:
    sys.exit("check_pins: yosys printed no port list")
lines = lines[lines.index(f"module {args.top}") + 1:]
lines = lines[:lines.index("")] if "" in lines else lines
for line in lines:
    m = re.fullmatch(r"(input|output|inout) \[(\d+):(\d+)\] (\S+)", line.strip())
    if m:
        direction, high, low, name = m.group(1), int(m.group(2)), int(m.group(3)), m.group(4)
        width = high - low + 1
        for bit in range(low, high + 1):
            ports[name if width == 1 else f"{name}[{bit}]"] = direction
    else:
        sys.exit(f"check_pins: unparsed portlist line: {line!r}")
if not ports:
    sys.exit("check_pins: no ports found")

# planned banks and clock frequencies
plan = {}
clocks = {}
for line in open(args.plan):
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.rstrip("\n").split("\t")
    if len(fields) < 3:
        sys.exit(f"check_pins: bad plan line: {line!r}")
    if len(fields) < 4:
        sys.exit(f"check_pins: bad plan line: {line!r}")
    name, banks, direction = fields[0], {int(b) for b in fields[1].split(",")}, fields[2]
    if fields[3] != "-":
        clocks[name] = float(fields[3])
    m = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    bits = [f"{m.group(1)}[{i}]" for i in range(int(m.group(2)), int(m.group(3)) + 1)] if m else [name]
    for bit in bits:
        if bit in plan:
            fail(f"{bit} planned twice")
        plan[bit] = (banks, direction)

# constraints
locate, iotype, frequency = {}, {}, {}
for number, line in enumerate(open(args.lpf), 1):
    text = line.split("#", 1)[0].strip()
    if not text:
        continue
    m = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)";', text)
    if m:
        if m.group(1) in locate:
            fail(f"line {number}: {m.group(1)} located twice")
        locate[m.group(1)] = m.group(2)
        continue
    m = re.fullmatch(r'IOBUF PORT "([^"]+)" (.*);', text)
    if m:
        attrs = dict(a.split("=", 1) for a in m.group(2).split())
        iotype[m.group(1)] = attrs.get("IO_TYPE")
        continue
    m = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;', text)
    if m:
        frequency[m.group(1)] = float(m.group(2))
        continue
    fail(f"line {number}: unparsed constraint: {text}")

iodb = json.load(open(f"{DB}/ECP5/LFE5U-85F/iodb.json"))
package = iodb["packages"]["CABGA381"]
meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}


def site_info(site):
    s = package.get(site)
    if s is None:
        return None
    return meta.get((s["row"], s["col"], s["pio"]), {})


# the I/O registers of every port need configuration bits for the I/O logic of their tile;
# a tile whose type the Trellis database describes without any (SPICB0 under T3) cannot be written by ecppack
tilegrid = json.load(open(f"{DB}/ECP5/LFE5U-85F/tilegrid.json"))
tile_types = {}
for tile in tilegrid:
    location, _, kind = tile.partition(":")
    m = re.search(r"R(\d+)C(\d+)$", location)
    if m and "PIC" in kind:
        tile_types.setdefault((int(m.group(1)), int(m.group(2))), set()).add(kind)
if not tile_types:
    sys.exit("check_pins: no I/O tiles found in the Trellis tile grid")
iologic_bits = {}


def has_iologic_bits(kind):
    if kind not in iologic_bits:
        bits = f"{DB}/ECP5/tiledata/{kind}/bits.db"
        if not os.path.exists(bits):
            sys.exit(f"check_pins: {bits} is missing")
        iologic_bits[kind] = any(re.match(r"\.config(_enum)? IOLOGIC", line) for line in open(bits))
    return iologic_bits[kind]


used = {}
for port, direction in sorted(ports.items()):
    if port not in plan:
        fail(f"{port}: not in the bank plan")
        continue
    banks, planned_direction = plan[port]
    if {"in": "input", "out": "output", "inout": "inout"}.get(planned_direction) != direction:
        fail(f"{port}: direction {direction}, planned {planned_direction}")
    site = locate.get(port)
    if site is None:
        fail(f"{port}: no LOCATE")
        continue
    if iotype.get(port) != "LVCMOS33":
        fail(f"{port}: I/O standard {iotype.get(port)}, expected LVCMOS33")
    info = site_info(site)
    if info is None:
        fail(f"{port}: site {site} is not a CABGA381 user pin")
        continue
    if info.get("bank") not in banks:
        fail(f"{port}: site {site} in bank {info.get('bank')}, planned {sorted(banks)}")
    if site in used:
        fail(f"{port}: site {site} also used by {used[site]}")
    place = package[site]
    # the pins of the top edge (row 0) have their I/O tiles in row 1
    row = 1 if place["row"] == 0 else place["row"]
    kinds = tile_types.get((row, place["col"]), set())
    if not kinds:
        fail(f"{port}: site {site} has no I/O tile in the Trellis tile grid")
    for kind in sorted(kinds):
        if not has_iologic_bits(kind):
            fail(f"{port}: site {site} is on a {kind} tile, whose I/O logic has no configuration bits in the Trellis database")
    used[site] = port

for port in set(locate) | set(iotype):
    if port not in ports:
        fail(f"{port}: constrained but not a top-level port")
for port in plan:
    if port not in ports:
        fail(f"{port}: planned but not a top-level port")

for clock, mhz in clocks.items():
    if frequency.get(clock) != mhz:
        fail(f"{clock}: FREQUENCY {frequency.get(clock)} MHz, planned {mhz} MHz")
for clock in set(frequency) - set(clocks):
    fail(f"{clock}: FREQUENCY on a port that the plan does not list as a clock")

for clock in clocks:
    info = site_info(locate.get(clock, "")) or {}
    if "PCLK" not in info.get("function", ""):
        fail(f"{clock}: site {locate.get(clock)} is not a primary clock pin")

if errors:
    print("\n".join(errors))
    print(f"check_pins: FAIL, {len(errors)} errors in {len(ports)} port bits")
    sys.exit(1)
print(f"check_pins: PASS, {len(ports)} port bits placed in their planned banks")
