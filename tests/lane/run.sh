#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the lane unit test
# ============================================================================

set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [+seed=N]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
shift
mkdir -p "$build"

# Build
verilator --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module bre_lane -Mdir "$build" -o lane_tb \
  -CFLAGS "-O2 -std=c++17" \
  "$root/rtl/bre_pkg.sv" \
  "$root/rtl/bre_clock_gate.sv" \
  "$root/rtl/bre_float_add.sv" \
  "$root/rtl/bre_lane.sv" \
  "$root/sim/ICGx1_ASAP7_75t_R.v" \
  "$root/tests/lane/lane_tb.cpp" >"$build/build.log" 2>&1 || {
  cat "$build/build.log" >&2
  exit 1
}

# Run
"$build/lane_tb" "$@"
