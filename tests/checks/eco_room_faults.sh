#!/bin/bash
# ============================================================================
# eco_room_faults.sh
# The ECO room check must fail on a slice without room
# ============================================================================
set -uo pipefail

odb=${1:-build/bre_slice/place.odb}
out=${2:-build/checks/eco_room_faults}
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

# The placed slice itself has room
if ODB=$odb openroad -exit -no_init checks/eco_room.tcl > "$out/placed.log" 2>&1 && grep -q "^ECO ROOM CHECK PASS" "$out/placed.log"; then
  echo "pass placed: check passed"
  passed=$((passed + 1))
else
  echo "FAIL placed: check did not pass, see $out/placed.log"
  failed=$((failed + 1))
fi

# Spoiled copies and a missing database
expect() {
  local name=$1
  local database=$2
  local message=$3
  ODB=$database openroad -exit -no_init checks/eco_room.tcl > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -q "^FAIL $message" "$out/$name.log"; then
    echo "pass $name: check failed with '$message'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: check did not fail with '$message' (exit $status)"
    failed=$((failed + 1))
  fi
}

if ODB=$odb OUT=$out openroad -exit -no_init tests/checks/spoil_eco_room.tcl > "$out/full_window.spoil.log" 2>&1; then
  expect full_window "$out/full_window.odb" "free sites"
else
  echo "FAIL full_window: could not write the spoiled layout, see $out/full_window.spoil.log"
  failed=$((failed + 1))
fi
expect missing "$out/missing.odb" "missing file"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
