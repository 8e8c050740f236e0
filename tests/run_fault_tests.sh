#!/bin/bash
# Runs the tests of the faults found in release 1.1 on the RTL in rtl/ and requires each of their checks
# to fail there. SIMULATOR names the bench's simulator for tools/sim_bench.sh (verilator by default).
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
build=${FAULT_TESTS_DIR:-${BUILD_DIR:-$root/build}/fault_tests}
simulator=${SIMULATOR:-verilator}
mkdir -p "$build"
cd "$root"

# BENCH RUNS
BUILD=$build/bench BENCH_PLUSARGS=+show_errors=1000 tools/sim_bench.sh "$simulator" mixed backpressure \
  > "$build/bench.txt" 2>&1
cat "$build/bench.txt"
mixed=$build/bench/$simulator-mixed.log
backpressure=$build/bench/$simulator-backpressure.log

# FIFO FLUSH CHECK
FIFO_FLUSH_DIR=$build/fifo_flush tests/run_fifo_flush.sh "$root/rtl/async_fifo.sv" > "$build/fifo_flush.txt" 2>&1
tail -1 "$build/fifo_flush.txt"
fifo=$build/fifo_flush/fifo_flush.log

# EXPECTED FAILURES
# fault, log, pattern of the failing check's line
status=0
expected=0
while IFS='|' read -r fault log pattern; do
  expected=$((expected + 1))
  line=$(grep -m1 -E "$pattern" "$log" 2>/dev/null)
  if [ -n "$line" ]; then
    echo "fails as expected, $fault:"
    echo "  $line"
  else
    echo "DOES NOT FAIL, $fault (no line matching '$pattern' in $log)"
    status=1
  fi
done <<EOF
precoder clip leaves SATURATED at 0|$mixed|ERROR mixed: case sat_precoder saturates in the precoder, but SATURATED reads 0
precoder clip on port 1 leaves SATURATED at 0|$mixed|ERROR mixed: case sat_precoder_port1 saturates in the precoder, but SATURATED reads 0
phase fold clip leaves SATURATED at 0|$mixed|ERROR mixed: case sat_phase saturates in the phase fold, but SATURATED reads 0
short packet: last symbol held|$backpressure|ERROR backpressure: short descriptor packets: .* never finished
short packet: core_idle stays low|$backpressure|ERROR backpressure: short descriptor packets: core_idle stays low
short packet: STREAM_ERROR not set|$backpressure|ERROR backpressure: short descriptor packets: STREAM_ERROR reads 0, expected 1
short packet: next apply refused|$backpressure|ERROR backpressure: short descriptor packets: the apply after the case was refused
no PRG: last symbol held|$backpressure|ERROR backpressure: a carrier with no PRG: .* never finished
no PRG: core_idle stays low|$backpressure|ERROR backpressure: a carrier with no PRG: core_idle stays low
no PRG: next apply refused|$backpressure|ERROR backpressure: a carrier with no PRG: the apply after the case was refused
FIFO presents a popped word after a write reset|$fifo|FIFO FLUSH ERROR write reset, pointers at 5, FIFO empty, .*rvalid presents word [0-9]+ again \(memory\[5\]\)
EOF

# The other checks of these runs must still pass, the IFFT case and the long packets among them.
others=$(cat "$mixed" "$backpressure" 2>/dev/null | grep -E "ERROR (mixed|backpressure): " \
  | grep -v -E "sat_precoder|sat_precoder_port1|sat_phase|short descriptor packets|a carrier with no PRG")
if [ -n "$others" ]; then
  echo "other checks failed as well:"
  echo "$others" | sed 's/^/  /'
  status=1
fi
if grep -q -E "case sat_ifft played" "$mixed" && grep -q -E "case long_desc played" "$backpressure"; then
  echo "sat_ifft and long_desc played without error, as release 1.1 already handles them"
fi

if [ "$status" -eq 0 ]; then
  echo "PASS: all $expected fault checks fail on $root/rtl"
else
  echo "FAIL: fault checks on $root/rtl (logs in $build)"
fi
exit $status
