#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build the engine testbench and run every run
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${1:-$root/build/bench}")
period_ns=1.176

# The runs are those of the design description
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$root/designs/bre_engine.json")

# Build
cd "$root"
sources=(rtl/bre_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/bre_pkg.sv ] || sources+=("$file")
done
sources+=(sim/*.v tb/bre_tb_pkg.sv tb/bre_engine_tb.sv)

mkdir -p "$build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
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
start=$(date +%s.%N)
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
  grep '^FIGURE' "$log" | sed 's/^/      /'
done
seconds=$(echo "$(date +%s.%N) - $start" | bc)
printf 'runs took %.1f s\n' "$seconds"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
