#!/bin/sh
set -e
repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$repo/build/rtl-top/crossing}
seed=${SEED:-1}
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal \
  --top-module tb_ccm_crossing --Mdir "$out/obj" -o tb_ccm_crossing \
  "$repo/rtl/ccm_reset_sync.sv" \
  "$repo/rtl/ccm_crossing.sv" \
  "$repo/tests/unit/ccm_crossing/tb_ccm_crossing.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
grep -i "%Warning" "$out/build.log" || true

"$out/obj/tb_ccm_crossing" +verilator+seed+"$seed"
