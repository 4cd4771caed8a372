#!/bin/sh
# the input delay ahead of i/o cell input registers on the bridge pins, in each setting tried:
# synthesis, place and route, ecppack, and the DEL_VALUE that nextpnr wrote, under build/delay_probe
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
here=runs/2026-12-22-bridge
out=$root/build/delay_probe
rm -rf "$out"
mkdir -p "$out"
cd "$root"

grep -E '^(FREQUENCY PORT|LOCATE COMP|IOBUF PORT) "usb_(clk|data|rxf_n|txe_n|siwu_n)' constraints/saltation_pa.lpf > "$out/delay_probe.lpf"

probe() {
  name=$1; parameters=$2; extra=${3:-}
  echo "\`define DELAY_PARAMETERS $parameters" > "$out/$name.svh"
  yosys -q -l "$out/$name.yosys.log" -p "read_slang --single-unit --empty-blackboxes -D SYNTHESIS $extra \
    -v $(yosys-config --datdir)/ecp5/cells_bb.v rtl/common/ecp5_cells.sv $out/$name.svh $here/delay_probe.sv \
    --top delay_probe; synth_ecp5 -top delay_probe -json $out/$name.json" > /dev/null 2>&1
  synthesis=$?
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$name.json" --lpf "$out/delay_probe.lpf" \
    --textcfg "$out/$name.config" --log "$out/$name.nextpnr.log" > /dev/null 2>&1
  pnr=$?
  ecppack --input "$out/$name.config" --bit "$out/$name.bit" > "$out/$name.ecppack.log" 2>&1
  pack=$?
  values=$(grep -h "DELAY.DEL_VALUE" "$out/$name.config" 2>/dev/null | awk '{print $3}' | sort | uniq -c | tr -s ' ' | paste -sd, -)
  echo "$name: yosys $synthesis, nextpnr $pnr, ecppack $pack, DEL_VALUE [$values]"
  grep -h "^ERROR" "$out/$name.nextpnr.log" 2>/dev/null
}

probe user_127 '.DEL_MODE("USER_DEFINED"), .DEL_VALUE(127)'
probe user_110 '.DEL_MODE("USER_DEFINED"), .DEL_VALUE(110)'
probe delayf_127 '.DEL_MODE("USER_DEFINED"), .DEL_VALUE(127)' -DDYNAMIC
probe zerohold '.DEL_MODE("SCLK_ZEROHOLD")'
probe user_128 '.DEL_MODE("USER_DEFINED"), .DEL_VALUE(128)'
probe string_value '.DEL_MODE("USER_DEFINED"), .DEL_VALUE("DELAY80")'
probe bad_mode '.DEL_MODE("SCLK_ZEROHOLDX")'
