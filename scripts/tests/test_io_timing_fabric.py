import json

from test_io_timing import (DATA_FABRIC_HOLD, DATA_FABRIC_SETUP, DELAYED_INPUTS, fabric_inputs, input_routes, margin,
                            report, run)


def fabric_run(tmp_path, netlist_data=None, edit=None, **routes):
    extra = input_routes(tmp_path, **routes)
    if edit:
        path = tmp_path / "txe_routes.json"
        data = json.loads(path.read_text())
        edit(data["nets"])
        path.write_text(json.dumps(data))
    return run(tmp_path, report(delayed=True, skip=DELAYED_INPUTS), netlist_data or fabric_inputs(), extra=extra)


def route_of(nets, pin):
    return next(net for net in nets if net["driver"] == f"{pin}$tr_io$IOL")


def cells_of(netlist_data):
    return netlist_data["modules"]["top"]["cells"]


def lut(source, output):
    return {"type": "TRELLIS_COMB", "parameters": {}, "attributes": {},
            "port_directions": {"F": "output", "A": "input", "B": "input", "C": "input", "D": "input"},
            "connections": {"F": [output], "A": source, "B": [], "C": [], "D": []}}


# the delay at its least plus the route must reach 2.58 ns (clock network 2.10, trace skew 0.20, DI hold 0.23,
# pad buffer spread 0.05), and at its most plus the route and the setup stay within 8.02 ns
# (16.67 - 9.00 - 0.20 - 0.05 + 0.60). 127 steps of 25 ps, 20 % either way, give 2.54 to 3.81 ns.
def test_route_just_above_the_hold_bound_meets(tmp_path):
    result = fabric_run(tmp_path, to_flop=0.05)
    # 2.54 + 0.05 - 2.58
    assert margin(result.stdout, DATA_FABRIC_HOLD) == (0.01, "met")
    assert result.returncode == 0


def test_route_just_below_the_hold_bound_misses(tmp_path):
    result = fabric_run(tmp_path, each={"usb_data[6]": 0.03})
    # 2.54 + 0.03 - 2.58
    assert margin(result.stdout, DATA_FABRIC_HOLD) == (-0.01, "missed")
    assert "1 of 17 checks missed" in result.stderr


def test_route_just_inside_the_setup_bound_meets(tmp_path):
    result = fabric_run(tmp_path, each={"usb_rxf_n": 4.20})
    # 8.02 - 3.81 - 4.20 - 0.00
    assert margin(result.stdout, DATA_FABRIC_SETUP) == (0.01, "met")
    assert result.returncode == 0


def test_route_just_outside_the_setup_bound_misses(tmp_path):
    result = fabric_run(tmp_path, each={"usb_rxf_n": 4.22})
    # 8.02 - 3.81 - 4.22 - 0.00
    assert margin(result.stdout, DATA_FABRIC_SETUP) == (-0.01, "missed")
    assert "1 of 17 checks missed" in result.stderr


def test_fewer_steps_miss_hold_on_a_short_route(tmp_path):
    fewer = fabric_inputs(delay_steps={"*": 127, "usb_data[5]": 100})
    result = fabric_run(tmp_path, fewer, to_flop=0.5)
    # 100 steps give 2.00 ns at least, so the route must reach 0.58 ns: 2.00 + 0.50 - 2.58
    assert margin(result.stdout, DATA_FABRIC_HOLD) == (-0.08, "missed")
    assert "DEL_VALUE 100 of usb_data[5]" in result.stdout

    result = fabric_run(tmp_path, fewer, to_flop=0.6)
    # 2.00 + 0.60 - 2.58
    assert margin(result.stdout, DATA_FABRIC_HOLD) == (0.02, "met")


def through_lut(tmp_path, to_lut, to_flop):
    netlist_data = fabric_inputs()
    cells = cells_of(netlist_data)
    flop = cells["bridge.usb_data[4]_sampled_TRELLIS_FF_Q"]
    delayed = flop["connections"].pop("M")
    flop["port_directions"] = {"Q": "output", "DI": "input"}
    flop["connections"]["DI"] = [50000]
    cells["bridge.usb_data[4]_invert_LUT4_Z"] = lut(delayed, 50000)

    def edit(nets):
        route_of(nets, "usb_data[4]")["users"] = [
            {"cell": "bridge.usb_data[4]_invert_LUT4_Z", "port": "A", "type": "TRELLIS_COMB", "delay": to_lut}]
        nets.append({"net": "bridge.usb_data[4]_inverted", "driver": "bridge.usb_data[4]_invert_LUT4_Z", "port": "F",
                     "users": [{"cell": "bridge.usb_data[4]_sampled_TRELLIS_FF_Q", "port": "DI",
                                "type": "TRELLIS_FF", "delay": to_flop}]})

    return fabric_run(tmp_path, netlist_data, edit)


# these routes are timed as for TXE#, so a LUT counts with its database arc (SLOGICB A0 to F0, 0.15 to 0.18 ns)
def test_lut_ahead_of_the_flip_flop_counts_in_hold(tmp_path):
    result = through_lut(tmp_path, 0.01, 0.01)
    # 2.54 + 0.02 + 0.15 - 2.58, where the route alone would miss by 0.02
    assert margin(result.stdout, DATA_FABRIC_HOLD) == (0.13, "met")


def test_lut_ahead_of_the_flip_flop_counts_in_setup(tmp_path):
    result = through_lut(tmp_path, 4.0, 0.1)
    # 8.02 - 3.81 - 4.10 - 0.18 - 0.00, where the route alone would meet by 0.11
    assert margin(result.stdout, DATA_FABRIC_SETUP) == (-0.07, "missed")


def test_delayed_pin_missing_from_the_routes_fails(tmp_path):
    result = fabric_run(tmp_path, skip=("usb_rxf_n",))
    assert result.returncode != 0
    assert "usb_rxf_n" in result.stderr


def test_route_into_a_block_ram_fails(tmp_path):
    netlist_data = fabric_inputs()
    cells = cells_of(netlist_data)
    flop = cells.pop("bridge.usb_data[6]_sampled_TRELLIS_FF_Q")
    cells["bridge.readout_ram_DP16KD"] = {"type": "DP16KD", "parameters": {}, "attributes": {},
                                          "port_directions": {"DIA0": "input"},
                                          "connections": {"DIA0": flop["connections"]["M"]}}

    def edit(nets):
        route_of(nets, "usb_data[6]")["users"] = [
            {"cell": "bridge.readout_ram_DP16KD", "port": "DIA0", "type": "DP16KD", "delay": 0.8}]

    result = fabric_run(tmp_path, netlist_data, edit)
    assert result.returncode != 0
    assert "bridge.readout_ram_DP16KD" in result.stderr


def test_pad_into_the_fabric_besides_its_delay_fails(tmp_path):
    netlist_data = fabric_inputs()
    cells = cells_of(netlist_data)
    cells["bridge.data_direct_LUT4_Z"] = lut(cells["usb_data[1]$tr_io"]["connections"]["O"], 50001)
    result = fabric_run(tmp_path, netlist_data)
    assert result.returncode != 0
    assert "usb_data[1]" in result.stderr or "bridge.data_direct_LUT4_Z" in result.stderr
