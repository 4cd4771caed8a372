#!/usr/bin/env python3
"""Usage: release_excerpts.py BUILD LABEL [SEED ...] > excerpts.txt"""
import re
import sys
from pathlib import Path

CLOCK = re.compile(r"Max frequency for clock")
PACK = re.compile(r"(DP16KD|TRELLIS_FF|TRELLIS_COMB|TRELLIS_RAMW):\s+\d+/")
ROUTER = re.compile(r"^Info:\s+\d+ \|\s+\d+\s+\d+ \|")


def seed_lines(folder):
    lines, missing = [], 0
    log = folder / "nextpnr.log"
    if not log.is_file():
        return [f"  missing: {log}"], 1
    text = log.read_text(errors="replace").splitlines()
    clocks = [i for i, line in enumerate(text) if CLOCK.search(line)]
    routers = [line for line in text if ROUTER.match(line)]
    lines += [f"  {line}" for line in text if PACK.search(line)][:4]
    # nextpnr prints the clock figures once after placement and once after routing
    first_block = [text[i] for i in clocks[:5]]
    lines += ["  after placement:"] + [f"  {line}" for line in first_block]
    lines += [f"  {line}" for line in text if "HPWL after legalise" in line][-1:]
    if routers:
        lines += ["  router1, first and last progress lines:", f"  {routers[0]}", f"  {routers[-1]}"]
    lines += [f"  {line}" for line in text if "Router1 time" in line]
    if len(clocks) > 5:
        lines += ["  after routing:"] + [f"  {text[i]}" for i in clocks[-5:]]
    status = folder / "nextpnr.status"
    if status.is_file():
        lines.append(f"  nextpnr.status: {status.read_text().strip()}")
    else:
        lines.append(f"  missing: {status}")
        missing += 1
    for name in ("failing_endpoints.txt",):
        path = folder / name
        if path.is_file():
            lines += [f"  {name}:"] + [f"    {line}" for line in path.read_text().splitlines() if "worst arrival" in line]
    timing = folder / "io_timing.rst"
    if timing.is_file():
        body = timing.read_text().split("Margins of", 1)
        if len(body) == 2:
            rows = re.findall(r"   \* - (.+)\n     - ([+-]\d+\.\d+)\n     - (met|missed)", body[1])
            lines += ["  io_timing.rst margins:"] + [f"    {m} {r}: {t}" for t, m, r in rows]
    return lines, missing


def main(argv):
    if len(argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    build, label = Path(argv[1]), argv[2]
    seeds = argv[3:] or ["1", "2", "3", "4"]
    print(f"# Excerpts of {label} (lines copied from the logs under build/pnr/seedN, by scripts/release_excerpts.py)")
    missing = 0
    for seed in seeds:
        lines, absent = seed_lines(build / "pnr" / f"seed{seed}")
        missing += absent
        print(f"\n## seed {seed}")
        print("\n".join(lines))
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
