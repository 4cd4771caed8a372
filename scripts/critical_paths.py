#!/usr/bin/env python3
"""Prints the critical path of each clock from a nextpnr-ecp5 JSON report: cells, tiles and delays."""
import json
import sys


def main(report_path, limit):
    report = json.load(open(report_path))
    if "critical_paths" not in report:
        sys.exit(f"critical_paths: {report_path} has no critical_paths section")
    for path in report["critical_paths"]:
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        print(f"{path['from']} -> {path['to']}: {total:.2f} ns, routing {routing:.2f} ns, {len(steps)} steps")
        print(f"  from {steps[0]['from']['cell']}\n  to   {steps[-1]['to']['cell']}")
        for step in steps[:limit]:
            start, end = step["from"], step["to"]
            print(f"  {step['type']:9} {step['delay']:6.2f}  ({start['loc'][0]:3},{start['loc'][1]:3}) -> "
                  f"({end['loc'][0]:3},{end['loc'][1]:3})  {end['cell']}.{end['port']}")
        print()


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: critical_paths.py REPORT_JSON [STEPS]")
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) == 3 else 80)
