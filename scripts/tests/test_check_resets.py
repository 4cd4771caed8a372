import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "check_resets.py"


def netlist(tmp_path, buffer_input):
    names = {"clocks.match_device_reset_local": 2, "clocks.match_domain_reset": 3, "match_device_reset": 4}
    cells = {
        "clocks.match_reset_global": {"type": "DCCA", "parameters": {}, "connections": {"CLKI": [buffer_input], "CE": ["1"], "CLKO": [4]}},
        "counter_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "parameters": {"SRMODE": "ASYNC"}, "connections": {"LSR": [4]}},
        "stage_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "parameters": {"SRMODE": "LSR_OVER_CE"}, "connections": {"LSR": [3]}},
    }
    top = {"attributes": {"top": 1}, "cells": cells, "netnames": {name: {"bits": [bit]} for name, bit in names.items()}}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": {"saltation_top": top}}))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_buffered_device_reset_passes(tmp_path):
    result = netlist(tmp_path, 2)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "1 passed, 0 failed" in result.stdout


def test_domain_reset_behind_the_buffer_fails(tmp_path):
    result = netlist(tmp_path, 3)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL" in result.stdout and "match_domain_reset" in result.stdout


def lock_netlist(tmp_path, lut_inputs):
    names = {"clocks.lock_raw": 5, "clocks.lock_sync.d_LUT4_D_Z": 6, "clocks.match_domain_reset": 7}
    cells = {
        "clocks.pll": {"type": "EHXPLLL", "parameters": {}, "connections": {"LOCK": [5]}},
        "clocks.invert": {"type": "LUT4", "parameters": {}, "connections": dict(zip("ABCD", lut_inputs), Z=[6])},
        "count_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "parameters": {"SRMODE": "ASYNC"}, "connections": {"LSR": [6]}},
    }
    top = {"attributes": {"top": 1}, "cells": cells, "netnames": {name: {"bits": [bit]} for name, bit in names.items()}}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": {"saltation_top": top}}))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def test_inverted_pll_lock_passes(tmp_path):
    result = lock_netlist(tmp_path, [[5], ["0"], ["0"], ["0"]])
    assert result.returncode == 0, result.stdout + result.stderr


def test_lock_gated_by_a_domain_reset_fails(tmp_path):
    result = lock_netlist(tmp_path, [[5], [7], ["0"], ["0"]])
    assert result.returncode == 1, result.stdout + result.stderr
