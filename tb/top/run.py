#!/usr/bin/env python3
import argparse
import os
import pathlib
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

# scenarios of the long set are the ones whose name carries _long
def scenarios(selection, folder):
    everything = sorted(folder.glob("top_*.txt")) + sorted(folder.glob("link_*.txt"))
    if selection == "long":
        return [path for path in everything if "_long" in path.name]
    if selection == "ci":
        return [path for path in everything if "_long" not in path.name]
    if selection == "all":
        return everything
    return [path for path in everything if path.stem in selection.split(",")]


def run_one(binary, path, out, extra):
    log = out / (path.stem + ".log")
    started = time.time()
    environment = dict(os.environ)
    if "TB_COVERAGE_DIR" in environment:
        environment["TB_COVERAGE_FILE"] = str(pathlib.Path(environment["TB_COVERAGE_DIR"]) / (path.stem + ".dat"))
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(binary), str(path), *extra], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=3600, env=environment)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    text = log.read_text(errors="replace")
    passed = code == 0 and ("PASS " + path.name) in text
    return path.stem, passed, code, time.time() - started, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--set", default="ci", help="ci, long, or a comma-separated list of scenario names")
    parser.add_argument("--binary", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--cases", default=str(CASES))
    parser.add_argument("extra", nargs="*", help="plusargs passed to every run")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    selected = scenarios(arguments.set, pathlib.Path(arguments.cases))
    if not selected:
        print("no scenarios selected")
        print("0 passed, 1 failed")
        return 1

    known = {}
    for line in (ROOT / "tests" / "known_misses.tsv").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, reason = line.split("\t", 1)
            if name.startswith("top/"):
                known[name[4:]] = reason

    passed = failed = misses = 0
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        jobs = [pool.submit(run_one, arguments.binary, path, out, arguments.extra) for path in selected]
        for job in jobs:
            name, ok, code, seconds, log = job.result()
            if name in known:
                if ok:
                    failed += 1
                    print(f"FAIL {name} ({seconds:.0f} s): listed as a known miss but passed; update tests/known_misses.tsv")
                else:
                    misses += 1
                    print(f"MISS {name} ({seconds:.0f} s): {known[name]}")
            elif ok:
                passed += 1
                print(f"PASS {name} ({seconds:.0f} s)")
            else:
                failed += 1
                print(f"FAIL {name} (exit {code}, {seconds:.0f} s), see {log}")
                lines = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("FAIL")]
                for line in lines[:6]:
                    print("    " + line)
    print(f"{passed} passed, {failed} failed, {misses} known misses")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
