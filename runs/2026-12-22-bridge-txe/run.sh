#!/bin/sh
# usb_fifo_port alone on the real bridge pins with TXE# unregistered: synthesis, place and route with the
# flags of make pnr, the routed TXE# delays, the bitstream, and the bridge budgets, under build/bridge_txe
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
top=runs/2026-12-22-bridge/bridge_pins_top.sv
seed=${SEED:-1}
out=$root/build/bridge_txe/seed$seed
mkdir -p "$out"
cd "$root"

grep -E '^(FREQUENCY PORT|LOCATE COMP|IOBUF PORT) "usb_' constraints/saltation_pa.lpf > "$out/bridge_pins.lpf"

yosys -q -l "$out/yosys.log" -p "read_slang --empty-blackboxes -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v \
  rtl/saltation_pkg.sv rtl/common/ecp5_cells.sv rtl/top/usb_fifo_port.sv $top --top bridge_pins_top; \
  hierarchy -top bridge_pins_top; synth_ecp5 -nowidelut -top bridge_pins_top -json $out/mapped.json"

TXE_ROUTES=$out/txe_routes.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --router router1 \
  --seed "$seed" --json "$out/mapped.json" --lpf "$out/bridge_pins.lpf" --write "$out/routed.json" \
  --textcfg "$out/bridge_pins.config" --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log" \
  --post-route "$root/scripts/txe_routes.py"

ecppack --input "$out/bridge_pins.config" --bit "$out/bridge_pins.bit"

python3 scripts/io_timing.py "$out/report.json" "$out/routed.json" --only usb --txe-routes "$out/txe_routes.json" \
  --run "bridge pins alone, seed $seed" --output "$out/io_timing.rst"
