#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-${SCAN_NETLIST:-$root/build/pnr/final.v}}
build=${BUILD_DIR:-$root/build}/scan_shift
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

if [ ! -f "$netlist" ]; then
  echo "FAIL: scan shift (no netlist at $netlist)"
  exit 1
fi

# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT cells of the netlist behave the
# same, so they get renamed copies.
: > "$build/files.f"
for library in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101; do
  echo "-v $cells/asap7sc7p5t_$library.v" >> "$build/files.f"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$cells/asap7sc7p5t_$library.v" > "$build/${library}_$flavour.v"
    echo "-v $build/${library}_$flavour.v" >> "$build/files.f"
  done
done
echo "$root/tb/models/fakeram7_256x256.sv" >> "$build/files.f"
echo "$netlist" >> "$build/files.f"
echo "$root/tests/scan_shift_tb.sv" >> "$build/files.f"

# Spare scan flops are on no chain until a metal-only fix splices one in.
scan_flops=$(grep -E '^[[:space:]]*SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+[[:space:]]' "$netlist" | grep -cv '[[:space:]]spare_')

"$root/tools/sim_scan_shift.sh" "$build/files.f" scan_shift_tb "$build/scan_shift.log" "+scan_flops=$scan_flops"
status=$?
grep -E "^(chain|chains|SCAN SHIFT)" "$build/scan_shift.log"

if [ "$status" -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$build/scan_shift.log"; then
  echo "PASS: scan shift"
  exit 0
fi
echo "FAIL: scan shift (log in $build/scan_shift.log)"
exit 1
