#!/usr/bin/env python3
"""Every failing register input of a routed nextpnr-ecp5 run, from its JSON report.

nextpnr prints only the worst path of each clock. With --detailed-timing-report its JSON report
lists, for every net that ends at a timing endpoint, the earliest and latest arrival time at that
endpoint. This lists the endpoints whose latest arrival exceeds the period of their clock, for
paths launched and captured by the same clock, grouped by the top-level units of the net's driver
and of the endpoint. Paths between clocks are left to scripts/crossing_report.py.

For hold, it prints the earliest arrival at any endpoint of each clock. nextpnr checks hold itself
and prints only the violations. The hold requirements in the -8 timing database are at most
0.28 ns at a slice input and 0.32 ns at a block RAM input, so the earliest arrival less 0.32 ns
bounds the worst hold slack from below where the clock reaches launching and capturing registers
at the same time; this script does not look at clock arrival times.
"""
import collections
import json
import sys

from placed_paths import PERIODS, unit


def clock_of(event):
    return next((short for short in PERIODS if short in event), None)


def main(report_path, shown):
    report = json.load(open(report_path))
    if "detailed_net_timings" not in report:
        sys.exit(f"failing_endpoints: {report_path} has no detailed_net_timings section")
    ends = collections.defaultdict(list)
    counted = 0
    for net in report["detailed_net_timings"]:
        start = clock_of(net["event"])
        for end in net["endpoints"]:
            counted += 1
            if start is None or clock_of(end["event"]) != start:
                continue
            ends[start].append((end["delay"][1], net["driver"], end["cell"], end["port"], end["delay"][0]))
    if counted == 0:
        sys.exit(f"failing_endpoints: {report_path} lists no endpoints")
    for clock, period in PERIODS.items():
        listed = sorted(ends.get(clock, []), reverse=True)
        if not listed:
            print(f"{clock}: no endpoints in the report")
            continue
        failing = [e for e in listed if e[0] > period]
        print(f"{clock}: worst arrival {listed[0][0]:.2f} ns against {period:.2f} ns, "
              f"{len(failing)} of {len(listed)} endpoints fail")
        groups = collections.Counter((unit(driver), unit(cell)) for _, driver, cell, _, _ in failing)
        for (source, target), count in groups.most_common(12):
            print(f"  {count:6d}  last net from {source} -> {target}")
        for arrival, driver, cell, port, _ in listed[:shown]:
            print(f"  {arrival:6.2f} ns  {driver[:70]} -> {cell[:70]}.{port}")
        early = min(listed, key=lambda e: e[4])
        print(f"  earliest arrival {early[4]:.2f} ns at {early[2][:70]}.{early[3]}")
        print()


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: failing_endpoints.py REPORT_JSON [ENDPOINTS]")
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) == 3 else 5)
