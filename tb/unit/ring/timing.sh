#!/bin/sh
# out-of-context timing of the ring without its I/O cells, which nextpnr
# cannot place out of context; the clocks are constrained in pre-pack
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/sdram/timing
seed=${1:-1}
mkdir -p "$out"
cd "$out"

yosys -q -l yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
  read_slang $root/rtl/saltation_pkg.sv $root/rtl/common/sync_bit.sv $root/rtl/common/reset_sync.sv $root/rtl/common/reset_copy.sv \
    $root/rtl/common/word_handshake.sv $root/rtl/common/async_fifo.sv $root/rtl/ring/ring_crossing.sv \
    $root/rtl/ring/ring_writer.sv $root/rtl/ring/ring_readout.sv $root/rtl/ring/sdram_controller.sv \
    $root/rtl/ring/sdram_ring_core.sv --top sdram_ring_core; \
  hierarchy -top sdram_ring_core; synth_ecp5 -nowidelut -top sdram_ring_core -json core.json; \
  tee -o utilization.txt stat"

cat > clocks.py <<'PY'
ctx.addClock("clk_sdram", 167)
ctx.addClock("clk_match", 100)
ctx.addClock("clk_usb", 80)
PY

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --threads 1 \
  --seed "$seed" --pre-pack clocks.py --json core.json --report report_seed$seed.json \
  --log nextpnr_seed$seed.log > /dev/null 2>&1 || true
grep -E "Max frequency for clock" nextpnr_seed$seed.log | tail -n 3
