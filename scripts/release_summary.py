#!/usr/bin/env python3
"""Closing table of make release: one row per stage, from the result files of one run."""
import argparse
import sys
from pathlib import Path

SKIPPED = 77


def last_line(path):
    if not path.exists():
        return ""
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    return lines[-1] if lines else ""


def stage_row(folder, stage):
    """(outcome, text, seconds), where outcome is pass, skip or fail."""
    result_path = folder / f"{stage}.result"
    if not result_path.exists():
        return "fail", "FAIL, no result, the stage did not run", "-"
    words = result_path.read_text().split()
    if len(words) == 3 and words[0] == "needs":
        return "fail", f"FAIL, not run because {words[1]} did not pass", "-"
    if len(words) != 2 or not all(word.lstrip("-").isdigit() for word in words):
        return "fail", f"FAIL, unreadable result {' '.join(words)!r}", "-"
    status, seconds = int(words[0]), words[1]
    if status == 0:
        return "pass", "pass", seconds
    if status == SKIPPED:
        return "skip", f"skipped, {last_line(folder / f'{stage}.log')}", seconds
    return "fail", f"FAIL, exit status {status}", seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("stages", nargs="+")
    parser.add_argument("--judged", action="append", default=[], metavar="STAGE=JUDGE",
                        help="a stage whose failure is shown but judged by a later stage")
    arguments = parser.parse_args()
    judged = dict(item.split("=", 1) for item in arguments.judged)
    unknown = sorted(set(judged) - set(arguments.stages)) + sorted(set(judged.values()) - set(arguments.stages))
    if unknown:
        parser.error(f"--judged names stages that are not listed: {', '.join(unknown)}")

    folder = arguments.folder
    commit_path = folder / "commit"
    commit = commit_path.read_text().strip() if commit_path.exists() else "an unrecorded commit"
    width = max(len(stage) for stage in arguments.stages)
    lines = [f"release of {commit}", "", f"| {'stage':{width}} | seconds | result |", f"|{'-' * (width + 2)}|---|---|"]
    counts = {"pass": 0, "skip": 0, "fail": 0}
    for stage in arguments.stages:
        outcome, text, seconds = stage_row(folder, stage)
        if outcome == "fail" and stage in judged:
            outcome, text = "skip", f"{text}, judged by {judged[stage]}"
        counts[outcome] += 1
        lines.append(f"| {stage:{width}} | {seconds:>7} | {text} |")
    lines += ["", f"release {'passed' if counts['fail'] == 0 else 'FAILED'}: {counts['pass']} passed, "
                  f"{counts['skip']} skipped, {counts['fail']} failed; logs in {folder}"]
    text = "\n".join(lines)
    print(text)
    (folder / "summary.txt").write_text(text + "\n")
    return 1 if counts["fail"] else 0


if __name__ == "__main__":
    sys.exit(main())
