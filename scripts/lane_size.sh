#!/bin/sh
# size of the serial lanes and their queues, each unit synthesized and packed alone,
# and the lanes in context with the hierarchy kept
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root}" && pwd)
out=${2:-$root/build/lane_size}
mkdir -p "$out"
cd "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
lane_files=$(grep -v '^#' "$rtl/rtl/sources.f" | grep -E 'saltation_pkg|rtl/common/|rtl/lane/' | sed "s|^|$rtl/|" | tr '\n' ' ')

# units that the lanes share, synthesized alone too
shared=$(sed -n 's/^module \(lin_[a-z_]*\).*/\1/p' "$rtl"/rtl/lane/*.sv | while read -r unit; do
  grep -q "^ *$unit " "$rtl/rtl/lane/capture_sources.sv" && echo "$unit"; done || true)

for top in serial_lane source_queue $shared; do
  yosys -q -l $top.log -p "read_slang --empty-blackboxes -v $cells $lane_files --top $top; \
    hierarchy -top $top; synth_ecp5 -nowidelut -top $top -json $top.json; tee -q -o ${top}_stat.txt stat"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json $top.json \
    --log ${top}_pack.log > /dev/null 2>&1
done

yosys -q -l capture.log -p "read_slang --keep-hierarchy --empty-blackboxes -v $cells $lane_files --top capture_sources; \
  hierarchy -top capture_sources; synth_ecp5 -nowidelut -noflatten -top capture_sources; \
  tee -q -o capture_stat.txt stat"

python3 "$root/scripts/lane_size.py" capture_stat.txt serial_lane source_queue $shared
