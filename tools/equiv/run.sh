#!/bin/bash
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs in in/.
set -euo pipefail

views=$FLOW_HOME/platforms/ihp-sg13g2/lib
libs="$views/sg13g2_stdcell_slow_1p08V_125C.lib
      $views/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
      $views/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
# EQUIV_FROM names the layout stage whose netlist is compared: detail (placed) or final.
export EQUIV_FROM=${EQUIV_FROM:-detail}
stage_dir=equiv
[ "$EQUIV_FROM" = detail ] || stage_dir=equiv_$EQUIV_FROM
work=$(realpath "$FLOW_BUILD")/$stage_dir/work
rm -rf "$work"
mkdir -p "$work/in"

# FINAL NETLIST: compared with the placed netlist, which the placed job has proved equal to the
# RTL. At 6.666 ns the repairs after placement rebuild about 1,600 cones of logic, and a direct
# proof of the final netlist against the RTL left 116 points of the apply unit's products
# undecided after 3,600 s, where the two netlists keep enough common structure to be compared in
# seconds. The placed job's verdict must be on record and EQUIVALENT.
if [ "$EQUIV_FROM" != detail ]; then
  placed=$(realpath "$FLOW_BUILD")/equiv/work
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$placed/report.json" 2>/dev/null || true)
  if [ "$verdict" != EQUIVALENT ]; then
    echo "equivalence of the placed netlist with the RTL is not on record as EQUIVALENT in $placed/report.json (${verdict:-no verdict})"
    exit 1
  fi
  cp "$placed/in/net.v" "$work/in/placed.v"
  cp "$placed/in/ref.v.boxes" "$work/in/ref.v.boxes"
  EQUIV_DIR=$work laypnr -threads "$FLOW_THREADS" -no_init -no_splash -exit tools/equiv/netlist.tcl
  cp $libs "$work/in/"
  cp tools/equiv/job_final.yaml "$work/job.yaml"
  cd "$work"
  exec eqcheck --config job.yaml
fi

# REFERENCE: the RTL without its scan outputs, with every macro kept as synthesis keeps them
lib_flags=""
for lib in $libs; do
  lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top ccm $lib_flags --all-boxes --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" $SYNTH_SOURCES

# CANDIDATE: the stage's netlist without its scan outputs
EQUIV_DIR=$work laypnr -threads "$FLOW_THREADS" -no_init -no_splash -exit tools/equiv/netlist.tcl

cp $libs "$work/in/"
cp -r "$FLOW_BUILD/synth/stages" "$work/in/stages"
cp tools/equiv/job.yaml "$work/job.yaml"

# Where the RTL leaves a value open (x, undriven, full_case, parallel_case), any value of the
# netlist must pass there, so the golden's x becomes don't-care. The findings are listed here.
if grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings"; then
  sed -i 's/^golden_x: free$/golden_x: dont_care/' "$work/job.yaml"
fi

cd "$work"
eqcheck --config job.yaml
