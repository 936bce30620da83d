#!/bin/bash
# Continuous-integration steps; each one passes or fails on its own, and the last line counts them.
set -u

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/      /'
  fi
}

# A sign-off run passes when its verdict is PARTIAL or OPEN; FAIL and ERROR exit non-zero.
signoff_step() {
  signoff run signoff/ccm.toml "$@"
}

# MODEL AND UNIT TESTS
step model python3 model/ccm_model.py --selftest
for unit in tests/unit/*/; do
  name=$(basename "$unit")
  step "unit_$name" bash "$unit/run.sh" "$(pwd)/$out/unit/$name"
done

# SPEED GRADE
# The 150 MHz grade's design description follows design.json, and its configuration reads.
step grade_design python3 scripts/grade_design.py
step grade_design_selftest make grade-design-selftest
step grade_config signoff run signoff/ccm_150.toml --only lock,design -j 2 --out "$out/signoff_grade"

# RTL SIGN-OFF: LOCK, DESIGN, BENCH, COVERAGE AND MUTANTS
step signoff_function signoff_step --only lock,design,bench,coverage,mutants -j 8 --out "$out/signoff_function"

# FLOW THROUGH PLACEMENT, EQUIVALENCE, EARLY SIGN-OFF, FLOORPLAN TARGETS
step place make place FLOW_THREADS=8
step equiv make equiv FLOW_THREADS=8
step early make early FLOW_THREADS=8
step floorplan make checkfp
step floorplan_selftest make checkfp-selftest

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
