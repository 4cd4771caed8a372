#!/usr/bin/env python3
"""Routed clock-crossing report from a nextpnr-ecp5 JSON report written with --detailed-timing-report."""
import json
import re
import sys
from collections import defaultdict


def clock_of(event):
    m = re.fullmatch(r"(posedge|negedge) (\S+)", event or "")
    return m.group(2) if m else None


def main(report_path, out_path):
    report = json.load(open(report_path))
    for section in ("detailed_net_timings", "fmax"):
        if section not in report:
            sys.exit(f"crossing_report: {report_path} has no {section} section")
    period = {}
    for clock, figures in report["fmax"].items():
        period[clock] = 1000.0 / figures["constraint"]

    # every routed net whose driver and sink are clocked by different clocks
    buses = defaultdict(list)
    for net in report["detailed_net_timings"]:
        source = clock_of(net.get("event"))
        if source is None:
            continue
        for endpoint in net["endpoints"]:
            sink = clock_of(endpoint.get("event"))
            if sink is None or sink == source:
                continue
            # bits of one bus are told apart by their first register, because synthesis
            # may name a bit's net after a merged signal (the top gray bit is the binary one)
            bus = re.sub(r"(_TRELLIS_FF_Q)?(_\d+)?$", "", endpoint["cell"])
            low, high = endpoint["delay"]
            buses[(bus, source, sink)].append((low, high, net["net"], endpoint["cell"]))

    if not buses:
        sys.exit("crossing_report: no net crosses between clocks; the report cannot be right")

    lines = ["bus\tfrom\tto\tbits\tmax delay ns\tskew ns\tbound ns\tresult"]
    failures = 0
    for (bus, source, sink), bits in sorted(buses.items()):
        if source not in period or sink not in period:
            lines.append(f"{bus}\t{source}\t{sink}\t{len(bits)}\t-\t-\t-\tFAIL: clock without a constraint")
            failures += 1
            continue
        worst = max(b[1] for b in bits)
        skew = worst - min(b[0] for b in bits)
        shorter = min(period[source], period[sink])
        if "gray" in bus:
            # a faster source can change a second bit within one destination period
            bound, measured = shorter, skew
            if "time_crossing" in bus:
                # the latency monitor counts on the timestamp arriving within the same bound
                measured = max(skew, worst)
        elif bus.endswith("dst_data"):
            # a handshake word is taken two receiving periods after its request toggle at the earliest
            bound, measured = 2 * period[sink], worst
        else:
            # two-flop bits and sampled snapshots settle within one receiving period
            bound, measured = period[sink], worst
        result = "pass" if measured < bound else "FAIL"
        failures += result != "pass"
        lines.append(f"{bus}\t{source}\t{sink}\t{len(bits)}\t{worst:.2f}\t{skew:.2f}\t{bound:.2f}\t{result}")
    lines.append(f"{len(buses) - failures} passed, {failures} failed")
    open(out_path, "w").write("\n".join(lines) + "\n")
    print(lines[-1])
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: crossing_report.py REPORT_JSON OUT_TSV")
    sys.exit(main(*sys.argv[1:]))
