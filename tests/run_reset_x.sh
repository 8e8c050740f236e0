#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build}/reset_x
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

for library in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 SEQ_RVT_TT_220101; do
  echo "-v $cells/asap7sc7p5t_$library.v"
done > "$build/files.f"
design=${DESIGN_JSON:-$root/design.json}
python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' "$root" "$design" >> "$build/files.f"
echo "$root/tb/models/fakeram7_256x256.sv" >> "$build/files.f"
echo "$root/tests/reset_x_tb.sv" >> "$build/files.f"

"$root/tools/sim_reset_x.sh" "$build/files.f" reset_x_tb "$build/reset_x.log"
status=$?
grep -v "warning" "$build/reset_x.log"

if [ "$status" -eq 0 ] && grep -q "^RESET X CHECK PASS" "$build/reset_x.log"; then
  echo "PASS: reset X check"
  exit 0
fi
echo "FAIL: reset X check (log in $build/reset_x.log)"
exit 1
