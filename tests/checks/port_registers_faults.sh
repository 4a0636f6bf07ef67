#!/bin/bash
# ============================================================================
# port_registers_faults.sh
# The port register check passes its cases and fails spoiled ones
# ============================================================================
set -uo pipefail

case_dir=tests/cases/port_registers
out=${1:-build/checks/port_registers_faults}
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

# Runs the check on one netlist; an empty message expects a pass. The
# clocked cases also take the insertion delay, against their own clock.
expect() {
  local level=$1
  local netlist=$2
  local message=$3
  local parts=${4:-structure}
  local name
  name=$(basename "$netlist" .v)
  LEVEL=$level NETLIST=$case_dir/$netlist PARTS=$parts SDC=$case_dir/bre_slice.sdc PORT_GROUPS="reduce_ applied_" \
    openroad -exit -no_init -threads 1 checks/port_registers.tcl > "$out/$name.log" 2>&1
  local status=$?
  if [ -z "$message" ]; then
    if [ $status -eq 0 ] && grep -q "^PORT REGISTER CHECK PASS" "$out/$name.log"; then
      echo "pass $name: check passed"
      passed=$((passed + 1))
    else
      echo "FAIL $name: check did not pass (exit $status), see $out/$name.log"
      failed=$((failed + 1))
    fi
  elif [ $status -ne 0 ] && grep -q "^FAIL $message" "$out/$name.log"; then
    echo "pass $name: check failed with '$message'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: check did not fail with '$message' (exit $status)"
    failed=$((failed + 1))
  fi
}

expect bre_slice  bre_slice.v                  ""
expect bre_slice  bre_slice_gate_output.v      "outputs: 1 of 2"
expect bre_slice  bre_slice_enable_reset.v     ""
expect bre_slice  bre_slice_deep_logic.v       "inputs: 1 of 4 pass more than 8 logic cells"
expect bre_slice  bre_slice_input_to_output.v  "inputs: 1 of 4 reach an output port"
expect bre_slice  bre_slice_sram_address.v     "inputs: 1 of 4 reach an output port or a macro pin"
expect bre_engine bre_engine.v                 ""
expect bre_engine bre_engine_ready_logic.v     "lsu_req_ready:"
expect bre_engine bre_engine_skid_mux.v        "skid register"
expect bre_slice  bre_slice_clocked.v          ""                                                     "structure latency"
expect bre_slice  bre_slice_late_clock.v       "insertion delay reduce_"                              "structure latency"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
