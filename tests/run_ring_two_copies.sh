#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build}/ring_two_copies
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

for library in INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020; do
  echo "-v $cells/asap7sc7p5t_$library.v"
done > "$build/files.f"
design=${DESIGN_JSON:-$root/design.json}
python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[2]))["files"]))' "$root" "$design" >> "$build/files.f"
echo "$root/tb/models/fakeram7_256x256.sv" >> "$build/files.f"
echo "$root/tests/ring_two_copies_tb.sv" >> "$build/files.f"

"$root/tools/sim_ring_two_copies.sh" "$build/files.f" ring_two_copies_tb "$build/ring_two_copies.log"
status=$?
grep -E "^(write|read|FAIL)|RING TWO COPIES" "$build/ring_two_copies.log"

if [ "$status" -eq 0 ] && grep -q "^RING TWO COPIES PASS" "$build/ring_two_copies.log"; then
  echo "PASS: ring two copies"
  exit 0
fi
echo "FAIL: ring two copies (log in $build/ring_two_copies.log)"
exit 1
