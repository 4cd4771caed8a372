import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "check_lock_sync.py"

LOCK, CLOCK, OTHER_CLOCK, DATA, SECOND, THIRD, LUT_OUT = 2, 3, 4, 5, 6, 7, 8


def pll():
    return {"type": "EHXPLLL", "parameters": {}, "port_directions": {"CLKI": "input", "LOCK": "output"},
            "connections": {"CLKI": [CLOCK], "LOCK": [LOCK]}}


def flip_flop(d, q, clock=CLOCK, enable=None, reset=None, mode=None):
    parameters = {"CLKMUX": "CLK", "LSRMUX": "LSR", "CEMUX": "CE" if enable is not None else "1 "}
    if mode:
        parameters["SRMODE"] = mode
    connections = {"CLK": [clock], "DI": [d], "LSR": [reset if reset is not None else "0"], "Q": [q]}
    directions = {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"}
    if enable is not None:
        connections["CE"] = [enable]
        directions["CE"] = "input"
    return {"type": "TRELLIS_FF", "parameters": parameters, "port_directions": directions, "connections": connections}


def lut(inputs, output):
    ports = dict(zip("ABCD", ([bit] for bit in inputs)))
    return {"type": "LUT4", "parameters": {}, "port_directions": {**{p: "input" for p in ports}, "Z": "output"},
            "connections": {**ports, "Z": [output]}}


def check(tmp_path, cells):
    names = {"match_pll_locked": LOCK, "clk": CLOCK, "clk_other": OTHER_CLOCK, "data": DATA,
             "lock_sync.chain[0]": SECOND, "lock_sync.chain[1]": THIRD, "mixed": LUT_OUT}
    top = {"attributes": {"top": 1}, "cells": cells,
           "netnames": {name: {"bits": [bit]} for name, bit in names.items()}}
    path = tmp_path / "netlist.json"
    path.write_text(json.dumps({"modules": {"saltation_top": top}}))
    return subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)


def synchronizer(first_clock=CLOCK, second_clock=CLOCK):
    return {"sync_first": flip_flop(LOCK, SECOND, first_clock), "sync_second": flip_flop(SECOND, THIRD, second_clock)}


def test_synchronizer_and_asynchronous_reset_pass(tmp_path):
    cells = {"pll": pll(), **synchronizer(), "invert": lut([LOCK], LUT_OUT),
             "count": flip_flop(DATA, 20, reset=LUT_OUT, mode="ASYNC")}
    result = check(tmp_path, cells)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 passed, 0 failed" in result.stdout
    assert "first stage of the synchronizer" in result.stdout


def test_lock_sampled_through_logic_fails(tmp_path):
    cells = {"pll": pll(), **synchronizer(), "status": lut([LOCK, DATA], LUT_OUT), "word": flip_flop(LUT_OUT, 20)}
    result = check(tmp_path, cells)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL  match_pll_locked: D of" in result.stdout and "1 passed, 1 failed" in result.stdout


def test_lock_as_enable_fails(tmp_path):
    cells = {"pll": pll(), "count": flip_flop(DATA, 20, enable=LOCK)}
    result = check(tmp_path, cells)
    assert result.returncode == 1
    assert "enable of" in result.stdout


def test_lock_as_synchronous_reset_fails(tmp_path):
    cells = {"pll": pll(), "count": flip_flop(DATA, 20, reset=LOCK, mode="LSR_OVER_CE")}
    result = check(tmp_path, cells)
    assert result.returncode == 1
    assert "synchronous set/reset of" in result.stdout


def test_lock_as_synchronous_reset_by_default_fails(tmp_path):
    cells = {"pll": pll(), "count": flip_flop(DATA, 20, reset=LOCK)}
    result = check(tmp_path, cells)
    assert result.returncode == 1
    assert "synchronous set/reset of" in result.stdout


def test_logic_before_the_synchronizer_fails(tmp_path):
    cells = {"pll": pll(), "mix": lut([LOCK, DATA], LUT_OUT), "sync_first": flip_flop(LUT_OUT, SECOND),
             "sync_second": flip_flop(SECOND, THIRD)}
    result = check(tmp_path, cells)
    assert result.returncode == 1
    assert "not the first stage of a synchronizer" in result.stdout


def test_first_stage_read_by_logic_fails(tmp_path):
    cells = {"pll": pll(), **synchronizer(), "use": lut([SECOND, DATA], LUT_OUT)}
    result = check(tmp_path, cells)
    assert result.returncode == 1
    assert "not the first stage of a synchronizer" in result.stdout


def test_second_stage_on_another_clock_fails(tmp_path):
    result = check(tmp_path, {"pll": pll(), **synchronizer(second_clock=OTHER_CLOCK)})
    assert result.returncode == 1


def test_single_flop_fails(tmp_path):
    result = check(tmp_path, {"pll": pll(), "only": flip_flop(LOCK, SECOND)})
    assert result.returncode == 1


def test_block_ram_input_fails(tmp_path):
    ram = {"type": "DP16KD", "parameters": {}, "port_directions": {"WEA": "input"}, "connections": {"WEA": [LOCK]}}
    result = check(tmp_path, {"pll": pll(), "ram": ram})
    assert result.returncode == 1
    assert "WEA of DP16KD" in result.stdout


def test_unknown_cell_fails(tmp_path):
    odd = {"type": "SOMETHING", "parameters": {}, "port_directions": {"A": "input"}, "connections": {"A": [LOCK]}}
    result = check(tmp_path, {"pll": pll(), "odd": odd})
    assert result.returncode == 1
    assert "does not know" in result.stdout


def test_netlist_without_pll_fails(tmp_path):
    result = check(tmp_path, synchronizer())
    assert result.returncode == 1
    assert "no EHXPLLL" in result.stderr


def test_unreadable_netlist_fails(tmp_path):
    path = tmp_path / "netlist.json"
    path.write_text("{")
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot read" in result.stderr


# small designs through synth_ecp5, so that the cell conventions are those Yosys writes
DESIGN = """
module sync_bit (input logic clk, input logic d, output logic q);
  (* keep *) logic [1:0] chain = 2'b00;
  always_ff @(posedge clk) chain <= {chain[0], d};
  assign q = chain[1];
endmodule

module top (input logic osc, input logic [7:0] data, output logic [8:0] word, output logic [3:0] count);
  logic clk, locked, locked_sync;
  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(3), .CLKOP_DIV(10), .FEEDBK_PATH("CLKOP"))
    pll (.CLKI(osc), .CLKFB(clk), .CLKOP(clk), .LOCK(locked));
  sync_bit lock_sync (.clk(clk), .d(locked), .q(locked_sync));
  always_ff @(posedge clk or negedge locked)
    if (!locked) count <= '0;
    else count <= count + 4'd1;
  always_ff @(posedge clk) word <= {%s, data};
endmodule
"""


def synthesize(tmp_path, status_bit):
    source = tmp_path / "top.sv"
    source.write_text(DESIGN % status_bit)
    netlist = tmp_path / "top.json"
    subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {source}; synth_ecp5 -top top -json {netlist}"],
                   check=True, capture_output=True, text=True)
    return subprocess.run([sys.executable, str(SCRIPT), str(netlist)], capture_output=True, text=True)


def test_synthesized_synchronizer_passes(tmp_path):
    result = synthesize(tmp_path, "locked_sync")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "first stage of the synchronizer" in result.stdout
    assert "asynchronous reset of" in result.stdout


def test_synthesized_raw_status_bit_fails(tmp_path):
    result = synthesize(tmp_path, "locked")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "D of word" in result.stdout
