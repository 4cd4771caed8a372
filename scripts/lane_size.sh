#!/bin/sh
# size of the serial lanes and their queues, from synthesis with the hierarchy kept and from pack
set -e
root=$(cd "$(dirname "$0")/.." && pwd)
rtl=$(cd "${1:-$root}" && pwd)
out=${2:-$root/build/lane_size}
mkdir -p "$out"
cd "$out"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
lane_files=$(grep -v '^#' "$rtl/rtl/sources.f" | grep -E 'saltation_pkg|rtl/common/|rtl/lane/' | sed "s|^|$rtl/|" | tr '\n' ' ')

# whole capture block, one module per lane and queue
yosys -q -l capture.log -p "read_slang --keep-hierarchy --empty-blackboxes -v $cells $lane_files --top capture_sources; \
  hierarchy -top capture_sources; synth_ecp5 -nowidelut -noflatten -top capture_sources; \
  tee -q -o capture_stat.txt stat"

# one lane and one queue alone, packed out of context
for top in serial_lane source_queue; do
  yosys -q -l $top.log -p "read_slang --empty-blackboxes -v $cells $lane_files --top $top; \
    hierarchy -top $top; synth_ecp5 -nowidelut -top $top -json $top.json; tee -q -o ${top}_stat.txt stat"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --pack-only --json $top.json \
    --log ${top}_pack.log > /dev/null 2>&1
done

python3 "$root/scripts/lane_size.py" capture_stat.txt serial_lane_pack.log source_queue_pack.log
