#!/bin/sh
# usage: tb/unit/engine/run.sh [plusargs...]
# RTL_DIR selects another copy of rtl/ and OUT_DIR the build directory.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/engine/sim}

mkdir -p "$out"
rm -rf "$out/obj"
verilator --timing -O2 --unroll-count 8 --cc --exe --main -Mdir "$out/obj" --top-module engine_tb \
  -Wno-fatal -Wno-UNUSEDPARAM -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-INITIALDLY -Wno-CMPCONST \
  -I"$root/tb/unit/engine" \
  "$rtl/saltation_pkg.sv" "$rtl/common/reset_copy.sv" "$rtl/match/engine_pkg.sv" "$rtl/match/match_engine.sv" \
  "$rtl/match/pattern_loader.sv" "$root/tb/unit/engine/engine_tb.sv" > "$out/verilator.log" 2>&1
make -s -C "$out/obj" -f Vengine_tb.mk -j 2 OPT_FAST=-O1 OPT_SLOW=-O0 > "$out/make.log" 2>&1

"$out/obj/Vengine_tb" "$@" | tee "$out/engine_tb.log"
grep -qx PASS "$out/engine_tb.log"
