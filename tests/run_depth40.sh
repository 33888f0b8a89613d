#!/bin/sh
# ============================================================================
# run_depth40.sh: testbench runs at 40 entries per bank
# ============================================================================

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/depth40}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
runs="workload fill wrap resets flush_late events collide axi entries flush_busy,status_walk map_reset cause_paths"

# The clock gate wrapper instantiates an ASAP7 cell, whose model comes from the platform
if [ ! -f "$cells" ]; then
  echo "FAIL: ASAP7 sequential cell models not found at $cells"
  exit 1
fi

# Build
cd "$root"
mkdir -p "$build"
sources="rtl/rob_pkg.sv $(ls rtl/*.sv | grep -v rob_pkg.sv) models/fakeregfile_64x64.sv"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module fumarole_rob_tb --Mdir "$build/obj" -o depth40_tb \
       $sources "$cells" -f tests/cases/depth40.f > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "FAIL: depth-40 testbench did not build"
  exit 1
fi

# Runs, each judged by its last line
status=0
for run in $runs; do
  log="$build/$run.log"
  if ! timeout 300 "$build/obj/depth40_tb" "+test=$run" +period_ns=1.111 > "$log" 2>&1; then
    echo "FAIL: $run exited with an error"
    status=1
    continue
  fi
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    grep "BENCH FAIL" "$log" | head -5
    echo "FAIL: $run"
    status=1
  else
    echo "pass: $run"
  fi
done
exit $status
