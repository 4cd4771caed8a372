#!/usr/bin/env python3
"""Release check over the place-and-route seeds: every clock and hold met on the committed seed and on one other."""
import json
import re
import sys
from pathlib import Path

COMMITTED_SEED = 1
CLOCKS = ["clk_probe", "clk_match", "clk_sdram", "usb_clk", "osc_25m"]


def clock_name(net):
    for name in CLOCKS:
        if name in net:
            return name
    return net


def seed_result(folder):
    report_path, log_path, crossings_path = folder / "report.json", folder / "nextpnr.log", folder / "crossings.tsv"
    status_path = folder / "nextpnr.status"
    for path in (log_path, report_path, status_path):
        if not path.exists():
            return None, f"{path} is missing"
    log = log_path.read_text()
    status = status_path.read_text().strip()
    if not status.isdigit():
        return None, f"{status_path} holds no exit status"
    if not crossings_path.exists():
        return None, f"{crossings_path} is missing"
    report = json.loads(report_path.read_text())
    if "fmax" not in report or "utilization" not in report:
        return None, f"{report_path} has no fmax or utilization section"

    clocks = {clock_name(net): figures for net, figures in report["fmax"].items()}
    missing = [name for name in CLOCKS if name not in clocks]
    if missing:
        return None, f"{report_path} has no figure for {', '.join(missing)}"
    hold = re.search(r"(\d+) Hold/min time violations", log)
    hold_count = int(hold.group(1)) if hold else 0
    if "Hold/min time violation" in log and not hold:
        return None, f"{log_path} reports hold violations in a form this script does not parse"
    closing = crossings_path.read_text().strip().splitlines()[-1]
    crossing = re.fullmatch(r"(\d+) passed, (\d+) failed", closing)
    if not crossing:
        return None, f"{crossings_path} does not end with its result line"

    used = {name: report["utilization"][name]["used"] for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")}
    setup_met = all(f["achieved"] >= f["constraint"] for f in clocks.values())
    met = setup_met and hold_count == 0 and int(crossing.group(2)) == 0 and status == "0"
    return {"status": int(status), "clocks": clocks, "hold": hold_count, "crossing": closing, "used": used, "met": met}, None


def main(build, only=None):
    folders = sorted(Path(build).glob("seed*"), key=lambda p: int(p.name[4:]))
    if only is not None:
        folders = [f for f in folders if f.name == f"seed{only}"]
    if not folders:
        sys.exit(f"pnr_summary: no seed folders under {build}")
    header = "| seed | " + " | ".join(f"{c} MHz" for c in CLOCKS) + " | hold violations | crossings | nextpnr exit | LUT cells | FF | EBR | met |"
    lines = [header, "|" + "---|" * (len(CLOCKS) + 8)]
    results = {}
    for folder in folders:
        seed = int(folder.name[4:])
        result, problem = seed_result(folder)
        if problem:
            lines.append(f"| {seed} | " + " | ".join("-" for _ in CLOCKS) + f" | - | - | - | - | - | - | no: {problem} |")
            results[seed] = False
            continue
        figures = " | ".join(f"{result['clocks'][c]['achieved']:.1f} / {result['clocks'][c]['constraint']:g}" for c in CLOCKS)
        used = result["used"]
        lines.append(f"| {seed} | {figures} | {result['hold']} | {result['crossing']} | {result['status']} | {used['TRELLIS_COMB']:,} | "
                     f"{used['TRELLIS_FF']:,} | {used['DP16KD']} | {'yes' if result['met'] else 'no'} |")
        results[seed] = result["met"]
    print("\n".join(lines))
    if only is not None:
        met = results.get(only, False)
        print(f"seed {only} {'met' if met else 'NOT met'}")
        return 0 if met else 1

    others = [seed for seed in results if seed != COMMITTED_SEED]
    released = results.get(COMMITTED_SEED, False) and any(results[s] for s in others)
    print(f"release {'met' if released else 'NOT met'}: committed seed {COMMITTED_SEED} "
          f"{'met' if results.get(COMMITTED_SEED) else 'not met'}, "
          f"{sum(results[s] for s in others)} of {len(others)} other seeds met")
    return 0 if released else 1


if __name__ == "__main__":
    if len(sys.argv) == 2:
        sys.exit(main(sys.argv[1]))
    if len(sys.argv) == 4 and sys.argv[2] == "--seed":
        sys.exit(main(sys.argv[1], int(sys.argv[3])))
    sys.exit("usage: pnr_summary.py PNR_BUILD_FOLDER [--seed N]")
