#!/bin/bash
# ============================================================================
# scan_shift_faults.sh
# The scan shift check passes the placed slice and fails spoiled copies
# ============================================================================
#
# Usage, from the repository root, once build/bre_slice/place.odb exists:
#   tests/checks/scan_shift_faults.sh [OUT]
set -uo pipefail

out=${1:-build/checks/scan_shift_faults}
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

# Runs the check on one netlist and compares its exit and its last line
expect() {
  local name=$1
  local verdict=$2
  shift 2
  env BUILD_DIR="$out/$name" checks/scan_shift.sh bre_slice "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ "$verdict" = pass ] && [ $status -eq 0 ] && grep -q "^scan_shift bre_slice: pass" "$out/$name.log"; then
    echo "pass $name: check passed"
    passed=$((passed + 1))
  elif [ "$verdict" = fail ] && [ $status -ne 0 ] && grep -q "^FAIL scan chain" "$out/$name.log"; then
    echo "pass $name: check failed on $(grep -c '^FAIL scan chain' "$out/$name.log") chain(s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: expected $verdict, exit $status, see $out/$name.log"
    failed=$((failed + 1))
  fi
}

# The clean run writes the placed netlist that the spoiled copies start from.
expect clean pass
placed=$out/clean/bre_slice.placed.v
if [ ! -f "$placed" ]; then
  echo "FAIL no placed netlist $placed"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# The first scan input of the netlist tied low, which cuts one chain
sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' "$placed" > "$out/cut_chain.v"
# The first two scan flops' scan inputs exchanged, which reorders a chain
awk '!done && match($0, /\.SI\([^)]*\)/) {
       seen++
       if (seen == 1) { first = substr($0, RSTART, RLENGTH); line1 = NR }
       if (seen == 2) { second = substr($0, RSTART, RLENGTH); line2 = NR; done = 1 }
     }
     { text[NR] = $0 }
     END {
       for (i = 1; i <= NR; i++) {
         if (i == line1) sub(/\.SI\([^)]*\)/, second, text[i])
         if (i == line2) sub(/\.SI\([^)]*\)/, first, text[i])
         print text[i]
       }
     }' "$placed" > "$out/crossed_inputs.v"

for spoiled in cut_chain crossed_inputs; do
  if cmp -s "$placed" "$out/$spoiled.v"; then
    echo "FAIL $spoiled: the copy was not spoiled"
    failed=$((failed + 1))
  else
    expect "$spoiled" fail "$out/$spoiled.v"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
