#!/usr/bin/env python3
"""Planted faults: draw rows into faults/table.tsv, or plant each row in a copy of the tree and run its check."""
import argparse
import os
import random
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "faults" / "table.tsv"
COLUMNS = ["id", "file", "line", "operator", "original", "planted", "check"]
CHECK_SECONDS = 300

# operator: (pattern a line must match, rewrite)
OPERATORS = {
    "invert_condition": (re.compile(r"\bif \((.+)\)"), lambda m: f"if (!({m.group(1)}))"),
    "and_to_or": (re.compile(r"&&"), lambda m: "||"),
    "less_to_less_equal": (re.compile(r"(?<![<=!])<(?![<=])(?=\s)"), lambda m: "<="),
    "increment_constant": (re.compile(r"\b(\d+)'d(\d+)\b"), lambda m: f"{m.group(1)}'d{int(m.group(2)) + 1}"),
    "move_pin_bank": (re.compile(r'SITE "([A-Z]+\d+)"'), None),
    "change_io_standard": (re.compile(r"IO_TYPE=LVCMOS33"), lambda m: "IO_TYPE=LVCMOS25"),
    "halve_frequency": (re.compile(r"(\d+(?:\.\d+)?) MHZ"), lambda m: f"{float(m.group(1)) / 2:g} MHZ"),
}

# which operators apply to which files, and the check that must catch a fault there
TARGETS = {
    "constraints/saltation_pa.lpf": (["move_pin_bank", "change_io_standard", "halve_frequency"],
                                     "python3 scripts/check_pins.py"),
    "rtl/lane/uart_decoder.sv": (["invert_condition", "and_to_or", "less_to_less_equal", "increment_constant"],
                                 "make -C tb/unit/uart run && make -C tb/unit/lin_diff run"),
    "rtl/match/ordered_merge.sv": (["invert_condition", "and_to_or", "less_to_less_equal", "increment_constant"],
                                   "make -C tb/unit/merge merge"),
    "rtl/ring/sdram_controller.sv": (["invert_condition", "and_to_or", "less_to_less_equal", "increment_constant"],
                                     "make -C tb/unit/ring tests"),
    "rtl/lane/serial_lane.sv:lin_frame": (["invert_condition", "and_to_or", "less_to_less_equal", "increment_constant"],
                                          "make -C tb/unit/lin_diff run"),
}


def target_lines(target):
    """File and the numbered lines a target draws from; file:module keeps only that module's lines."""
    path, _, module = target.partition(":")
    text = (ROOT / path).read_text().splitlines()
    numbered = list(enumerate(text, 1))
    if module:
        start = next((n for n, line in numbered if re.match(rf"module {module}\b", line)), None)
        if start is None:
            raise SystemExit(f"faults: no module {module} in {path}")
        end = next(n for n, line in numbered if n > start and line.startswith("endmodule"))
        numbered = [(n, line) for n, line in numbered if start <= n <= end]
    return path, numbered


def other_bank_site(site):
    import json
    import os
    db = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
    iodb = json.load(open(f"{db}/ECP5/LFE5U-85F/iodb.json"))
    package = iodb["packages"]["CABGA381"]
    meta = {(m["row"], m["col"], m["pio"]): m.get("bank") for m in iodb["pio_metadata"]}
    bank = lambda s: meta.get((package[s]["row"], package[s]["col"], package[s]["pio"]))
    used = set(re.findall(r'SITE "([A-Z]+\d+)"', (ROOT / "constraints/saltation_pa.lpf").read_text()))
    for candidate in sorted(package):
        if candidate not in used and bank(candidate) not in (None, bank(site)):
            return candidate
    raise SystemExit("faults: no free site in another bank")


