#!/bin/sh
# ============================================================================
# scan_shift.sh
# Icarus scan shift through every stitched chain
# ============================================================================
#
# Usage, from the repository root:
#   checks/scan_shift.sh LEVEL              netlist written from build/LEVEL/place.odb
#   checks/scan_shift.sh LEVEL NETLIST      a given netlist of LEVEL
# The engine also needs the slice's chain file, and the slice's netlist:
# BLOCK_NETLIST names one (the final slice's, for the final engine), or it
# is written from the slice's placed database.
# BUILD_DIR moves the build output (default build/checks/scan_shift/LEVEL).
# SLICE_CHAINS names the slice's chain file (default build/bre_slice/chains.txt),
# which the ECO slice keeps in its own folder.

set -e

level=$1
given=$2
build=${BUILD_DIR:-build/checks/scan_shift/$level}
slice_chains=${SLICE_CHAINS:-build/bre_slice/chains.txt}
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
  elif [ "$name" != "$level" ] && [ -n "$BLOCK_NETLIST" ]; then
    [ -f "$BLOCK_NETLIST" ] || fail "no netlist $BLOCK_NETLIST"
    source=$BLOCK_NETLIST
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
  sed -E -e 's/^([[:space:]]*[A-Za-z0-9]+_ASAP7_75t_)(L|SL)([[:space:]])/\1R\3/' \
    -e 's/^([[:space:]]*(SDF|DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_R)([[:space:]])/\1_unit\3/' \
    "$source" >"$netlist"
  netlists="$netlists $netlist"
done

# ----------------------------------------------------------------------------
# Register outputs one step late
# ----------------------------------------------------------------------------

# The kit's models have no delay, so a register whose clock passes more
# tree buffers than its neighbour's sees its neighbour's new value in the
# same time step and takes it a cycle early: a chain then loses a bit. On
# the final top, whose tree is deeper on some lines than on others, three
# of ten chains did so (r18). Each flop and latch of the copies above is
# therefore named with _unit, and the wrapper written here places the kit's
# own cell and passes its output on 20 ps later. This simulation checks
# the order and the inversions of the chains; their timing is static
# timing's in the shift mode.
seq_model=$(ls $stdcell/asap7sc7p5t_SEQ_RVT_*.v | head -1)
[ -f "$seq_model" ] || fail "no sequential model in $stdcell"
wrappers=$build/unit_delay.v
masters=$(grep -ohE '^[[:space:]]*[A-Za-z0-9]+_ASAP7_75t_R_unit[[:space:]]' $netlists | tr -d ' \t' | sort -u)
[ -n "$masters" ] || fail "no register in the netlists"
echo '`timescale 1ns / 1ps' >"$wrappers"
for wrapped in $masters; do
  master=${wrapped%_unit}
  awk -v master="$master" '
    $1 == "module" && $2 == master { inside = 1; sub(/^[^(]*\(/, ""); sub(/\).*$/, ""); gsub(/[ \t]/, ""); ports = $0; next }
    inside && $1 == "output" { sub(/;.*$/, "", $2); outputs[$2] = 1 }
    inside && $1 == "endmodule" { inside = 0; found = 1 }
    END {
      if (!found) exit 1
      count = split(ports, port, ",")
      printf "module %s_unit (%s);\n", master, ports
      connections = ""
      for (i = 1; i <= count; i++) {
        name = port[i]
        if (name in outputs) {
          printf "  output %s;\n  wire %s_cell;\n  assign #0.02 %s = %s_cell;\n", name, name, name, name
          connections = connections sprintf("%s.%s(%s_cell)", connections == "" ? "" : ", ", name, name)
        } else {
          printf "  input %s;\n", name
          connections = connections sprintf("%s.%s(%s)", connections == "" ? "" : ", ", name, name)
        }
      }
      printf "  %s base (%s);\nendmodule\n\n", master, connections
    }' "$seq_model" >>"$wrappers" || fail "no model of $master in $seq_model"
done
netlists="$netlists $wrappers"

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# A chain line holds the scan port index and then its flops in shift order.
# At the engine, slice i carries its own chains on ports 7i to 7i+6.
[ -f "$slice_chains" ] || fail "no chain file $slice_chains"
if [ "$level" = bre_engine ]; then
  [ -f build/bre_engine/chains.txt ] || fail "no chain file build/bre_engine/chains.txt"
fi
slice_count=$(awk 'END {print NR}' "$slice_chains")
lengths=$build/chain_lengths.svh
awk -v level="$level" -v chains="$slice_count" -v slice_file="$slice_chains" '
  FILENAME == slice_file { slice[$1] = NF - 1; next }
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
  }' "$slice_chains" $( [ "$level" = bre_engine ] && echo build/bre_engine/chains.txt ) \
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
