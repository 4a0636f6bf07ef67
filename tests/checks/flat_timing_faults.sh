#!/bin/bash
# ============================================================================
# flat_timing_faults.sh
# The flat timing check passes its case and fails spoiled copies
# ============================================================================
set -uo pipefail

case_dir=tests/cases/flat_timing
out=${1:-build/checks/flat_timing_faults}
rm -rf "$out"
mkdir -p "$out"

export TOP_NETLIST=$case_dir/bre_engine.v
export BLOCK_NETLIST=$case_dir/bre_slice.v
export TOP_SPEF=$case_dir/bre_engine.spef
export BLOCK_SPEF=$case_dir/bre_slice.spef
export SDC=$case_dir/bre_engine.sdc

# Spoiled copies
grep -v "u_slice7" $TOP_NETLIST > "$out/seven_slices.v"
sed 's/{func 1176 shift 10000}/{func 100 shift 10000}/' $SDC > "$out/short_clock.sdc"
awk '/^\*D_NET out_data /{skip = 1} !skip {print} /^\*END/{skip = 0}' $TOP_SPEF > "$out/net_left_out.spef"
sed -e 's/^module bre_engine (core_clk, in_data, out_data);/module bre_engine (core_clk, in_data, spare_in, out_data);/' \
    -e 's/^  input in_data;/  input in_data;\n  input spare_in;/' $TOP_NETLIST > "$out/unloaded_port.v"

passed=0
failed=0

# Runs the check on one setting and compares its exit and FAIL lines
expect() {
  local name=$1
  local message=$2
  shift 2
  env "$@" OUT="$out/$name" SUMMARY="$out/$name.txt" checks/flat_timing.sh > "$out/$name.log" 2>&1
  local status=$?
  if [ -z "$message" ]; then
    if [ $status -eq 0 ] && grep -q "^FLAT TIMING PASS" "$out/$name.log"; then
      echo "pass $name: check passed"
      passed=$((passed + 1))
    else
      echo "FAIL $name: check did not pass (exit $status), see $out/$name.log"
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -q "^FAIL.*$message" "$out/$name.log"; then
    echo "pass $name: check failed with '$message'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: check did not fail with '$message' (exit $status)"
    failed=$((failed + 1))
  fi
}

one="MODES=func CORNERS=SS"
expect clean          ""                          MODES="func shift"
expect missing_spef   "missing file"              $one BLOCK_SPEF="$out/none.spef"
expect seven_slices   "u_slice7 is missing"       $one TOP_NETLIST="$out/seven_slices.v"
expect foreign_spef   "read_spef"                 $one TOP_SPEF="$BLOCK_SPEF"
expect net_left_out   "nets without parasitics"   $one TOP_SPEF="$out/net_left_out.spef"
expect short_clock    "setup func SS"             $one SDC="$out/short_clock.sdc"
expect unloaded_port  ""                          $one TOP_NETLIST="$out/unloaded_port.v"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
