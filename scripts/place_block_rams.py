#!/usr/bin/env python3
"""Fixes every block RAM of the synthesized netlist to the site that constraints/block_ram_plan.tsv gives its unit."""
import json
import sys

# the LFE5U-85F has its 208 DP16KD sites in four rows of 52, at these columns in every row
COLUMNS = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55, 58, 60,
           62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107, 109, 111, 114, 116,
           118, 120]
ROWS = [22, 46, 70, 82]


def read_plan(path):
    plan = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not fields[1].isdigit() or not fields[2].isdigit():
            sys.exit(f"place_block_rams: {path}:{number}: expected unit, row, first site and use")
        unit, row, first = fields[0], int(fields[1]), int(fields[2])
        if row not in ROWS:
            sys.exit(f"place_block_rams: {path}:{number}: no block RAM row at y {row}")
        if unit in plan:
            sys.exit(f"place_block_rams: {path}:{number}: {unit} is planned twice")
        plan[unit] = (row, first)
    return plan


if len(sys.argv) != 4:
    sys.exit("usage: place_block_rams.py PLAN NETLIST_IN NETLIST_OUT")
plan = read_plan(sys.argv[1])
netlist = json.load(open(sys.argv[2]))
top = next((m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")), None)
if top is None:
    sys.exit("place_block_rams: no top module in the netlist")

members = {unit: [] for unit in plan}
for name, cell in top["cells"].items():
    if cell["type"] != "DP16KD":
        continue
    units = [unit for unit in plan if name.startswith(unit + ".")]
    if not units:
        sys.exit(f"place_block_rams: block RAM {name} belongs to no unit of the plan")
    members[max(units, key=len)].append(name)

taken = {}
for unit, names in members.items():
    if not names:
        sys.exit(f"place_block_rams: the plan has {unit}, which has no block RAM in the netlist")
    row, first = plan[unit]
    if first + len(names) > len(COLUMNS):
        sys.exit(f"place_block_rams: {unit} needs {len(names)} sites from site {first}, beyond the end of row {row}")
    for offset, name in enumerate(sorted(names)):
        index = first + offset
        bel = f"X{COLUMNS[index]}/Y{row}/EBR{index % 4}"
        if bel in taken:
            sys.exit(f"place_block_rams: {unit} and {taken[bel]} both need {bel}")
        taken[bel] = unit
        top["cells"][name]["attributes"]["BEL"] = bel

json.dump(netlist, open(sys.argv[3], "w"))
print(f"place_block_rams: {len(taken)} block RAMs of {len(plan)} units fixed to their sites")
