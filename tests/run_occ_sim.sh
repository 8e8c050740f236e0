#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
models=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
netlist=${1:-}
sdf=${2:-}
status=0

# run NAME DESCRIPTION FILES [ARGUMENTS...]
# The kit's models do not turn a flop or latch unknown on a timing-check violation (their
# notifier rows lose to the level rows), so every violation that the simulator reports fails the
# run. OCC_SIM_PLUSARGS adds arguments to every run, for example +fine_step=0.001.
run() {
  name=$1
  what=$2
  files=$3
  shift 3
  log=$build/$name.log
  echo "OCC SIM run $name: $what"
  # shellcheck disable=SC2086
  "$root/tools/sim_occ.sh" "$files" occ_tb "$log" "+occ_run=$name" "$@" ${OCC_SIM_PLUSARGS:-}
  sim_status=$?
  grep -v "warning" "$log" | grep -v "^OCC SIM \(run\|unchecked\|PASS\|FAIL\)"
  verdict=$(grep "^OCC SIM \(PASS\|FAIL\)" "$log" | tail -1)
  [ -n "$verdict" ] || verdict="OCC SIM FAIL (no verdict, simulator status $sim_status)"
  # Violations inside the mode switches' windows, which the testbench prints in ns, are counted
  # apart; the simulator's ticks are picoseconds. The log is read twice, because the simulator can
  # print a violation ahead of the line that opens its window.
  awk 'NR == FNR { if ($0 ~ /^OCC SIM unchecked/) { from[n] = $4 * 1000; to[n++] = $5 * 1000 }; next }
       /timing check .* failed/ {
         match($0, /at tick [0-9]+/); tick = substr($0, RSTART + 8, RLENGTH - 8) + 0
         inside = 0
         for (k = 0; k < n; k++) if (tick >= from[k] && tick <= to[k]) inside = 1
         sub(/.*warning: /, "")
         print (inside ? "switch " : "check ") $0
       }' "$log" "$log" > "$build/$name.violations"
  switches=$(grep -c "^switch " "$build/$name.violations")
  violations=$(grep -c "^check " "$build/$name.violations")
  if [ "$switches" -gt 0 ]; then
    echo "$switches timing-check violations while test_mode switches, where nothing is checked"
  fi
  if [ "$violations" -gt 0 ]; then
    grep "^check " "$build/$name.violations" | sed 's/^check //' | head -5
    if [ "$verdict" = "OCC SIM PASS" ]; then
      verdict="OCC SIM FAIL ($violations timing-check violations)"
    else
      verdict="$verdict, $violations timing-check violations"
    fi
  fi
  echo "$verdict"
  if [ "$sim_status" -eq 0 ] && [ "$verdict" = "OCC SIM PASS" ]; then
    echo "PASS: OCC simulation, $name"
  else
    echo "FAIL: OCC simulation, $name (log in $log)"
    status=1
  fi
}

# RTL
if [ -z "$netlist" ]; then
  build=${OCC_SIM_DIR:-${BUILD_DIR:-$root/build}/occ_sim}
  mkdir -p "$build"
  for library in INVBUF_RVT_TT_201020 AO_RVT_TT_201020 SEQ_RVT_TT_220101; do
    echo "-v $models/asap7sc7p5t_$library.v"
  done > "$build/files.f"
  for module in sync_2ff clock_gate clock_mux occ; do
    echo "$root/rtl/$module.sv"
  done >> "$build/files.f"
  echo "$root/tests/occ_pair.sv" >> "$build/files.f"
  echo "$root/tests/occ_tb.sv" >> "$build/files.f"
  run rtl "RTL of occ, sync_2ff, clock_gate and clock_mux with the kit's models of the latch, ICG, AO22 and inverter; zero delay everywhere" \
    "$build/files.f"
  exit $status
fi

# NETLIST
build=${OCC_SIM_DIR:-${BUILD_DIR:-$root/build}/occ_sim_netlist}
mkdir -p "$build"
if [ ! -f "$netlist" ]; then
  echo "FAIL: OCC simulation (no netlist at $netlist)"
  exit 1
fi
if [ -n "$sdf" ]; then
  python3 "$root/scripts/occ_extract.py" "$netlist" "$models" "$build/occ_pair.v" \
    --sdf-in "$sdf" --sdf-out "$build/occ_pair.sdf" || { echo "FAIL: OCC simulation (extraction)"; exit 1; }
else
  python3 "$root/scripts/occ_extract.py" "$netlist" "$models" "$build/occ_pair.v" \
    || { echo "FAIL: OCC simulation (extraction)"; exit 1; }
fi

# The kit ships RVT models only. The LVT and SLVT cells behave the same, so they get renamed copies.
: > "$build/files.f"
for library in INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101; do
  echo "-v $models/asap7sc7p5t_$library.v" >> "$build/files.f"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$models/asap7sc7p5t_$library.v" > "$build/${library}_$flavour.v"
    echo "-v $build/${library}_$flavour.v" >> "$build/files.f"
  done
done
echo "$build/occ_pair.v" >> "$build/files.f"
echo "$root/tests/occ_tb.sv" >> "$build/files.f"
cells=$(grep -c "_ASAP7_75t_" "$build/occ_pair.v")

run netlist-zero-delay "the $cells OCC cells of $netlist with the kit's models, whose delays are all 0; no SDF, zero delay everywhere" \
  "$build/files.f"
if [ -n "$sdf" ]; then
  # Edge tolerance 0.4 ns, below the core PLL's half period; each kind of output edge may vary by 10 ps.
  # scan_en falls every 1 ps within 0.5 ns of each test_clk edge, except in its 0.3 ns setup window
  # before the rise, where the select can reach the mux after test_clk has risen there.
  run netlist-sdf-ss "the $cells OCC cells of $netlist with the SS cell and wire delays of $sdf, timing checks on except at the synchronizers' first stages; the testbench's clocks and pins switch without delay and the clock tree behind the OCC outputs is not simulated" \
    "$build/files.f" -sdf_mtm max "+sdf=$build/occ_pair.sdf" +dmax=0.4 +spread=0.010 +fine_step=0.001 +scan_en_setup=0.3
fi
exit $status
