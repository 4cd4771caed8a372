import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "lane_size.py"

PACK = """Info: \t              DP16KD:       {ebr}/    208     1%
Info: \t          TRELLIS_FF:     {ff}/  83640     0%
Info: \t        TRELLIS_COMB:    {comb}/  83640     0%
"""


def stat(module, lut, ccu, ff, ebr=0):
    return (f"=== {module} ===\n\n        +----------Local Count, excluding submodules.\n"
            f"     {lut}   LUT4\n     {ccu}   CCU2C\n     {ff}   TRELLIS_FF\n" + (f"     {ebr}   DP16KD\n" if ebr else ""))


def write_inputs(folder, lanes=16, lane_pack=True):
    capture = ""
    for n in range(lanes):
        capture += stat(f"serial_lane$capture_sources.lane_gen[{n}].serial", 100, 10, 50)
        capture += stat(f"uart_decoder$capture_sources.lane_gen[{n}].serial.uart", 20, 2, 10)
    for n in range(18):
        capture += stat(f"source_queue$capture_sources.queue_gen[{n}].queue", 10, 5, 30, 4)
    (folder / "capture_stat.txt").write_text(capture)
    (folder / "serial_lane_stat.txt").write_text(stat("serial_lane", 90, 10, 40))
    (folder / "source_queue_stat.txt").write_text(stat("source_queue", 10, 5, 30, 4))
    if lane_pack:
        (folder / "serial_lane_pack.log").write_text(PACK.format(ebr=0, ff=40, comb=115))
    (folder / "source_queue_pack.log").write_text(PACK.format(ebr=4, ff=30, comb=22))


def run(folder):
    return subprocess.run([sys.executable, str(SCRIPT), "capture_stat.txt", "serial_lane", "source_queue"],
                          cwd=folder, capture_output=True, text=True)


def test_counts_lanes_and_queues(tmp_path):
    write_inputs(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stderr
    assert "| serial_lane | 110 | 40 | 115 | 40 | 0 |" in result.stdout
    assert "| 16 lanes with queues | 2080 | 1120 | 2192 | 1120 | 64 |" in result.stdout
    assert "| serial lane 0 | 144 | 60 | 0 |" in result.stdout


def test_missing_lane_in_context_fails(tmp_path):
    write_inputs(tmp_path, lanes=15)
    result = run(tmp_path)
    assert result.returncode != 0
    assert "lane or queue 15" in result.stderr


def test_missing_pack_figures_fail(tmp_path):
    write_inputs(tmp_path, lane_pack=False)
    (tmp_path / "serial_lane_pack.log").write_text("Info: Program finished normally.\n")
    result = run(tmp_path)
    assert result.returncode != 0
    assert "no pack utilisation" in result.stderr
