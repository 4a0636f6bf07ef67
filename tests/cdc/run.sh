#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the register crossing unit test
# ============================================================================

set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$1
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cdc_tb -Mdir "$build/obj" -o cdc_tb \
  "$rtl/bre_sync.sv" "$rtl/bre_cdc.sv" "$root/tests/cdc/cdc_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/cdc_tb" +verilator+quiet | tee "$build/run.log"

grep -v '^- ' "$build/run.log" | tail -n 1 | grep -qx "BENCH PASS"
