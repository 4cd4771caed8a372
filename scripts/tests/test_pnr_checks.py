import json
import subprocess
import sys
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent.parent


def run(script, *args):
    return subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, args)], capture_output=True, text=True)


def net(name, clock, sinks):
    return {"net": name, "event": f"posedge {clock}",
            "endpoints": [{"cell": cell, "event": f"posedge {sink}", "delay": [low, high]} for cell, sink, low, high in sinks]}


def report(nets, fmax=None):
    return {"fmax": fmax or {"clk_match": {"achieved": 80.0, "constraint": 75.0},
                             "clk_probe": {"achieved": 85.0, "constraint": 80.0}},
            "detailed_net_timings": nets, "critical_paths": [], "utilization": {}}


def crossing(tmp_path, nets):
    path = tmp_path / "report.json"
    path.write_text(json.dumps(report(nets)))
    result = run("crossing_report.py", path, tmp_path / "crossings.tsv")
    return result, (tmp_path / "crossings.tsv").read_text() if (tmp_path / "crossings.tsv").exists() else ""


def test_crossing_within_bounds_passes(tmp_path):
    result, table = crossing(tmp_path, [
        net("a", "clk_probe", [("fifo.wr_gray_sync_TRELLIS_FF_Q_1", "clk_match", 1.0, 2.0),
                               ("fifo.wr_gray_sync_TRELLIS_FF_Q_2", "clk_match", 1.5, 3.0)]),
        net("b", "clk_match", [("crossing.dst_data_TRELLIS_FF_Q_3", "clk_probe", 2.0, 20.0)]),
    ])
    assert result.returncode == 0, result.stdout + result.stderr
    assert table.strip().endswith("2 passed, 0 failed")


def test_gray_skew_above_period_fails(tmp_path):
    result, table = crossing(tmp_path, [
        net("a", "clk_probe", [("fifo.wr_gray_sync_TRELLIS_FF_Q_1", "clk_match", 0.5, 1.0),
                               ("fifo.wr_gray_sync_TRELLIS_FF_Q_2", "clk_match", 1.0, 14.0)]),
    ])
    assert result.returncode == 1
    assert "FAIL" in table


def test_timestamp_delay_above_period_fails(tmp_path):
    result, _ = crossing(tmp_path, [
        net("t", "clk_probe", [("sources.time_crossing.gray_meta_TRELLIS_FF_Q_1", "clk_match", 13.0, 13.2),
                               ("sources.time_crossing.gray_meta_TRELLIS_FF_Q_2", "clk_match", 13.0, 13.1)]),
    ])
    assert result.returncode == 1


def test_handshake_word_above_two_periods_fails(tmp_path):
    result, _ = crossing(tmp_path, [
        net("b", "clk_match", [("crossing.dst_data_TRELLIS_FF_Q_3", "clk_probe", 2.0, 26.0)]),
    ])
    assert result.returncode == 1


def test_plain_bit_above_one_period_fails(tmp_path):
    result, _ = crossing(tmp_path, [net("c", "clk_match", [("sync.chain_TRELLIS_FF_Q", "clk_probe", 1.0, 13.0)])])
    assert result.returncode == 1


def test_crossing_report_without_nets_fails(tmp_path):
    result, _ = crossing(tmp_path, [])
    assert result.returncode != 0


def seed_folder(tmp_path, achieved=80.0, status="0", crossings="3 passed, 0 failed", hold=""):
    folder = tmp_path / "seed1"
    folder.mkdir()
    fmax = {name: {"achieved": achieved, "constraint": 60.0}
            for name in ("$glbnet$clk_probe", "$glbnet$clk_match", "$glbnet$clk_sdram", "$glbnet$usb_clk", "$glbnet$osc_25m")}
    body = report([], fmax)
    body["utilization"] = {name: {"used": 1, "available": 2} for name in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD")}
    (folder / "report.json").write_text(json.dumps(body))
    (folder / "nextpnr.log").write_text("Info: Program finished normally.\n" + hold)
    (folder / "nextpnr.status").write_text(status + "\n")
    (folder / "crossings.tsv").write_text("bus\n" + crossings + "\n")
    return tmp_path


def test_summary_met(tmp_path):
    result = run("pnr_summary.py", seed_folder(tmp_path), "--seed", 1)
    assert result.returncode == 0, result.stdout


def test_summary_fails_on_fmax(tmp_path):
    result = run("pnr_summary.py", seed_folder(tmp_path, achieved=50.0), "--seed", 1)
    assert result.returncode == 1


def test_summary_fails_on_exit_status(tmp_path):
    result = run("pnr_summary.py", seed_folder(tmp_path, status="1"), "--seed", 1)
    assert result.returncode == 1


def test_summary_fails_on_crossing(tmp_path):
    result = run("pnr_summary.py", seed_folder(tmp_path, crossings="2 passed, 1 failed"), "--seed", 1)
    assert result.returncode == 1


def test_summary_fails_on_hold(tmp_path):
    result = run("pnr_summary.py", seed_folder(tmp_path, hold="Info: 3 Hold/min time violations (showing 3 worst paths):\n"),
                 "--seed", 1)
    assert result.returncode == 1


def test_summary_fails_without_status(tmp_path):
    folder = seed_folder(tmp_path)
    (folder / "seed1" / "nextpnr.status").unlink()
    result = run("pnr_summary.py", folder, "--seed", 1)
    assert result.returncode == 1


def test_release_needs_a_second_seed(tmp_path):
    result = run("pnr_summary.py", seed_folder(tmp_path))
    assert result.returncode == 1


def test_critical_paths_without_section_fails(tmp_path):
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"fmax": {}}))
    assert run("critical_paths.py", path).returncode != 0


def test_placed_paths_without_placement_fails(tmp_path):
    path = tmp_path / "placed.json"
    path.write_text(json.dumps({"modules": {"top": {"attributes": {"top": 1}, "cells": {}, "netnames": {}}}}))
    assert run("placed_paths.py", path).returncode != 0
