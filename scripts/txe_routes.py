"""Run by nextpnr-ecp5 after routing (--post-route): writes the routed delay of every net from the
usb_txe_n i/o cell through the LUTs to the registers, which the timing report leaves out because the
input delay ahead of them has no timing arcs. The output file is $TXE_ROUTES."""
import json
import os

PIN = "usb_txe_n"


start = ctx.cells[f"{PIN}$tr_io$IOL"]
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

with open(os.environ.get("TXE_ROUTES", "txe_routes.json"), "w") as output:
    json.dump({"pin": PIN, "nets": nets}, output, indent=1)
