#!/bin/sh
# ============================================================================
# four_state.sh
# Icarus four-state check of control outputs after reset
# ============================================================================
#
# Usage, from the repository root:
#   checks/four_state.sh                      RTL
#   checks/four_state.sh NETLIST [NETLIST..]  netlists, RTL for missing modules
# BUILD_DIR moves the build output (default build/checks/four_state).

set -e

build=${BUILD_DIR:-build/checks/four_state}
bench=tests/fourstate/bre_engine_x_tb.sv
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

mkdir -p "$build"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

if [ $# -eq 0 ]; then
  label=rtl
  sources="rtl/bre_pkg.sv $(ls rtl/*.sv | grep -v -x rtl/bre_pkg.sv) sim/ICGx1_ASAP7_75t_R.v sim/fakeram_256x128.v"
else
  label=netlist
  [ -n "$FLOW_HOME" ] || { echo "FLOW_HOME is not set"; echo "0 passed, 1 failed"; exit 1; }

  # The kit has Verilog models for its RVT cells only. LVT and SLVT cells
  # share their logic, so the copies here name every master as RVT.
  netlists=""
  index=0
  for netlist in "$@"; do
    [ -f "$netlist" ] || { echo "no netlist $netlist"; echo "0 passed, 1 failed"; exit 1; }
    index=$((index + 1))
    copy="$build/netlist_$index.v"
    sed -E 's/^([[:space:]]*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)([[:space:]])/\1R\3/' "$netlist" >"$copy"
    netlists="$netlists $copy"
  done

  # RTL stands in for every module that the netlists leave out, such as the
  # slice under a top netlist that holds it as a black box.
  rtl="rtl/bre_pkg.sv"
  for file in $(ls rtl/*.sv | grep -v -x rtl/bre_pkg.sv); do
    module=$(basename "$file" .sv)
    if ! grep -q -E "^[[:space:]]*module[[:space:]]+\\\\?$module[[:space:]]*[(#;]" $netlists; then
      rtl="$rtl $file"
    fi
  done

  # dff.v repeats flops that the SEQ models already hold
  models="$(ls $stdcell/asap7sc7p5t_*.v) $stdcell/empty.v"
  sources="$rtl $netlists $models sim/fakeram_256x128.v"
fi

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

status=0
iverilog -g2012 -gsupported-assertions -s bre_engine_x_tb -o "$build/$label.vvp" \
  $sources $bench >"$build/$label.build.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  grep -v 'sorry: constant selects' "$build/$label.build.log" | tail -20
  echo "0 passed, 1 failed"
  exit 1
fi

vvp -n "$build/$label.vvp" >"$build/$label.run.log" 2>&1 || status=$?
cat "$build/$label.run.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A run that stops early prints no totals, and an RTL assertion that fires
# counts as a failure even when every check of the bench passed.
totals=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/$label.run.log" | tail -1)
errors=$(grep -c -E '^(ERROR|FATAL)' "$build/$label.run.log" || true)
if [ $status -ne 0 ] || [ -z "$totals" ]; then
  echo "four_state $label: simulation did not finish"
  exit 1
fi
if [ "$errors" -ne 0 ]; then
  echo "four_state $label: $errors assertion errors"
  exit 1
fi
case "$totals" in
  *" 0 failed") echo "four_state $label: pass" ;;
  *) echo "four_state $label: fail"; exit 1 ;;
esac
