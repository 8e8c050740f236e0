#!/bin/bash
# Builds the top-level testbench and runs its tests.
#   tools/sim_bench.sh verilator|poppy [TEST ...]
# With no TEST, every run listed in design.json is played. BENCH_PLUSARGS adds plusargs to every run,
# and DESIGN_JSON names another design.json.
set -euo pipefail

SIMULATOR=${1:-verilator}
shift || true
ROOT=$(cd "$(dirname "$0")/.." && pwd)
BUILD=${BUILD:-$ROOT/build/sim-bench}
PERIOD_NS=${PERIOD_NS:-0.88889}
CELLS=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$BUILD"
cd "$ROOT"

# SOURCES
DESIGN=${DESIGN_JSON:-design.json}
RTL=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN")
BENCH=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$DESIGN")
if [ $# -eq 0 ]; then
  set -- $(python3 -c 'import json, sys; print(" ".join(p.replace("+test=", "") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$DESIGN")
fi
MODELS="$BUILD/cells.v"
{
  for cell in $(grep -ohE '\b[A-Za-z0-9]+_ASAP7_75t_R\b' $RTL | sort -u); do
    cat "$CELLS"/*.v | awk -v name="$cell" '$1 == "module" && $2 ~ "^"name"[ (]*" {show = 1} show {print} show && $1 == "endmodule" {show = 0}'
  done
  cat "$CELLS"/asap7sc7p5t_INVBUF_RVT_TT_201020.v | awk '$1 == "primitive" {show = 1} show {print} show && $1 == "endprimitive" {show = 0}'
} > "$MODELS.$$"
mv "$MODELS.$$" "$MODELS"

# BUILD
case "$SIMULATOR" in
  verilator)
    [ -n "${NO_BUILD:-}" ] || verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module dunstable_ofdm_tb -Mdir "$BUILD/verilator" -o bench \
      $RTL "$MODELS" $BENCH > "$BUILD/verilator.log" 2>&1 || { tail -40 "$BUILD/verilator.log"; exit 1; }
    ;;
  poppy) ;;
  *) echo "unknown simulator $SIMULATOR"; exit 2 ;;
esac

# RUNS
STATUS=0
for TEST in "$@"; do
  LOG="$BUILD/$SIMULATOR-$TEST.log"
  START=$(date +%s.%N)
  if [ "$SIMULATOR" = verilator ]; then
    "$BUILD/verilator/bench" +test=$TEST +period_ns=$PERIOD_NS ${BENCH_PLUSARGS:-} > "$LOG" 2>&1 && CODE=0 || CODE=$?
  else
    poppy sim --timescale 1ns/1ps --threads 1 --build-threads "${THREADS:-4}" --top dunstable_ofdm_tb --seed 1 \
      $RTL "$MODELS" $BENCH +test=$TEST +period_ns=$PERIOD_NS ${BENCH_PLUSARGS:-} > "$LOG" 2>&1 && CODE=0 || CODE=$?
  fi
  SECONDS_TAKEN=$(echo "$(date +%s.%N) - $START" | bc)
  RESULT=$(grep -E "^BENCH (PASS|FAIL)" "$LOG" | tail -1 || true)
  [ "$RESULT" = "BENCH PASS" ] && [ $CODE -eq 0 ] || STATUS=1
  printf '%-14s %-11s exit %-3s %6.1f s  %s\n' "$TEST" "${RESULT:-no result}" "$CODE" "$SECONDS_TAKEN" "$LOG"
done
exit $STATUS
