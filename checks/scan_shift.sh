#!/bin/sh
# ============================================================================
# scan_shift.sh
# Icarus scan shift through every stitched chain
# ============================================================================
#
# Usage, from the repository root:
#   checks/scan_shift.sh LEVEL              netlist written from build/LEVEL/place.odb
#   checks/scan_shift.sh LEVEL NETLIST      a given netlist of LEVEL
# The engine also needs the slice's placed database and chain file.
# BUILD_DIR moves the build output (default build/checks/scan_shift/LEVEL).

set -e

level=$1
given=$2
build=${BUILD_DIR:-build/checks/scan_shift/$level}
stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

case "$level" in
  bre_slice)  levels="bre_slice"; define="" ;;
  bre_engine) levels="bre_engine bre_slice"; define="-DENGINE" ;;
  *)          fail "level must be bre_slice or bre_engine" ;;
esac
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"
mkdir -p "$build"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The kit has Verilog models for its RVT cells only. LVT and SLVT cells
# share their logic, so the copies here name every master as RVT.
netlists=""
for name in $levels; do
  netlist=$build/$name.v
  if [ "$name" = "$level" ] && [ -n "$given" ]; then
    [ -f "$given" ] || fail "no netlist $given"
    source=$given
  else
    [ -f "build/$name/place.odb" ] || fail "no placed database build/$name/place.odb"
    source=$build/$name.placed.v
    cat >"$build/write_$name.tcl" <<EOF
read_db build/$name/place.odb
write_verilog $source
EOF
    openroad -no_init -exit -threads 1 "$build/write_$name.tcl" >"$build/write_$name.log" 2>&1 \
      || fail "netlist of $name not written, see $build/write_$name.log"
  fi
  sed -E 's/^([[:space:]]*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)([[:space:]])/\1R\3/' "$source" >"$netlist"
  netlists="$netlists $netlist"
done

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# A chain line holds the scan port index and then its flops in shift order.
# At the engine, slice i carries its own chains on ports 7i to 7i+6.
for name in $levels; do
  [ -f "build/$name/chains.txt" ] || fail "no chain file build/$name/chains.txt"
done
slice_chains=$(awk 'END {print NR}' build/bre_slice/chains.txt)
lengths=$build/chain_lengths.svh
awk -v level="$level" -v chains="$slice_chains" '
  FILENAME == "build/bre_slice/chains.txt" { slice[$1] = NF - 1; next }
  { top[$1] = NF - 1 }
  END {
    ports = 0
    if (level == "bre_engine") {
      for (port = 0; port < 8 * chains; port++) {
        size[port] = slice[port % chains]
      }
      for (port in top) {
        size[port] = top[port]
      }
    } else {
      for (port in slice) {
        size[port] = slice[port]
      }
    }
    longest = 0
    for (port in size) {
      ports++
      if (size[port] > longest) {
        longest = size[port]
      }
    }
    printf "localparam int PORTS   = %d;\n", ports
    printf "localparam int LONGEST = %d;\n\n", longest
    printf "function automatic int chain_length(input int port);\n"
    printf "  case (port)\n"
    for (port = 0; port < ports; port++) {
      if (!(port in size)) {
        exit 1
      }
      printf "    %d: return %d;\n", port, size[port]
    }
    printf "    default: return 0;\n"
    printf "  endcase\n"
    printf "endfunction\n"
  }' build/bre_slice/chains.txt $( [ "$level" = bre_engine ] && echo build/bre_engine/chains.txt ) \
  >"$lengths" || fail "chain files do not cover every scan port"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# dff.v repeats flops that the SEQ models already hold
models="$(ls $stdcell/asap7sc7p5t_*.v) $stdcell/empty.v"
status=0
iverilog -g2012 $define -I "$build" -s scan_shift_tb -o "$build/scan_shift.vvp" \
  $netlists $models sim/fakeram_256x128.v tests/scan/scan_shift_tb.sv >"$build/build.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
  tail -20 "$build/build.log"
  fail "scan_shift $level: build failed"
fi

vvp -n "$build/scan_shift.vvp" >"$build/run.log" 2>&1 || status=$?
cat "$build/run.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A run that stops early prints no totals
totals=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$totals" ]; then
  echo "scan_shift $level: simulation did not finish"
  exit 1
fi
case "$totals" in
  *" 0 failed") echo "scan_shift $level: pass" ;;
  *) echo "scan_shift $level: fail"; exit 1 ;;
esac
