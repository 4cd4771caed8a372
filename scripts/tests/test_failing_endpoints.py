import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "failing_endpoints.py"


def endpoints(tmp_path, nets):
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"fmax": {}, "critical_paths": [], "utilization": {}, "detailed_net_timings": nets}))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def net(driver, clock, sinks):
    return {"net": driver, "driver": driver, "port": "F", "event": f"posedge $glbnet${clock}",
            "endpoints": [{"cell": cell, "port": "DI", "event": f"posedge $glbnet${end}", "delay": [0.5, arrival]}
                          for cell, end, arrival in sinks]}


def test_late_endpoint_is_listed(tmp_path):
    result = endpoints(tmp_path, [
        net("merge.key_LUT4_Z", "clk_match", [("merge.first_TRELLIS_FF_Q", "clk_match", 14.08),
                                              ("merge.key_TRELLIS_FF_Q", "clk_match", 12.0)]),
        net("ring.core.word_LUT4_Z", "clk_sdram", [("ring.core.stop_TRELLIS_FF_Q", "clk_sdram", 7.5)]),
    ])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk_match: worst arrival 14.08 ns against 13.33 ns, 1 of 2 endpoints fail" in result.stdout
    assert "1  last net from merge.key -> merge.first" in result.stdout
    assert "clk_sdram: worst arrival 7.50 ns against 8.00 ns, 0 of 1 endpoints fail" in result.stdout
    assert "earliest arrival 0.50 ns at ring.core.stop_TRELLIS_FF_Q.DI" in result.stdout


def test_paths_between_clocks_are_left_out(tmp_path):
    result = endpoints(tmp_path, [net("sources.gray", "clk_probe", [("sources.gray_meta_TRELLIS_FF_Q", "clk_match", 20.0)])])
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clk_match: no endpoints in the report" in result.stdout


def test_report_without_net_timings_fails(tmp_path):
    path = tmp_path / "report.json"
    path.write_text(json.dumps({"fmax": {}, "critical_paths": []}))
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    assert result.returncode != 0
    assert "no detailed_net_timings section" in result.stderr


def test_report_without_endpoints_fails(tmp_path):
    result = endpoints(tmp_path, [])
    assert result.returncode != 0
    assert "lists no endpoints" in result.stderr
