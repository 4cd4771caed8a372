"""Run by nextpnr-ecp5 after routing (--post-route): writes the routed delay of every net from the input
delay of a bridge input's i/o cell through any LUTs to the registers, which the timing report leaves
out because the delay has no timing arcs. It covers TXE#, which passes the write logic, and RXF# and
the data pins wherever their delay drives fabric flip-flops. The output file is $TXE_ROUTES."""
import json
import os

PINS = ["usb_txe_n", "usb_rxf_n"] + [f"usb_data[{i}]" for i in range(8)]


def delayed_nets(pin):
    """The nets from the pin's input delay onwards, or none when the delay drives nothing."""
    try:
        start = ctx.cells[f"{pin}$tr_io$IOL"]
    except (KeyError, IndexError):
        return []
    if "INDD" not in start.ports or start.ports["INDD"].net is None:
        return []
    pending = [(start.name, "INDD")]
    seen = set()
    nets = []
    while pending:
        cell_name, port = pending.pop()
        if (cell_name, port) in seen:
            continue
        seen.add((cell_name, port))
        net = ctx.cells[cell_name].ports[port].net
        if net is None:
            continue
        users = []
        for user in net.users:
            user_cell = user.cell
            users.append({"cell": user_cell.name, "port": user.port, "type": user_cell.type,
                          "delay": ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))})
            if user_cell.type == "TRELLIS_COMB":
                pending += [(user_cell.name, out) for out in ("F", "OFX") if out in user_cell.ports]
        nets.append({"net": net.name, "driver": cell_name, "port": port, "users": users})
    return nets


found = {pin: delayed_nets(pin) for pin in PINS}
with open(os.environ.get("TXE_ROUTES", "txe_routes.json"), "w") as output:
    json.dump({"pins": [pin for pin in PINS if found[pin]], "nets": [net for pin in PINS for net in found[pin]]},
              output, indent=1)
