#!/usr/bin/env bash
# ============================================================================
# run.sh
# Every mutant equivalence case, three at a time
# ============================================================================

set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/equivalence}
jobs=${JOBS:-3}

mkdir -p "$build"

ls "$root"/tests/cases/equivalence/*.txt \
  | xargs -P "$jobs" -I {} sh -c '"$0" "$1" "$2" > "$2/$(basename "$1" .txt).out" 2>&1' "$root/tests/equivalence/prove.sh" {} "$build"

# One verdict line per case, then the total
passed=0
failed=0
for out in "$build"/*.out; do
  grep -v "^mutation:" "$out"
  if grep -q "^$(basename "$out" .out): \([a-z]*\), expected \1$" "$out"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
