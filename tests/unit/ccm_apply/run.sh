#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/rtl-apply/unit}
seed=${SEED:-1}
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

python3 "$root/tests/unit/ccm_apply/gen_vectors.py" --seed "$seed" "$out/vectors.txt"

verilator --binary --timing --timescale 1ns/1ps -j 4 --assert --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
  -DFUNCTIONAL --top-module tb_ccm_apply -Mdir "$out/obj" -o tb_ccm_apply \
  "$rtl/ccm_pkg.sv" "$rtl/ccm_clock_gate.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$rtl/ccm_sram_256x48.sv" "$rtl/ccm_sram_256x64.sv" \
  "$rtl/ccm_smoother.sv" "$rtl/ccm_apply_lane.sv" "$rtl/ccm_apply_coef.sv" \
  "$rtl/ccm_apply_skid.sv" "$rtl/ccm_apply.sv" \
  "$root/tests/unit/ccm_apply/tb_ccm_apply.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/tb_ccm_apply" +vectors="$out/vectors.txt" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed"
