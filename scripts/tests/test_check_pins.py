import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
SCRIPT = ROOT / "scripts" / "check_pins.py"


def check(tmp_path, site, bank):
    lpf = (ROOT / "constraints" / "saltation_pa.lpf").read_text()
    plan = (ROOT / "constraints" / "bank_plan.tsv").read_text()
    assert 'LOCATE COMP "par[22]" SITE "D10";' in lpf and "par[22]\t0\t" in plan
    (tmp_path / "pins.lpf").write_text(lpf.replace('LOCATE COMP "par[22]" SITE "D10";', f'LOCATE COMP "par[22]" SITE "{site}";'))
    (tmp_path / "plan.tsv").write_text(plan.replace("par[22]\t0\t", f"par[22]\t{bank}\t"))
    return subprocess.run([sys.executable, str(SCRIPT), "--lpf", str(tmp_path / "pins.lpf"), "--plan", str(tmp_path / "plan.tsv")],
                          capture_output=True, text=True, cwd=ROOT)


def test_committed_pins_pass(tmp_path):
    result = check(tmp_path, "D10", 0)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "check_pins: PASS" in result.stdout


def test_pin_without_io_logic_bits_fails(tmp_path):
    # T3 is a bank 8 user pin in its planned bank, but its SPICB0 tile has no I/O logic bits
    result = check(tmp_path, "T3", 8)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "SPICB0" in result.stdout and "1 errors" in result.stdout


def test_pin_in_another_bank_fails(tmp_path):
    result = check(tmp_path, "C10", 8)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "in bank 0, planned [8]" in result.stdout