def read_table():
    if not TABLE.exists():
        return []
    lines = TABLE.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise SystemExit("faults: table header is wrong")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise SystemExit(f"faults: table line {number} has {len(fields)} fields")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def draw(count, seed, files):
    rows = read_table()
    rng = random.Random(seed)
    taken = {(r["file"], r["line"]) for r in rows}
    next_id = 1 + max((int(r["id"]) for r in rows), default=0)
    added = 0
    while added < count:
        target = rng.choice(files)
        operators, check = TARGETS[target]
        path, numbered = target_lines(target)
        text = (ROOT / path).read_text().splitlines()
        candidates = []
        for number, line in numbered:
            code = line.split("//", 1)[0].split("#", 1)[0] if not path.endswith(".lpf") else line.split("#", 1)[0]
            for operator in operators:
                if OPERATORS[operator][0].search(code):
                    candidates.append((number, operator))
        candidates = [c for c in candidates if (path, str(c[0])) not in taken]
        if not candidates:
            raise SystemExit(f"faults: nothing left to draw in {path}")
        line_number, operator = rng.choice(candidates)
        original = text[line_number - 1]
        pattern, rewrite = OPERATORS[operator]
        if operator == "move_pin_bank":
            match = pattern.search(original)
            planted = original.replace(match.group(1), other_bank_site(match.group(1)))
        else:
            planted = pattern.sub(rewrite, original, count=1)
        rows.append({"id": str(next_id), "file": path, "line": str(line_number), "operator": operator,
                     "original": original, "planted": planted, "check": check})
        taken.add((path, str(line_number)))
        next_id += 1
        added += 1
    TABLE.parent.mkdir(exist_ok=True)
    TABLE.write_text("\t".join(COLUMNS) + "\n" + "".join("\t".join(r[c] for c in COLUMNS) + "\n" for r in rows))
    print(f"faults: {added} rows drawn, {len(rows)} in the table")


def run(build):
    rows = read_table()
    if len(rows) < 3:
        raise SystemExit("faults: fewer than three rows in the table")
    tracked = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    def fresh_copy(folder):
        if folder.exists():
            shutil.rmtree(folder)
        for name in tracked:
            target = folder / name
            target.parent.mkdir(parents=True, exist_ok=True)
            if (ROOT / name).is_file():
                shutil.copy2(ROOT / name, target)
        (folder / "build").mkdir()

    # every check must pass on the unchanged tree, or a failure proves nothing
    for check in sorted({row["check"] for row in rows}):
        baseline = Path(build) / ("baseline_" + re.sub(r"\W+", "_", check))
        fresh_copy(baseline)
        result = subprocess.run(check, shell=True, cwd=baseline, capture_output=True, text=True)
        (baseline / "check.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            print(f"faults: '{check}' fails on the unchanged tree, see {baseline}/check.log")
            print("0 passed, 1 failed")
            return 1

    missed = 0
    for row in rows:
        copy = Path(build) / f"fault{row['id']}"
        fresh_copy(copy)
        text = (copy / row["file"]).read_text().splitlines(keepends=True)
        index = int(row["line"]) - 1
        if index >= len(text) or text[index].rstrip("\n") != row["original"]:
            print(f"fault {row['id']}: FAIL, line {row['line']} of {row['file']} no longer holds the original text")
            missed += 1
            continue
        text[index] = row["planted"] + "\n"
        (copy / row["file"]).write_text("".join(text))
        process = subprocess.Popen(row["check"], shell=True, cwd=copy, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, start_new_session=True)
        try:
            output, _ = process.communicate(timeout=CHECK_SECONDS)
        except subprocess.TimeoutExpired:
            # a check that hangs on the planted fault has failed on it
            os.killpg(process.pid, signal.SIGKILL)
            process.communicate()
            (copy / "check.log").write_text(f"timed out after {CHECK_SECONDS} s\n")
            print(f"fault {row['id']}: caught by '{row['check']}', which timed out ({row['operator']} at {row['file']}:{row['line']})")
            continue
        result = subprocess.CompletedProcess(row["check"], process.returncode, output, "")
        (copy / "check.log").write_text(result.stdout + result.stderr)
        if result.returncode == 0:
            print(f"fault {row['id']}: MISSED by '{row['check']}' ({row['operator']} at {row['file']}:{row['line']})")
            missed += 1
        else:
            print(f"fault {row['id']}: caught by '{row['check']}' ({row['operator']} at {row['file']}:{row['line']})")
    print(f"{len(rows) - missed} passed, {missed} failed")
    return 1 if missed else 0


parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="command", required=True)
draw_parser = sub.add_parser("draw")
draw_parser.add_argument("--count", type=int, required=True)
draw_parser.add_argument("--seed", type=int, required=True)
draw_parser.add_argument("files", nargs="+")
run_parser = sub.add_parser("run")
run_parser.add_argument("--build", default=str(ROOT / "build" / "faults"))
args = parser.parse_args()

if args.command == "draw":
    for name in args.files:
        if name not in TARGETS:
            raise SystemExit(f"faults: no operators or check defined for {name}")
    draw(args.count, args.seed, args.files)
else:
    sys.exit(run(args.build))
