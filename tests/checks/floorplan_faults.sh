#!/bin/bash
# ============================================================================
# floorplan_faults.sh
# The floorplan check must fail on spoiled layouts
# ============================================================================
set -uo pipefail

odb=${1:-build/bre_slice/place.odb}
out=${2:-build/checks/floorplan_faults}
mkdir -p "$out"

# The chain order stays beside the spoiled copies
cp "$(dirname "$odb")/chains.txt" "$out/" 2>/dev/null


passed=0
failed=0
expect() {
  local name=$1
  local message=$2
  if ! SPOIL=$name ODB=$odb OUT=$out openroad -exit -no_init tests/checks/spoil_floorplan.tcl > "$out/$name.spoil.log" 2>&1; then
    echo "FAIL $name: could not write the spoiled layout, see $out/$name.spoil.log"
    failed=$((failed + 1))
    return
  fi
  LEVEL=bre_slice ODB=$out/$name.odb openroad -exit -no_init checks/floorplan.tcl > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "FAIL $message" "$out/$name.log"; then
    echo "pass $name: check failed with '$message'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: check did not fail with '$message' (exit $status)"
    failed=$((failed + 1))
  fi
}

expect turned_sram     "SRAM orientations differ"
expect cell_in_keepout "keep-outs"
expect loose_enable    "scan enable"
expect loose_chain     "chains"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
