#!/bin/sh
# builds and runs the lane unit testbenches under build/lanes/sim
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/lanes/sim
mkdir -p "$out"
cd "$root"
# LANE_STUBS=dir builds against stand-in uart and can decoders instead of the ones in rtl/lane
# TB_FLAGS adds verilator flags to the builds of the plain list, such as -G parameter values
stubs=${LANE_STUBS:-}
rtl="rtl/saltation_pkg.sv rtl/common/sync_bit.sv rtl/common/reset_copy.sv rtl/common/word_handshake.sv rtl/common/async_fifo.sv
     rtl/lane/spi_decoder.sv rtl/lane/i2c_decoder.sv rtl/lane/parallel_decoder.sv rtl/lane/trigger_input.sv
     rtl/lane/source_queue.sv rtl/lane/source_config.sv rtl/lane/probe_front.sv rtl/lane/timestamp_sync.sv
     rtl/lane/serial_lane.sv rtl/lane/capture_sources.sv"
if [ -n "$stubs" ]; then
  rtl="$rtl $stubs/uart_decoder.sv $stubs/can_fd_decoder.sv"
else
  rtl="$rtl rtl/lane/uart_decoder.sv $(ls rtl/lane/can_*.sv)"
fi

status=0
build() {
  name=$1; shift
  verilator --binary --timing --timescale 1ns/1ps -O2 -Wno-fatal -Wno-lint -Wno-style --assert -j ${JOBS:-2} \
    --top-module "$name" -Itb/unit/lanes -Mdir "$out/$name$suffix" "$@" $rtl tb/unit/lanes/$name.sv \
    > "$out/$name$suffix.build.log" 2>&1 || { echo "BUILD FAIL $name$suffix"; status=1; return 1; }
}
run() {
  name=$1
  "$out/$name$suffix/V$name" > "$out/$name$suffix.log" 2>&1
  rc=$?
  grep -E "^(pass|silent|FAIL|RESULT)" "$out/$name$suffix.log"
  return $rc
}

for t in $(echo "${TESTS:-tb_spi tb_i2c tb_parallel tb_trigger tb_queue tb_capture tb_lin}" | sed "s/tb_lin_image//; s/tb_latency//; s/tb_four_state//; s/tb_i2c_model//"); do
  suffix=""
  build $t ${TB_FLAGS:-} && { run $t || { echo "TEST FAIL $t"; status=1; }; }
done

# the LIN cases with LIN built into lanes 8 to 11 alone, as in the image: those lanes decode, the rest stay silent
if [ -z "${TESTS:-}" ] || echo "$TESTS" | grep -q tb_lin_image; then
  suffix="_image"; build tb_lin -GLIN_MASK=3840 && { run tb_lin || { echo "TEST FAIL tb_lin image"; status=1; }; }
fi

# the latency check must pass on the normal path and fire on a path slowed by 14 cycles
if [ -z "${TESTS:-}" ] || echo "$TESTS" | grep -q tb_latency; then
  suffix="_normal"; build tb_latency -GEXTRA_DELAY=0 && { run tb_latency || { echo "TEST FAIL tb_latency normal"; status=1; }; }
  suffix="_slowed"; build tb_latency -GEXTRA_DELAY=14 && {
    if run tb_latency; then echo "TEST FAIL tb_latency slowed: the latency assertion did not fire"; status=1
    elif grep -q "ticks after the completing sample" "$out/tb_latency_slowed.log"; then echo "pass latency assertion fires on the slowed path"
    else echo "TEST FAIL tb_latency slowed: failed without the latency message"; status=1; fi; }
fi
# the capture bench must notice a rewrite that leaves its lane running, and a configuration
# word that changes between the request and the probe-side copy
if [ -z "${TESTS:-}" ] || echo "$TESTS" | grep -q tb_capture; then
  suffix="_no_restart"; build tb_capture +define+SKIP_REWRITE_STROBE && {
    if run tb_capture > /dev/null; then echo "TEST FAIL tb_capture no_restart: the missing restart went unnoticed"; status=1
    elif grep -q "FAIL source 1: unexpected record" "$out/tb_capture_no_restart.log"; then echo "pass capture bench fails when a rewrite does not restart the lane"
    else echo "TEST FAIL tb_capture no_restart: failed without the unexpected lane 1 records"; status=1; fi; }
  suffix="_changed"; build tb_capture +define+CHANGE_WHILE_BUSY && {
    if run tb_capture > /dev/null; then echo "TEST FAIL tb_capture changed: the capture assertion did not fire"; status=1
    elif grep -q "changed between request and capture" "$out/tb_capture_changed.log"; then echo "pass capture assertion fires on a word changed in flight"
    else echo "TEST FAIL tb_capture changed: failed without the capture message"; status=1; fi; }
fi
# the i2c decoder against the bit-exact model on random waveforms
if [ -z "${TESTS:-}" ] || echo "$TESTS" | grep -q tb_i2c_model; then
  suffix=""
  if ! make -C model BUILD="$root/build/model" > "$out/model.build.log" 2>&1; then
    echo "BUILD FAIL model"; status=1
  elif build tb_i2c_model; then
    python3 tb/unit/lanes/i2c_model.py --binary "$out/tb_i2c_model/Vtb_i2c_model" > "$out/tb_i2c_model.log" 2>&1 \
      || { echo "TEST FAIL tb_i2c_model"; status=1; }
    grep -E "^(FAIL|RESULT)|waveforms" "$out/tb_i2c_model.log" | tail -n 6
  fi
fi
# short four-state run in icarus
if [ -z "${TESTS:-}" ] || echo "$TESTS" | grep -q tb_four_state; then
  if iverilog -g2012 -Itb/unit/lanes -o "$out/tb_four_state.vvp" -s tb_four_state $rtl tb/unit/lanes/tb_four_state.sv \
       > "$out/tb_four_state.build.log" 2>&1; then
    vvp -n "$out/tb_four_state.vvp" > "$out/tb_four_state.log" 2>&1 || { echo "TEST FAIL tb_four_state"; status=1; }
    grep -E "^(pass|FAIL|RESULT)" "$out/tb_four_state.log"
  else
    echo "BUILD FAIL tb_four_state"; status=1
  fi
fi
exit $status
