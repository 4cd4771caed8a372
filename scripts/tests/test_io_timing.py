import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "io_timing.py"

USB_INPUTS = ["usb_rxf_n"] + [f"usb_data[{i}]" for i in range(8)]
USB_OUTPUTS = ["usb_rd_n", "usb_wr_n", "usb_oe_n"] + [f"usb_data[{i}]" for i in range(8)]
SDRAM_OUTPUTS = (["sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
                 + [f"sdram_ba[{i}]" for i in range(2)] + [f"sdram_a[{i}]" for i in range(13)]
                 + [f"sdram_dqm[{i}]" for i in range(2)] + [f"sdram_dq[{i}]" for i in range(16)])
CAPTURED = [f"probe[{i}]" for i in range(64)] + [f"par[{i}]" for i in range(24)] + [f"sdram_dq[{i}]" for i in range(16)]


def end(cell, port, early, late, clock="usb_clk"):
    return {"cell": cell, "port": port, "event": f"posedge $glbnet${clock}", "delay": [early, late]}


def net(name, driver, port, endpoints, event="posedge $glbnet$usb_clk"):
    return {"net": name, "driver": driver, "port": port, "event": event, "endpoints": endpoints}


DELAYED_INPUTS = USB_INPUTS + ["usb_txe_n"]


def report(pad_to_flop=3.0, skip=(), delayed=False):
    nets = []
    for pin in DELAYED_INPUTS if delayed else USB_INPUTS:
        if pin in skip:
            continue
        if delayed:
            nets.append(net(f"{pin}$TRELLIS_IO_IN", f"{pin}$tr_io$IOL", "INDD", [end(f"{pin}$tr_io$IOL", "DI", 0.6, 0.6)],
                            "<async>"))
        else:
            nets.append(net(f"{pin}$TRELLIS_IO_IN", f"{pin}$tr_io", "O",
                            [end(f"bridge.{pin}_sampled", "M", pad_to_flop, pad_to_flop)], "<async>"))
    for pin in USB_OUTPUTS:
        nets.append(net(f"{pin}_next", f"bridge.{pin}_next_LUT4_Z", "F", [end(f"{pin}$tr_io$IOL", "TXDATA0", 1.5, 3.5)]))
    for i in range(8):
        nets.append(net(f"usb_data[{i}]$tr_io$invert_T$conn$Z", f"usb_data[{i}]$tr_io$invert_T", "F",
                        [end(f"usb_data[{i}]$tr_io", "T", 3.3, 3.6)]))
    for pin in SDRAM_OUTPUTS:
        nets.append(net(f"ring.{pin}", f"ring.core.{pin}_TRELLIS_FF_Q", "Q",
                        [end(f"{pin}$tr_io$IOL", "TXDATA0", 1.2, 1.3, "clk_sdram"),
                         end(f"{pin}$tr_io$IOL", "TXDATA1", 1.2, 1.3, "clk_sdram")], "posedge $glbnet$clk_sdram"))
    for i in range(16):
        nets.append(net(f"sdram_dq[{i}]$tr_io$invert_T$conn$Z", f"sdram_dq[{i}]$tr_io$invert_T", "F",
                        [end(f"sdram_dq[{i}]$tr_io", "T", 4.0, 5.2, "clk_sdram")], "posedge $glbnet$clk_sdram"))
    for pin in CAPTURED:
        nets.append(net(f"{pin}_even", f"{pin}$tr_io$IOL", "RXDATA0", [end(f"front.{pin}_q", "M", 1.5, 1.5, "clk_probe")],
                        "posedge $glbnet$clk_probe"))
    nets.append(net("trig_out$TRELLIS_IO_OUT", "trigger.trig_out_TRELLIS_FF_Q", "Q",
                    [end("trig_out$tr_io", "I", 4.3, 4.4, "clk_match")], "posedge $glbnet$clk_match"))
    path = [{"type": "source", "delay": 0.0, "from": {"cell": "usb_txe_n$tr_io"}, "to": {"cell": "usb_txe_n$tr_io", "port": "O"}},
            {"type": "routing", "delay": 2.7, "from": {"cell": "usb_txe_n$tr_io"}, "to": {"cell": "bridge.pop_LUT4_Z", "port": "A"}},
            {"type": "logic", "delay": 0.18, "from": {"cell": "bridge.pop_LUT4_Z"}, "to": {"cell": "bridge.pop_LUT4_Z", "port": "F"}},
            {"type": "routing", "delay": 3.0, "from": {"cell": "bridge.pop_LUT4_Z"}, "to": {"cell": "usb_wr_n$tr_io$IOL", "port": "TXDATA0"}},
            {"type": "setup", "delay": 0.0, "from": {"cell": "usb_wr_n$tr_io$IOL"}, "to": {"cell": "usb_wr_n$tr_io$IOL", "port": "TXDATA0"}}]
    return {"fmax": {}, "utilization": {},
            "critical_paths": [{"from": "<async>", "to": "posedge $glbnet$usb_clk$TRELLIS_IO_IN", "path": path}],
            "detailed_net_timings": nets}


def netlist(forward_phase=5, copy=True, delay_steps=None, through_fabric=(), txe_unregistered=False,
            inputs_unregistered=False):
    cells = {}
    bit = iter(range(100, 10000))

    def cell(name, kind, outputs, inputs, parameters=None):
        cells[name] = {"type": kind, "parameters": parameters or {}, "attributes": {},
                       "port_directions": {**{p: "output" for p in outputs}, **{p: "input" for p in inputs}},
                       "connections": {**outputs, **inputs}}

    binary = lambda value: format(value, "032b")
    cell("clocks.match_pll", "EHXPLLL", {"CLKOS": [1], "CLKOS2": [2]}, {},
         {"CLKOS_CPHASE": binary(5), "CLKOS_DIV": binary(6), "CLKOS2_CPHASE": binary(forward_phase), "CLKOS2_DIV": binary(6)})
    cell("$gbuf$clk_sdram", "DCCA", {"CLKO": [3]}, {"CLKI": [1]})
    cell("sdram_clk$tr_io$IOL", "IOLOGIC", {}, {"CLK": [2]})
    cell("sdram_a[0]$tr_io$IOL", "IOLOGIC", {}, {"CLK": [3]})
    enable, held = next(bit), next(bit)
    cell("ring.core.controller.dq_write_enable_TRELLIS_FF_Q", "TRELLIS_FF", {"Q": [enable]}, {"DI": [next(bit)]})
    cell("ring.phy.dq_enable_held_TRELLIS_FF_Q", "TRELLIS_FF", {"Q": [held]}, {"M": [enable if copy else next(bit)]})
    for i in range(16):
        either, inverted = next(bit), next(bit)
        cell(f"ring.phy.enable_LUT4_Z_{i}", "TRELLIS_COMB", {"F": [either]}, {"A": [enable], "B": [held], "C": [], "D": []})
        cell(f"sdram_dq[{i}]$tr_io$invert_T", "TRELLIS_COMB", {"F": [inverted]}, {"A": [either], "B": [], "C": [], "D": []})
        cell(f"sdram_dq[{i}]$tr_io", "TRELLIS_IO", {}, {"T": [inverted]})

    # bridge inputs in i/o cell registers behind the input delay, each pin with its own step count
    for pin in DELAYED_INPUTS if delay_steps is not None else []:
        pad, sample = next(bit), next(bit)
        steps = delay_steps.get(pin, delay_steps.get("*")) if isinstance(delay_steps, dict) else delay_steps
        parameters = {"MODE": "IREG_OREG"}
        if steps is not None:
            parameters["DELAY.DEL_VALUE"] = binary(steps)
        cell(f"{pin}$tr_io", "TRELLIS_IO", {"O": [pad]}, {})
        if pin == "usb_txe_n" and txe_unregistered:
            delayed = next(bit)
            cell(f"{pin}$tr_io$IOL", "SIOLOGIC", {"INFF": [], "INDD": [delayed]}, {"PADDI": [pad]}, parameters)
            cell("bridge.txe_LUT4_Z", "TRELLIS_COMB", {"F": [next(bit)]}, {"A": [], "B": [], "C": [delayed], "D": []})
            if pin in through_fabric:
                cell("bridge.txe_bypass_LUT4_Z", "TRELLIS_COMB", {"F": [next(bit)]}, {"A": [pad], "B": [], "C": [], "D": []})
            continue
        if pin != "usb_txe_n" and inputs_unregistered:
            delayed = next(bit)
            cell(f"{pin}$tr_io$IOL", "SIOLOGIC", {"INFF": [], "INDD": [delayed]}, {"PADDI": [pad]}, parameters)
            cell(f"bridge.{pin}_sampled_TRELLIS_FF_Q", "TRELLIS_FF", {"Q": [next(bit)]}, {"M": [delayed]})
            continue
        cell(f"{pin}$tr_io$IOL", "SIOLOGIC", {"INFF": [sample], "INDD": [next(bit)]}, {"PADDI": [pad]}, parameters)
        cell(f"bridge.{pin}_user_LUT4_Z", "TRELLIS_COMB", {"F": [next(bit)]},
             {"A": [sample], "B": [pad] if pin in through_fabric else [], "C": [], "D": []})
    return {"modules": {"top": {"cells": cells, "netnames": {}}}}


def run(tmp_path, report_data, netlist_data=None, extra=()):
    report_path, netlist_path = tmp_path / "report.json", tmp_path / "routed.json"
    report_path.write_text(json.dumps(report_data))
    netlist_path.write_text(json.dumps(netlist_data or netlist()))
    return subprocess.run([sys.executable, str(SCRIPT), str(report_path), str(netlist_path), "--run", "test run",
                           "--output", str(tmp_path / "io_timing.rst"), *extra], capture_output=True, text=True)


def margin(output, title):
    lines = output.splitlines()
    rows = [i for i, line in enumerate(lines) if line == f"   * - {title}"]
    assert rows, f"no row {title}"
    return float(lines[rows[-1] + 1].split("- ")[1]), lines[rows[-1] + 2].split("- ")[1]


def test_complete_run_gives_every_margin(tmp_path):
    result = run(tmp_path, report())
    out = result.stdout
    assert margin(out, "SDRAM command, address, DQM and write data setup") == (1.65, "met")
    assert margin(out, "SDRAM read capture setup (clk edge 4 after the read)") == (0.94, "met")
    assert margin(out, "SDRAM read capture hold") == (1.73, "met")
    assert margin(out, "SDRAM data buffers on before the first write word")[1] == "met"
    assert margin(out, "Bridge input hold (RXF#, data)") == (0.47, "met")
    assert margin(out, "Bridge RD#, WR#, OE# and data setup (oreg registers)")[1] == "met"
    assert "Trigger output delay 12.09 ns" in out
    # the TXE# hold has no routed figure, so that check fails on every report
    assert margin(out, "Bridge TXE# hold (no routed shortest path, bound without routing)")[1] == "missed"
    assert result.returncode == 1
    assert "1 of 17 checks missed" in result.stderr
    assert (tmp_path / "io_timing.rst").read_text().startswith("Assumed figures")


def test_phase_and_enable_come_from_the_netlist(tmp_path):
    result = run(tmp_path, report(), netlist(forward_phase=10, copy=False))
    assert "SDRAM forwarded clock edge 2.67 ns after the launching edge" in result.stdout
    assert margin(result.stdout, "SDRAM data buffers on before the first write word")[1] == "missed"
    assert margin(result.stdout, "SDRAM read capture hold") == (0.40, "met")


def test_short_pad_route_misses_the_bridge_hold(tmp_path):
    result = run(tmp_path, report(pad_to_flop=0.8))
    assert margin(result.stdout, "Bridge input hold (RXF#, data)") == (-1.73, "missed")
    assert "2 of 17 checks missed" in result.stderr


def test_report_without_net_timings_fails(tmp_path):
    data = report()
    del data["detailed_net_timings"]
    result = run(tmp_path, data)
    assert result.returncode == 1
    assert "has no detailed_net_timings section" in result.stderr
    assert result.stdout == ""


def test_unparsed_entry_fails(tmp_path):
    data = report()
    data["detailed_net_timings"][3]["endpoints"][0]["delay"] = ["late"]
    result = run(tmp_path, data)
    assert result.returncode == 1
    assert "unparsed entry 3 of detailed_net_timings" in result.stderr


def test_missing_pin_fails(tmp_path):
    result = run(tmp_path, report(skip=("usb_rxf_n",)))
    assert result.returncode == 1
    assert "no routed capture of input usb_rxf_n" in result.stderr


DATA_HOLD = "Bridge RXF# and data hold (i/o cell registers behind the input delay)"
DATA_SETUP = "Bridge RXF# and data setup (i/o cell registers behind the input delay)"
TXE_HOLD = "Bridge TXE# hold (i/o cell registers behind the input delay)"
TXE_SETUP = "Bridge TXE# setup (i/o cell registers behind the input delay)"


def test_delayed_capture_times_every_input_and_txe_hold(tmp_path):
    result = run(tmp_path, report(delayed=True), netlist(delay_steps=127))
    out = result.stdout
    # 127 steps of 20 to 30 ps against a clock network of 0.6 to 2.1 ns
    assert margin(out, DATA_SETUP) == (3.29, "met")
    assert margin(out, DATA_HOLD) == (-0.07, "missed")
    assert margin(out, TXE_SETUP) == (3.29, "met")
    assert margin(out, TXE_HOLD) == (-0.07, "missed")
    assert "input delay of 127 steps, least" in out
    assert "routed netlist test run, DEL_VALUE 127 of usb_txe_n, and the assumed step" in out
    assert "   * - ``usb_txe_n``\n     - 127\n     - +3.29\n     - -0.07" in out
    assert "no shortest path" not in out
    assert "2 of 17 checks missed" in result.stderr


def test_worst_pin_sets_the_budget(tmp_path):
    result = run(tmp_path, report(delayed=True), netlist(delay_steps={"*": 127, "usb_data[5]": 59}))
    assert margin(result.stdout, DATA_HOLD) == (-1.43, "missed")
    assert margin(result.stdout, DATA_SETUP) == (3.29, "met")
    assert margin(result.stdout, TXE_HOLD) == (-0.07, "missed")
    assert "DEL_VALUE 59 of usb_data[5]" in result.stdout


def test_only_usb_leaves_out_the_other_interfaces(tmp_path):
    data = report(delayed=True)
    data["detailed_net_timings"] = [n for n in data["detailed_net_timings"] if "usb" in n["net"] or "usb" in n["driver"]]
    result = run(tmp_path, data, netlist(delay_steps=127), extra=["--only", "usb"])
    assert margin(result.stdout, TXE_HOLD) == (-0.07, "missed")
    assert "SDRAM read capture hold" not in result.stdout
    assert "Trigger output delay" not in result.stdout
    assert "2 of 7 checks missed" in result.stderr


def test_input_into_the_fabric_before_its_register_fails(tmp_path):
    result = run(tmp_path, report(delayed=True), netlist(delay_steps=127, through_fabric=("usb_txe_n",)))
    assert result.returncode == 1
    assert "the pad of usb_txe_n reaches bridge.usb_txe_n_user_LUT4_Z B ahead of its i/o cell register" in result.stderr
    assert result.stdout == ""


def test_missing_delay_value_fails(tmp_path):
    result = run(tmp_path, report(delayed=True), netlist(delay_steps={"*": 127, "usb_rxf_n": None}))
    assert result.returncode == 1
    assert "no DELAY.DEL_VALUE on the i/o cell of usb_rxf_n" in result.stderr


def test_missing_delay_line_fails(tmp_path):
    result = run(tmp_path, report(delayed=True, skip=("usb_txe_n",)), netlist(delay_steps=127))
    assert result.returncode == 1
    assert "no routed input delay of usb_txe_n in the report" in result.stderr


TXE_FABRIC_SETUP = "Bridge TXE# setup (through the write logic, no input register)"
TXE_FABRIC_HOLD = "Bridge TXE# hold (through the write logic, no input register)"


def txe_routes(tmp_path, to_pin=2.0, to_flop=0.118, end_kind="SIOLOGIC"):
    routes = {"pin": "usb_txe_n", "nets": [
        {"net": "bridge.txe_level", "driver": "usb_txe_n$tr_io$IOL", "port": "INDD",
         "users": [{"cell": "bridge.txe_LUT4_Z", "port": "C", "type": "TRELLIS_COMB", "delay": 1.0}]},
        {"net": "bridge.wr_next", "driver": "bridge.txe_LUT4_Z", "port": "F",
         "users": [{"cell": "usb_wr_n$tr_io$IOL", "port": "TXDATA0", "type": end_kind, "delay": to_pin},
                   {"cell": "bridge.wr_held_TRELLIS_FF_Q", "port": "DI", "type": "TRELLIS_FF", "delay": to_flop}]}]}
    path = tmp_path / "txe_routes.json"
    path.write_text(json.dumps(routes))
    return ["--txe-routes", str(path)]


def test_unregistered_txe_is_timed_through_the_write_logic(tmp_path):
    result = run(tmp_path, report(delayed=True, skip=("usb_txe_n",)), netlist(delay_steps=100, txe_unregistered=True),
                 extra=txe_routes(tmp_path))
    out = result.stdout
    # 100 steps of 20 to 30 ps, one LUT, the longest route to an output register, the shortest to a flip-flop
    assert margin(out, TXE_FABRIC_SETUP) == (1.72, "met")
    assert margin(out, TXE_FABRIC_HOLD) == (0.69, "met")
    assert "delay to usb_wr_n$tr_io$IOL TXDATA0 through 1 LUTs, most" in out
    assert "delay to bridge.wr_held_TRELLIS_FF_Q DI, least" in out
    assert "   * - ``usb_txe_n``\n     - 100\n     - +1.72\n     - +0.69" in out
    assert "1 of 17 checks missed" in result.stderr


def test_short_txe_delay_and_long_route_miss(tmp_path):
    result = run(tmp_path, report(delayed=True, skip=("usb_txe_n",)), netlist(delay_steps=40, txe_unregistered=True),
                 extra=txe_routes(tmp_path, to_pin=6.8))
    assert margin(result.stdout, TXE_FABRIC_HOLD) == (-0.51, "missed")
    assert margin(result.stdout, TXE_FABRIC_SETUP) == (-1.28, "missed")
    assert "3 of 17 checks missed" in result.stderr


def test_unregistered_txe_without_routes_fails(tmp_path):
    result = run(tmp_path, report(delayed=True, skip=("usb_txe_n",)), netlist(delay_steps=100, txe_unregistered=True))
    assert result.returncode == 1
    assert "usb_txe_n drives the fabric unregistered, and its routed delays need --txe-routes" in result.stderr
    assert result.stdout == ""


def test_txe_into_an_unknown_cell_fails(tmp_path):
    result = run(tmp_path, report(delayed=True, skip=("usb_txe_n",)), netlist(delay_steps=100, txe_unregistered=True),
                 extra=txe_routes(tmp_path, end_kind="DP16KD"))
    assert result.returncode == 1
    assert "TXE# reaches DP16KD usb_wr_n$tr_io$IOL TXDATA0, which the budget does not cover" in result.stderr


def test_txe_around_its_delay_fails(tmp_path):
    result = run(tmp_path, report(delayed=True, skip=("usb_txe_n",)),
                 netlist(delay_steps=100, txe_unregistered=True, through_fabric=("usb_txe_n",)),
                 extra=txe_routes(tmp_path))
    assert result.returncode == 1
    assert "the pad of usb_txe_n reaches bridge.txe_bypass_LUT4_Z A besides its input delay" in result.stderr


DATA_FABRIC_SETUP = "Bridge RXF# and data setup (fabric flip-flops behind the input delay)"
DATA_FABRIC_HOLD = "Bridge RXF# and data hold (fabric flip-flops behind the input delay)"


def input_routes(tmp_path, to_flop=0.5, each=None, skip=()):
    """Routes of TXE# as in txe_routes() and of RXF# and the data straight into their flip-flops."""
    txe_routes(tmp_path)
    routes = json.loads((tmp_path / "txe_routes.json").read_text())
    for pin in USB_INPUTS:
        if pin in skip:
            continue
        delay = (each or {}).get(pin, to_flop)
        routes["nets"].append({"net": f"bridge.{pin}_delayed", "driver": f"{pin}$tr_io$IOL", "port": "INDD",
                               "users": [{"cell": f"bridge.{pin}_sampled_TRELLIS_FF_Q", "port": "M",
                                          "type": "TRELLIS_FF", "delay": delay}]})
    (tmp_path / "txe_routes.json").write_text(json.dumps(routes))
    return ["--txe-routes", str(tmp_path / "txe_routes.json")]


def fabric_inputs(delay_steps=127):
    return netlist(delay_steps=delay_steps, txe_unregistered=True, inputs_unregistered=True)


def test_delayed_inputs_into_fabric_flip_flops_are_timed_with_their_routes(tmp_path):
    result = run(tmp_path, report(delayed=True, skip=DELAYED_INPUTS), fabric_inputs(), extra=input_routes(tmp_path))
    out = result.stdout
    # 127 steps of 20 to 30 ps and a 0.5 ns route against a clock network of 0.6 to 2.1 ns:
    # setup 16.67 - 9.00 - 0.05 - 3.81 - 0.50 - 0.00 + 0.60 - 0.20, hold 0.00 - 0.05 + 2.54 + 0.50 - 0.23 - 2.10 - 0.20
    assert margin(out, DATA_FABRIC_SETUP) == (3.71, "met")
    assert margin(out, DATA_FABRIC_HOLD) == (0.46, "met")
    assert "delay to bridge.usb_rxf_n_sampled_TRELLIS_FF_Q M, least" in out
    assert "   * - ``usb_data[7]``\n     - 127\n" in out
    assert "i/o cell registers behind the input delay" not in out
    assert result.returncode == 0 and result.stderr == ""


def test_shortest_input_route_sets_the_hold(tmp_path):
    result = run(tmp_path, report(delayed=True, skip=DELAYED_INPUTS), fabric_inputs(),
                 extra=input_routes(tmp_path, each={"usb_data[2]": 0.01}))
    hold, hold_result = margin(result.stdout, DATA_FABRIC_HOLD)
    assert hold_result == "missed" and hold < 0
    assert "delay to bridge.usb_data[2]_sampled_TRELLIS_FF_Q M, least" in result.stdout
    assert "1 of 17 checks missed" in result.stderr


def test_delayed_input_without_its_route_fails(tmp_path):
    result = run(tmp_path, report(delayed=True, skip=DELAYED_INPUTS), fabric_inputs(),
                 extra=input_routes(tmp_path, skip=("usb_data[3]",)))
    assert result.returncode == 1
    assert "the RXF# and data routes start nowhere at the input delay of usb_data[3]" in result.stderr
    assert result.stdout == ""


def test_delayed_inputs_without_routes_fail(tmp_path):
    result = run(tmp_path, report(delayed=True, skip=DELAYED_INPUTS), fabric_inputs())
    assert result.returncode == 1
    assert "usb_rxf_n drives the fabric unregistered, and its routed delays need --txe-routes" in result.stderr
