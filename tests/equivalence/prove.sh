#!/usr/bin/env bash
# ============================================================================
# prove.sh
# Equivalence of the design and one mutant, functional mode
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/equivalence
case_file=$(realpath "$1")
name=$(basename "$case_file" .txt)
build=${2:-$root/build/equivalence}/$name
seconds=${PROOF_SECONDS:-120}

mkdir -p "$build"
cd "$root"

# Case
field() {
  awk -v key="$1" '$1 == key { $1 = ""; print substr($0, 2) }' "$case_file"
}

top=$(field design)
expect=$(field expect)
cuts=$(field cut | tr '\n' ' ')
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "designs/$top.json")

# Design with the cut instances as ports. Both copies hold the same cut
# instance from the same start, so its outputs are shared inputs of the miter
# and its inputs are compared outputs.
cat > "$build/design.ys" <<SCRIPT
read_slang --top $top --single-unit --keep-hierarchy --ignore-timing --ignore-assertions $cases/ICGx1_ASAP7_75t_R.sv $cases/fakeram_256x128.sv $files
hierarchy -top $top
proc
SCRIPT
for cut in $cuts; do
  echo "select -assert-min 1 $top/$cut" >> "$build/design.ys"
  echo "setattr -set keep_hierarchy 1 $top/$cut" >> "$build/design.ys"
done
cat >> "$build/design.ys" <<SCRIPT
flatten
opt_clean
formalff -declockgate
opt_clean
select -assert-none $top/t:\$dlatch
select -assert-none $top/w:fabric_clk %co:+[CLK] $top/w:fabric_clk %d
async2sync $top
formalff -clk2ff $top
SCRIPT
for cut in $cuts; do
  echo "expose -evert $top/$cut" >> "$build/design.ys"
done
cat >> "$build/design.ys" <<SCRIPT
expose -input w:*.u_macro.read_word w:*.u_macro.idle_word
expose w:*.u_macro.read_address w:*.u_macro.write_enable w:*.u_macro.written_word
opt_clean
write_json $build/design.json
SCRIPT
yosys -q -l "$build/design.log" -s "$build/design.ys" > /dev/null 2>&1

python3 "$root/tests/equivalence/prepare.py" "$build/design.json" "$top" "$case_file" "$build/pair.json"

# Miter over every output, from a start of zeros
cat > "$build/miter.ys" <<SCRIPT
read_json $build/pair.json
miter -equiv -flatten gold mutant miter
hierarchy -top miter
setundef -zero -init
setundef -zero
techmap
opt -fast
aigmap
opt_clean
write_aiger -zinit $build/miter.aig
SCRIPT
yosys -q -l "$build/miter.log" -s "$build/miter.ys" > /dev/null 2>&1

# Sequential equivalence from that start. A time-out leaves it undecided.
(cd "$build" && timeout $((seconds * 3)) yosys-abc -c "read_aiger miter.aig; print_stats; dprove -T $seconds" > abc.log 2>&1) || true

# Verdict
if grep -aq "Networks are equivalent" "$build/abc.log"; then
  result=equivalent
elif grep -aq "Networks are not equivalent" "$build/abc.log"; then
  result=different
else
  result=undecided
fi
echo "$name: $result, expected $expect"
grep -a -E "^Networks are|was asserted in frame" "$build/abc.log" | sed 's/^/  /'
[ "$result" = "$expect" ]
