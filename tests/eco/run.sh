#!/usr/bin/env bash
# ============================================================================
# run.sh
# Engine testbench on a chosen RTL and testbench copy
# ============================================================================
#
# Usage: tests/eco/run.sh RTL_DIR TB_DIR BUILD_DIR [RUN ...]
# A run is a plusargs entry such as "+test=ordering". Without one, every run
# of the design description is made.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -lt 3 ]; then
  echo "usage: $0 RTL_DIR TB_DIR BUILD_DIR [RUN ...]"
  exit 2
fi
rtl=$(realpath -m "$1")
tb=$(realpath -m "$2")
build=$(realpath -m "$3")
shift 3
period_ns=1.176

cd "$root"
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' designs/bre_engine.json)
fi

# Build
for file in "$rtl/bre_pkg.sv" "$tb/bre_tb_pkg.sv" "$tb/bre_engine_tb.sv"; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done
sources=("$rtl/bre_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/bre_pkg.sv" ] || sources+=("$file")
done
sources+=(sim/*.v "$tb/bre_tb_pkg.sv" "$tb/bre_engine_tb.sv")

mkdir -p "$build"
if ! verilator --binary --timing -j "${THREADS:-3}" -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
       --timescale 1ns/1ps --x-initial unique --x-assign unique \
       --top-module bre_engine_tb --Mdir "$build" -o bre_engine_tb \
       "${sources[@]}" >"$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Runs
passed=0
failed=0
for entry in "${runs[@]}"; do
  name=$(echo "${entry//+/}" | tr ' ' ',')
  log="$build/run.$name.log"
  # shellcheck disable=SC2086
  "$build/bre_engine_tb" $entry +period_ns=$period_ns >"$log" 2>&1
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($(grep -m 1 -E 'error|watchdog|%Error' "$log" || echo 'no verdict'))"
  fi
  grep -E '^(FIGURE|ordering: store)' "$log" | sed 's/^/      /'
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
