#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
fifo=${1:-$root/rtl/async_fifo.sv}
build=${FIFO_FLUSH_DIR:-${BUILD_DIR:-$root/build}/fifo_flush}
mkdir -p "$build"

if [ ! -f "$fifo" ]; then
  echo "FAIL: FIFO flush check (no FIFO at $fifo)"
  exit 1
fi

# The synchronizer is the skew model, never rtl/sync_2ff.sv.
{
  echo "$root/tests/sync_2ff_skew.sv"
  realpath "$fifo"
  echo "$root/tests/fifo_flush_tb.sv"
} > "$build/files.f"

"$root/tools/sim_fifo_flush.sh" "$build/files.f" fifo_flush_tb "$build/fifo_flush.log"
status=$?
grep -v "warning" "$build/fifo_flush.log"

if [ "$status" -eq 0 ] && grep -q "^FIFO FLUSH PASS" "$build/fifo_flush.log"; then
  echo "PASS: FIFO flush check on $fifo"
  exit 0
fi
echo "FAIL: FIFO flush check on $fifo (log in $build/fifo_flush.log)"
exit 1
