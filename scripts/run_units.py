#!/usr/bin/env python3
"""Runs the unit testbenches; a suite listed in tests/known_misses.tsv is expected to fail and is reported as a miss."""
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SUITES = [
    ("can", "make -C tb/unit/can run"),
    ("uart", "make -C tb/unit/uart run"),
    ("lin_diff", "make -C tb/unit/lin_diff run"),
    ("merge", "make -C tb/unit/merge lint merge collector trigger"),
    ("ring", "make -C tb/unit/ring tests"),
    ("ring/writer_reset", "make -C tb/unit/ring writer_reset"),
    ("ring/sustained", "make -C tb/unit/ring test-sustained"),
    ("ring/capacity", "make -C tb/unit/ring test-capacity"),
    ("engine", "sh tb/unit/engine/run.sh"),
    ("lanes/tb_spi", "TESTS=tb_spi sh tb/unit/lanes/run.sh"),
    ("lanes/tb_i2c", "TESTS=tb_i2c sh tb/unit/lanes/run.sh"),
    ("lanes/tb_i2c_model", "TESTS=tb_i2c_model sh tb/unit/lanes/run.sh"),
    ("lanes/tb_parallel", "TESTS=tb_parallel sh tb/unit/lanes/run.sh"),
    ("lanes/tb_trigger", "TESTS=tb_trigger sh tb/unit/lanes/run.sh"),
    ("lanes/tb_queue", "TESTS=tb_queue sh tb/unit/lanes/run.sh"),
    ("lanes/tb_capture", "TESTS=tb_capture sh tb/unit/lanes/run.sh"),
    ("lanes/tb_latency", "TESTS=tb_latency sh tb/unit/lanes/run.sh"),
    ("lanes/tb_lin", "TESTS=tb_lin sh tb/unit/lanes/run.sh"),
    ("lanes/tb_lin_image", "TESTS=tb_lin_image sh tb/unit/lanes/run.sh"),
    ("link", "sh tb/unit/link/run.sh"),
    ("bridge", "sh tb/unit/bridge/run.sh"),
]

known = {}
for line in (ROOT / "tests" / "known_misses.tsv").read_text().splitlines():
    if line.strip() and not line.startswith("#"):
        name, reason = line.split("\t", 1)
        known[name] = reason

selected = sys.argv[1:] or [name for name, _ in SUITES]
unknown = set(selected) - {name for name, _ in SUITES}
if unknown:
    sys.exit(f"run_units: no such suite: {' '.join(sorted(unknown))}")

# Suites that build into one folder run one after the other; the other groups run side by side.
GROUPS = {"ring": "ring", "ring/writer_reset": "ring", "ring/sustained": "ring", "ring/capacity": "ring",
          "can": "model", "uart": "model"}
JOBS = int(os.environ.get("UNIT_JOBS", "4"))

log_dir = ROOT / "build" / "units"
log_dir.mkdir(parents=True, exist_ok=True)

# the reference model is built once here, because several suites call its make
for build in ("build/model", "build/can/model"):
    result = subprocess.run(f"make -C model BUILD={ROOT / build}", shell=True, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"run_units: the reference model did not build into {build}\n{result.stdout}{result.stderr}")


def run_suite(name, command):
    start = time.time()
    result = subprocess.run(command, shell=True, cwd=ROOT, capture_output=True, text=True)
    log = log_dir / (name.replace("/", "_") + ".log")
    log.write_text(result.stdout + result.stderr)
    return result.returncode, time.time() - start, log


def run_group(suites):
    return [(name, *run_suite(name, command)) for name, command in suites]


groups = {}
for name, command in SUITES:
    if name in selected:
        groups.setdefault(GROUPS.get(name, name), []).append((name, command))

passed = failed = misses = 0
with ThreadPoolExecutor(max_workers=max(1, JOBS)) as pool:
    outcomes = list(pool.map(run_group, groups.values()))

for name, returncode, seconds, log in [outcome for group in outcomes for outcome in group]:
    if name in known:
        if returncode != 0:
            misses += 1
            print(f"miss   {name} ({seconds:.0f} s): {known[name]}")
        else:
            failed += 1
            print(f"FAIL   {name} ({seconds:.0f} s): listed as a known miss but passed; update tests/known_misses.tsv")
    elif returncode == 0:
        passed += 1
        print(f"pass   {name} ({seconds:.0f} s)")
    else:
        failed += 1
        print(f"FAIL   {name} ({seconds:.0f} s), log in {log.relative_to(ROOT)}")
print(f"{passed} passed, {failed} failed, {misses} known misses")
sys.exit(1 if failed else 0)
