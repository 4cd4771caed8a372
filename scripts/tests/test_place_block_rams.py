import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "place_block_rams.py"


def place(tmp_path, plan_rows, cells):
    plan = tmp_path / "plan.tsv"
    plan.write_text("# unit\trow\tfirst site\tuse\n" + "".join("\t".join(map(str, row)) + "\n" for row in plan_rows))
    top = {"attributes": {"top": 1}, "netnames": {},
           "cells": {name: {"type": kind, "attributes": {}, "parameters": {}, "connections": {}} for name, kind in cells}}
    netlist = tmp_path / "in.json"
    netlist.write_text(json.dumps({"modules": {"saltation_top": top}}))
    result = subprocess.run([sys.executable, str(SCRIPT), str(plan), str(netlist), str(tmp_path / "out.json")],
                            capture_output=True, text=True)
    placed = {}
    if result.returncode == 0:
        out = json.loads((tmp_path / "out.json").read_text())["modules"]["saltation_top"]["cells"]
        placed = {name: cell["attributes"].get("BEL") for name, cell in out.items()}
    return result, placed


RAMS = [("engines[0].engine.lookup_high.0.0", "DP16KD"), ("engines[0].engine.lookup_low.0.0", "DP16KD"),
        ("sources.queue_gen[1].queue.fifo.storage.0.0", "DP16KD"), ("merge.stream_TRELLIS_FF_Q", "TRELLIS_FF")]


def test_block_rams_take_consecutive_sites(tmp_path):
    result, placed = place(tmp_path, [("engines[0]", 70, 4, "engine"), ("sources.queue_gen[1]", 22, 51, "queue")], RAMS)
    assert result.returncode == 0, result.stdout + result.stderr
    assert placed["engines[0].engine.lookup_high.0.0"] == "X13/Y70/EBR0"
    assert placed["engines[0].engine.lookup_low.0.0"] == "X15/Y70/EBR1"
    assert placed["sources.queue_gen[1].queue.fifo.storage.0.0"] == "X120/Y22/EBR3"
    assert placed["merge.stream_TRELLIS_FF_Q"] is None


def test_unplanned_block_ram_fails(tmp_path):
    result, _ = place(tmp_path, [("engines[0]", 70, 4, "engine")], RAMS)
    assert result.returncode != 0 and "belongs to no unit" in result.stderr


def test_overlapping_units_fail(tmp_path):
    result, _ = place(tmp_path, [("engines[0]", 70, 4, "engine"), ("sources.queue_gen[1]", 70, 5, "queue")], RAMS)
    assert result.returncode != 0 and "both need" in result.stderr


def test_row_overrun_and_empty_unit_fail(tmp_path):
    result, _ = place(tmp_path, [("engines[0]", 70, 51, "engine"), ("sources.queue_gen[1]", 22, 0, "queue")], RAMS)
    assert result.returncode != 0 and "beyond the end" in result.stderr
    result, _ = place(tmp_path, [("engines[0]", 70, 0, "engine"), ("sources.queue_gen[1]", 22, 0, "queue"),
                                 ("engines[1]", 82, 0, "engine")], RAMS)
    assert result.returncode != 0 and "has no block RAM" in result.stderr
