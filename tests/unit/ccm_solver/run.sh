#!/bin/sh
# Usage: run.sh [BUILD_FOLDER] [SEED]
set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/rtl-solver/unit}
seed=${2:-1}
mkdir -p "$out"

for terms in 2 3 4; do
  python3 "$here/gen_vectors.py" --terms "$terms" --seed "$seed" --refits 8 --out "$out/vectors_t$terms.txt"
  python3 "$here/gen_vectors.py" --terms "$terms" --seed "$seed" --refits 1 --out "$out/budget_t$terms.txt" > /dev/null

  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal \
    --x-initial unique --x-assign unique -GTERMS="$terms" \
    --top-module tb_ccm_solver -Mdir "$out/obj_t$terms" -o tb \
    "$root/rtl/ccm_pkg.sv" "$root/rtl/ccm_solver_pkg.sv" "$root/rtl/ccm_multiplier.sv" "$root/rtl/ccm_divider.sv" \
    "$root/rtl/ccm_solver_program.sv" "$root/rtl/ccm_solver_datapath.sv" "$root/rtl/ccm_solver.sv" \
    "$root/rtl/ccm_clock_gate.sv" "$root/tb/cells/sg13g2_slgcp_1.sv" \
    "$here/tb_ccm_solver.sv" > "$out/build_t$terms.log" 2>&1 || { cat "$out/build_t$terms.log"; exit 1; }

  for run in vectors budget; do
    extra=""
    [ "$run" = budget ] && extra="+budget"
    "$out/obj_t$terms/tb" +vectors="$out/${run}_t$terms.txt" $extra +verilator+rand+reset+2 \
      +verilator+seed+"$seed" > "$out/run_${run}_t$terms.log" 2>&1 || true
    grep -E "^TERMS|^ERROR" "$out/run_${run}_t$terms.log" | head -20
    if ! grep -q "^BENCH PASS" "$out/run_${run}_t$terms.log" || grep -q -E "^BENCH FAIL|%Error" "$out/run_${run}_t$terms.log"; then
      tail -20 "$out/run_${run}_t$terms.log"
      exit 1
    fi
  done
done
echo "solver unit test passed"
