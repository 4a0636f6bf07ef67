#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the bank slice testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/slice}
lanes=${LANES:-}

# The ECO revision runs its patched copies of the RTL and the testbench
rtl=${RTL_DIR:-$root/rtl}
bench=${BENCH:-$root/tests/slice/slice_tb.sv}

mkdir -p "$build"

# Package, with LANES replaced for a test build at another lane count
package=$rtl/bre_pkg.sv
if [ -n "$lanes" ]; then
  package=$build/bre_pkg.sv
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$rtl/bre_pkg.sv" > "$package"
fi

sources=(
  "$package"
  "$rtl"/bre_clock_gate.sv
  "$rtl"/bre_sram.sv
  "$rtl"/bre_float_add.sv
  "$rtl"/bre_lane.sv
  "$rtl"/bre_request_queue.sv
  "$rtl"/bre_access.sv
  "$rtl"/bre_issue.sv
  "$rtl"/bre_response.sv
  "$rtl"/bre_slice.sv
  "$root"/sim/*.v
  "$bench"
)

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module slice_tb -Mdir "$build/obj" -o slice_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

"$build/obj/slice_tb" +verilator+quiet "$@" | tee "$build/run.log"

# Closing lines: 'N passed, N failed', then the verdict. Lines that start
# with '- ' are the simulator's own.
grep -v '^- ' "$build/run.log" | tail -n 1 | grep -qx "BENCH PASS"
