#!/bin/sh
# ============================================================================
# run.sh
# Builds and runs the top-level smoke test
# ============================================================================

# Usage: tests/top/run.sh [BUILD_DIR], from the repository root.
# SLICE_SOURCES replaces the slice's own files, for example with a model.
set -e

build=${1:-build/tests/top}
slice_sources=${SLICE_SOURCES:-$(ls rtl/*.sv | grep -v -e bre_pkg.sv -e bre_engine.sv)}
top_sources="rtl/bre_ingress.sv rtl/bre_crossbar.sv rtl/bre_lsu_port.sv rtl/bre_barriers.sv
  rtl/bre_egress.sv rtl/bre_ahb_regs.sv rtl/bre_cdc.sv rtl/bre_reset_sync.sv rtl/bre_sync.sv
  rtl/bre_clock_gate.sv rtl/bre_engine.sv"

if [ -n "$SLICE_SOURCES" ]; then
  sources="rtl/bre_pkg.sv $top_sources $slice_sources"
else
  sources="rtl/bre_pkg.sv $slice_sources rtl/bre_engine.sv"
fi

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module bre_engine_smoke_tb -Mdir "$build" \
  $sources sim/*.v tests/top/bre_engine_smoke_tb.sv >"$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }
"$build/Vbre_engine_smoke_tb" | tee "$build/run.log"
grep -q "^BENCH PASS" "$build/run.log" && ! grep -q "BENCH FAIL" "$build/run.log"
