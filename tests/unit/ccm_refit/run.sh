#!/bin/sh
# Usage: run.sh [BUILD_FOLDER]
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${1:-$root/build/rtl-refit/unit}
rtl=${RTL_DIR:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

finish() {
  echo "refit unit test $1"
  [ "$1" = passed ]
  exit
}

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "$tool not found"; finish failed; }
done
[ -n "$PDK_ROOT" ] && [ -d "$sram" ] || { echo "no SRAM models under PDK_ROOT"; finish failed; }

# The design's files in the design description's order, taken from RTL_DIR.
sources=$(python3 -c "import json, sys; print(' '.join(sys.argv[2] + '/' + f.split('/', 1)[1]
  for f in json.load(open(sys.argv[1]))['files']))" "$root/design.json" "$rtl") || finish failed
for file in $sources; do
  [ -f "$file" ] || { echo "missing $file"; finish failed; }
done

# STIMULUS
python3 "$here/gen_refit.py" --terms 2 3 4 --out "$out" > "$out/gen.log" 2>&1 || {
  cat "$out/gen.log"
  finish failed
}

# BUILDS AND RUNS
status=passed
for terms in 2 3 4; do
  verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --x-initial unique --x-assign unique -DFUNCTIONAL -GTERMS="$terms" \
    --top-module tb_ccm_refit -Mdir "$out/obj_t$terms" -o tb \
    "$root/tb/cells/sg13g2_slgcp_1.sv" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    $sources "$here/tb_ccm_refit.sv" > "$out/build_t$terms.log" 2>&1 || {
      tail -30 "$out/build_t$terms.log"
      status=failed
      continue
    }

  log="$out/run_t$terms.log"
  "$out/obj_t$terms/tb" +pixels="$out/pixels.hex" +config="$out/config.hex" +expected="$out/expected_t$terms.hex" \
    +conflict="$out/conflict_t$terms.hex" +verilator+rand+reset+2 +verilator+seed+1 > "$log" 2>&1
  code=$?
  grep -E "^(refit|conflict|TRIAL|ERROR|NOTE|TERMS)" "$log" | head -80
  figure="^refit TERMS $terms: last grid write at R \+ [0-9]+, first swapping start of frame at R \+ [0-9]+$"
  line_figure="^refit TERMS $terms at line 1: .* last grid write at Q \+ [0-9]+$"
  conflict_figure="^conflict TERMS $terms: last grid write at R \+ [0-9]+, first swapping start of frame at R \+ [0-9]+$"
  if [ "$code" -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q -E "^BENCH FAIL|^ERROR|%Error" "$log" \
     || ! grep -q -E "$figure" "$log" || ! grep -q -E "$line_figure" "$log" || ! grep -q -E "$conflict_figure" "$log"; then
    tail -5 "$log"
    echo "TERMS $terms failed (bench exit code $code), log in $log"
    status=failed
  fi
done
finish $status
