#!/bin/sh
# builds and runs the bridge bench under build/bridge with three seeds, then two copies of
# usb_fifo_port that must fail it: one without the retry, and one that decides on TXE# a cycle late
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
    grep -E "^(FAIL|RESULT|cases|bytes|writes)" "$out/normal_$seed.log" | head -n 20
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

# a changed copy of usb_fifo_port, without the port's own assertion so that the bench has to find
# the fault
variant() {
  name=$1; what=$2; edit=$3
  perl -0pe "$edit" rtl/top/usb_fifo_port.sv > "$out/usb_fifo_port_$name.edit.sv"
  perl -0pe 's/assert \(bytes_loaded ==[^;]*;/;/' "$out/usb_fifo_port_$name.edit.sv" > "$out/usb_fifo_port_$name.sv"
  if cmp -s rtl/top/usb_fifo_port.sv "$out/usb_fifo_port_$name.edit.sv"; then
    echo "TEST FAIL tb_bridge $name: the variant did not change usb_fifo_port"; status=1
  elif cmp -s "$out/usb_fifo_port_$name.edit.sv" "$out/usb_fifo_port_$name.sv"; then
    echo "TEST FAIL tb_bridge $name: the port's assertion was not found"; status=1
  elif build "$name" "$out/usb_fifo_port_$name.sv"; then
    must_fail "$name" "$what"
  else
    status=1
  fi
}

# a refused byte is dropped instead of sent again
variant no_retry "without the retry" 's/assign owed         = [^;]*;/assign owed         = 1\x27b0;/'

# the write is decided on TXE# of the cycle before, as from a register ahead of the logic
variant late_txe "with TXE# a cycle late" \
  's/assign txe_level *= txe_n;/logic txe_last = 1\x27b1;\n  always_ff \@(posedge clk) txe_last <= txe_n;\n  assign txe_level = txe_last;/'
exit $status
