#!/bin/sh
# builds and runs the bridge bench under build/bridge with three seeds, then two versions that must
# fail: a copy of usb_fifo_port without its replay, and the bench with one-cycle TXE# pulses, which
# usb_fifo_port does not allow
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/bridge
mkdir -p "$out"
cd "$root"

build() {
  name=$1; port=$2; bench=${3:-tb/unit/bridge/tb_bridge.sv}
  verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style --assert -j ${JOBS:-2} \
    --top-module tb_bridge -Mdir "$out/$name" rtl/saltation_pkg.sv "$port" "$bench" \
    > "$out/$name.build.log" 2>&1 || { echo "BUILD FAIL $name"; tail -n 20 "$out/$name.build.log"; return 1; }
}

status=0
if build normal rtl/top/usb_fifo_port.sv; then
  for seed in 1 2 3; do
    "$out/normal/Vtb_bridge" +verilator+seed+$seed > "$out/normal_$seed.log" 2>&1
    echo "seed $seed"
    grep -E "^(FAIL|RESULT|cases|bytes)" "$out/normal_$seed.log" | head -n 20
    grep -q "^RESULT PASS" "$out/normal_$seed.log" || { echo "TEST FAIL tb_bridge seed $seed"; status=1; }
  done
else
  status=1
fi

# a version must fail with a byte mismatch
must_fail() {
  name=$1; what=$2
  "$out/$name/Vtb_bridge" +verilator+seed+1 > "$out/$name.log" 2>&1
  if grep -q "^RESULT PASS" "$out/$name.log"; then
    echo "TEST FAIL tb_bridge $name: the bench passed $what"; status=1
  elif grep -q "expected" "$out/$name.log"; then
    echo "pass bridge bench fails $what: $(grep -m1 '^FAIL' "$out/$name.log")"
  else
    echo "TEST FAIL tb_bridge $name: failed without a byte mismatch"; status=1
  fi
}

# a refused byte is dropped instead of sent again
perl -0pe 's/assign refused    = [^;]*;/assign refused    = 1\x27b0;/' rtl/top/usb_fifo_port.sv > "$out/usb_fifo_port_no_replay.sv"
if cmp -s rtl/top/usb_fifo_port.sv "$out/usb_fifo_port_no_replay.sv"; then
  echo "TEST FAIL tb_bridge no_replay: the variant did not change usb_fifo_port"; status=1
elif build no_replay "$out/usb_fifo_port_no_replay.sv"; then
  must_fail no_replay "without the replay"
else
  status=1
fi

# TXE# high for a single cycle
perl -0pe 's/txe_high_edges < 2/txe_high_edges < 1/' tb/unit/bridge/tb_bridge.sv > "$out/tb_bridge_short_txe.sv"
if cmp -s tb/unit/bridge/tb_bridge.sv "$out/tb_bridge_short_txe.sv"; then
  echo "TEST FAIL tb_bridge short_txe: the variant did not change the bench"; status=1
elif build short_txe rtl/top/usb_fifo_port.sv "$out/tb_bridge_short_txe.sv"; then
  must_fail short_txe "with one-cycle TXE# pulses"
else
  status=1
fi
exit $status
