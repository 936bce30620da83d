#!/bin/sh
# Usage: run.sh [BUILD_FOLDER] [SEED]
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/rtl-stats/unit}
seed=${2:-1}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

for terms in 3 4; do
  python3 "$here/gen_vectors.py" --terms "$terms" --seed "$seed" --out "$out/vectors_t$terms.txt"

  # Memories and registers start at random values, so a bank that is read before it is written shows.
  verilator --binary --timing --assert -j 4 \
    --x-initial unique --x-assign unique -DFUNCTIONAL -GTERMS="$terms" \
    --top-module tb_ccm_stats -Mdir "$out/obj_t$terms" -o tb \
    "$root/rtl/ccm_pkg.sv" "$root/rtl/ccm_stats_product.sv" "$root/rtl/ccm_stats.sv" \
    "$root/rtl/ccm_sram_256x64.sv" "$root/rtl/ccm_clock_gate.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$here/tb_ccm_stats.sv" > "$out/build_t$terms.log" 2>&1 || { cat "$out/build_t$terms.log"; exit 1; }

  "$out/obj_t$terms/tb" +vectors="$out/vectors_t$terms.txt" +verilator+rand+reset+2 +verilator+seed+"$seed" \
    > "$out/run_t$terms.log" 2>&1 || { tail -40 "$out/run_t$terms.log"; exit 1; }
  grep -E "^TERMS|^end-of-frame|^PASS" "$out/run_t$terms.log"
done
