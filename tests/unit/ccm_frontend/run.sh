#!/bin/sh
set -e
repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$repo/build/rtl-top/frontend}
seed=${SEED:-1}
mkdir -p "$out"

python3 "$repo/tests/unit/ccm_frontend/gen_frontend.py" --out "$out/vectors" --seed "$seed"

verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal \
  --top-module tb_ccm_frontend --Mdir "$out/obj" -o tb_ccm_frontend \
  "$repo/rtl/ccm_pkg.sv" \
  "$repo/tb/cells/sg13g2_slgcp_1.sv" \
  "$repo/rtl/ccm_clock_gate.sv" \
  "$repo/rtl/ccm_reset_sync.sv" \
  "$repo/rtl/ccm_frontend_divider.sv" \
  "$repo/rtl/ccm_frontend.sv" \
  "$repo/tests/unit/ccm_frontend/tb_ccm_frontend.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
grep -i "%Warning" "$out/build.log" || true

"$out/obj/tb_ccm_frontend" +vectors="$out/vectors" +verilator+seed+"$seed"
