#!/bin/sh
# usb_fifo_port alone on the real bridge pins: synthesis, place and route with the flags of make pnr,
# the bitstream, and the bridge budgets of scripts/io_timing.py, under build/bridge_pins
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
here=runs/2026-12-22-bridge
out=$root/build/bridge_pins
seed=${SEED:-1}
mkdir -p "$out"
cd "$root"

grep -E '^(FREQUENCY PORT|LOCATE COMP|IOBUF PORT) "usb_' constraints/saltation_pa.lpf > "$out/bridge_pins.lpf"

yosys -q -l "$out/yosys.log" -p "read_slang --empty-blackboxes -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v \
  rtl/saltation_pkg.sv rtl/common/ecp5_cells.sv rtl/top/usb_fifo_port.sv $here/bridge_pins_top.sv --top bridge_pins_top; \
  hierarchy -top bridge_pins_top; synth_ecp5 -nowidelut -top bridge_pins_top -json $out/mapped.json"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer static --router router1 --seed "$seed" \
  --json "$out/mapped.json" --lpf "$out/bridge_pins.lpf" --write "$out/routed.json" --textcfg "$out/bridge_pins.config" \
  --report "$out/report.json" --detailed-timing-report --log "$out/nextpnr.log"

ecppack --input "$out/bridge_pins.config" --bit "$out/bridge_pins.bit"

python3 scripts/io_timing.py "$out/report.json" "$out/routed.json" --only usb \
  --run "bridge pins alone, seed $seed" --output "$out/io_timing.rst"
