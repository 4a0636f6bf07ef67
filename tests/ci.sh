#!/usr/bin/env bash
# ============================================================================
# ci.sh
# Continuous integration steps and their verdicts
# ============================================================================

set -u
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log=build/ci
rm -rf "$log" build/signoff-ci
mkdir -p "$log" build/signoff-ci

# One line per step in the group's tally: pass or FAIL, name, seconds
step() {
  local tally=$1
  local name=$2
  shift 2
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "pass $name $((SECONDS - start))" >> "$tally"
  else
    echo "FAIL $name $((SECONDS - start))" >> "$tally"
  fi
}

# PARTIAL is the best verdict that --only and --early can give
verdict() {
  local out=$1
  shift
  signoff run "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  cat "$out.log"
  [ "$status" -eq 0 ] && tail -n 1 "$out.log" | grep -q "^SIGNOFF PARTIAL"
}

# ----------------------------------------------------------------------------
# Specification, RTL and benches
# ----------------------------------------------------------------------------

function_group() {
  local tally=$log/function.tally
  step "$tally" signoff_engine    verdict build/signoff-ci/engine signoff/bre_engine.toml --only lock,design,bench,coverage,mutants
  step "$tally" signoff_slice     verdict build/signoff-ci/slice  signoff/bre_slice.toml  --only lock,design,bench,coverage
  step "$tally" model_tests       python3 -m pytest -q -p no:cacheprovider tests/model
  step "$tally" lane_unit         tests/lane/run.sh build/ci/lane
  step "$tally" slice_unit        env BUILD_DIR=build/ci/slice tests/slice/run.sh
  step "$tally" top_smoke         tests/top/run.sh build/ci/top
  step "$tally" cdc_unit          tests/cdc/run.sh build/ci/cdc
  step "$tally" four_state        env BUILD_DIR=build/ci/four_state checks/four_state.sh
  step "$tally" flat_faults       tests/checks/flat_timing_faults.sh build/ci/flat_timing_faults
  step "$tally" port_faults       tests/checks/port_registers_faults.sh build/ci/port_registers_faults
  step "$tally" eco_bench         make eco-bench THREADS=$threads
  step "$tally" eco_bench_base    make eco-bench-base THREADS=$threads
  step "$tally" mutant_proofs     tests/equivalence/run.sh build/ci/equivalence
}

# ----------------------------------------------------------------------------
# Flow through placement of the slice, synthesis of the top
# ----------------------------------------------------------------------------

layout_group() {
  local tally=$log/layout.tally
  step "$tally" slice_place       make slice-place THREADS=$threads
  step "$tally" slice_views       make slice-views-placed THREADS=$threads
  step "$tally" scan_shift_slice  checks/scan_shift.sh bre_slice
  step "$tally" scan_faults       tests/checks/scan_shift_faults.sh build/ci/scan_shift_faults
  step "$tally" engine_synth      make engine-synth THREADS=$threads
  step "$tally" early_slice       verdict build/signoff-ci/slice-early  signoff/bre_slice.toml  --early build/bre_slice/place.odb
  step "$tally" early_engine      verdict build/signoff-ci/engine-early signoff/bre_engine.toml --early build/bre_engine/synth.v -D slice_views=build/bre_slice/views_placed
  step "$tally" floorplan_slice   env LEVEL=bre_slice ODB=build/bre_slice/place.odb openroad -exit -no_init checks/floorplan.tcl
  step "$tally" floorplan_faults  tests/checks/floorplan_faults.sh build/bre_slice/place.odb build/ci/floorplan_faults
  step "$tally" eco_room_faults   tests/checks/eco_room_faults.sh build/bre_slice/place.odb build/ci/eco_room_faults
  step "$tally" vt_share_slice    env ODB=build/bre_slice/place.odb openroad -exit -no_init checks/vt_share.tcl
  step "$tally" vt_share_engine   env NETLIST=build/bre_engine/synth.v yosys -q -c checks/vt_share.tcl
}

function_group &
layout_group &
wait

# ----------------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------------

passed=0
failed=0
while read -r verdict name seconds; do
  echo "$verdict $name ($seconds s)"
  if [ "$verdict" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    tail -n 20 "$log/$name.log" | sed 's/^/    /'
  fi
done < <(cat "$log/function.tally" "$log/layout.tally" 2>/dev/null)

# A step that left no verdict counts as failed
expected=25
missing=$((expected - passed - failed))
if [ "$missing" -gt 0 ]; then
  echo "FAIL $missing steps left no verdict"
  failed=$((failed + missing))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
