import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "release_summary.py"


def summary(tmp_path, results, stages=None, extra=()):
    (tmp_path / "commit").write_text("abc1234\n")
    for stage, (result, log) in results.items():
        if result is not None:
            (tmp_path / f"{stage}.result").write_text(result + "\n")
        (tmp_path / f"{stage}.log").write_text(log)
    stages = stages or list(results)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path), *stages, *extra], capture_output=True, text=True)


def test_all_passing_stages_pass(tmp_path):
    result = summary(tmp_path, {"synth": ("0 610", ""), "long": ("0 3000", "6 passed")})
    assert result.returncode == 0, result.stdout + result.stderr
    assert "release passed: 2 passed, 0 skipped, 0 failed" in result.stdout
    assert "release of abc1234" in (tmp_path / "summary.txt").read_text()


def test_one_failing_stage_fails_and_every_stage_is_listed(tmp_path):
    result = summary(tmp_path, {"synth": ("0 610", ""), "lock-sync": ("1 5", "9 passed, 20 failed"),
                                "icarus": ("0 400", "")})
    assert result.returncode == 1
    assert "| lock-sync |       5 | FAIL, exit status 1 |" in result.stdout
    assert "| icarus    |     400 | pass |" in result.stdout
    assert "release FAILED: 2 passed, 0 skipped, 1 failed" in result.stdout


def test_stage_without_result_fails(tmp_path):
    result = summary(tmp_path, {"synth": ("0 610", ""), "gate": (None, "")})
    assert result.returncode == 1
    assert "did not run" in result.stdout


def test_stage_blocked_by_a_failed_stage_fails(tmp_path):
    result = summary(tmp_path, {"synth": ("2 700", ""), "gate": ("needs synth 0", "")})
    assert result.returncode == 1
    assert "not run because synth did not pass" in result.stdout
    assert "0 passed, 0 skipped, 2 failed" in result.stdout


def test_skipped_stage_passes_with_its_reason(tmp_path):
    result = summary(tmp_path, {"io-timing-seed2": ("77 0", "seed 2 was not routed in this run\n")})
    assert result.returncode == 0
    assert "skipped, seed 2 was not routed in this run" in result.stdout


def test_judged_seed_failure_is_left_to_its_judge(tmp_path):
    stages = {"pnr-seed3": ("1 9000", ""), "pnr-summary": ("0 2", "release met")}
    result = summary(tmp_path, stages, extra=["--judged", "pnr-seed3=pnr-summary"])
    assert result.returncode == 0, result.stdout
    assert "FAIL, exit status 1, judged by pnr-summary" in result.stdout
    stages["pnr-summary"] = ("1 2", "release NOT met")
    result = summary(tmp_path, stages, extra=["--judged", "pnr-seed3=pnr-summary"])
    assert result.returncode == 1


def test_unreadable_result_fails(tmp_path):
    result = summary(tmp_path, {"model": ("", "")})
    assert result.returncode == 1
    assert "unreadable result" in result.stdout


def test_judged_stage_must_be_listed(tmp_path):
    result = summary(tmp_path, {"synth": ("0 1", "")}, extra=["--judged", "pnr-seed9=pnr-summary"])
    assert result.returncode == 2
