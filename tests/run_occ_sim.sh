#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build}/occ_sim
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

for library in INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SEQ_RVT_TT_220101; do
  echo "-v $cells/asap7sc7p5t_$library.v"
done > "$build/files.f"
for module in sync_2ff clock_gate clock_mux occ; do
  echo "$root/rtl/$module.sv"
done >> "$build/files.f"
echo "$root/tests/occ_tb.sv" >> "$build/files.f"

"$root/tools/sim_occ.sh" "$build/files.f" occ_tb "$build/occ_sim.log"
status=$?
grep -v "warning" "$build/occ_sim.log"

if [ "$status" -eq 0 ] && grep -q "^OCC SIM PASS" "$build/occ_sim.log"; then
  echo "PASS: OCC simulation"
  exit 0
fi
echo "FAIL: OCC simulation (log in $build/occ_sim.log)"
exit 1
