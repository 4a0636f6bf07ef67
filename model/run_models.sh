#!/bin/sh
# ============================================================================
# run_models.sh
# Generate, compile and run the Murphi models
# ============================================================================
#
# run_models.sh [DIRECTORY]                      correct models
# run_models.sh --variant MODEL NAME [DIRECTORY]  one broken variant
# run_models.sh --broken [DIRECTORY]             every broken variant must fail
#
# A broken variant run exits non-zero when the checker finds its error.

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$model_dir")
threads=4
time_limit=300

mode=correct
variant_model=
variant_name=
case "${1:-}" in
  --variant)
    mode=variant
    variant_model=${2:?model name}
    variant_name=${3:?variant name}
    shift 3
    ;;
  --broken)
    mode=broken
    shift
    ;;
esac
output=${1:-$root/build/model}
mkdir -p "$output" || exit 2
output=$(cd "$output" && pwd)

# ----------------------------------------------------------------------------
# One checker run: model, run name, deadlock mode, constant settings
# Prints one verdict line and leaves the log in the output folder.
# ----------------------------------------------------------------------------

check() {
  model=$1
  name=$2
  deadlock=$3
  shift 3

  source="$output/$name.m"
  cp "$model_dir/$model.m" "$source" || return 2
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    grep -q "^  $key *:" "$source" || { echo "$name: unknown constant $key"; return 2; }
    sed -i "s/^\(  $key *: *\)[A-Z0-9_]*;/\1$value;/" "$source"
  done

  rumur --quiet --threads "$threads" --deadlock-detection "$deadlock" \
    --output "$output/$name.c" "$source" || { echo "$name: ERROR in rumur"; return 2; }
  cc -O2 -mcx16 -o "$output/$name" "$output/$name.c" -lpthread \
    || { echo "$name: ERROR in cc"; return 2; }

  start=$(date +%s)
  timeout "$time_limit" "$output/$name" > "$output/$name.log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$output/$name.log" | tail -n 1)
  failure=$(grep -m 1 -E 'failed|deadlock' "$output/$name.log" \
    | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')

  if [ "$status" -eq 124 ]; then
    echo "$name: ERROR time-out after $time_limit s"
    return 2
  elif [ "$status" -eq 0 ] && grep -q 'No error found' "$output/$name.log"; then
    echo "$name: PASS, $states states, $seconds s"
    return 0
  elif [ -n "$failure" ]; then
    echo "$name: FAIL, $failure, $states states, $seconds s"
    return 1
  else
    echo "$name: ERROR exit status $status, see $output/$name.log"
    return 2
  fi
}

deadlock_mode() {
  case $1 in
    protocol) echo stuck ;;
    *)        echo off ;;
  esac
}

# ----------------------------------------------------------------------------
# Broken variants: model, name, revision settings, error that each must show
# ----------------------------------------------------------------------------

variants() {
  cat <<EOF
protocol ARM_LOADS_COUNT   -     deadlock
protocol SHARED_LANDING    -     full landing register
protocol EARLY_APPLIED     -     misses a counted word
protocol NO_PENDING_BITS   -     deadlock
protocol CREDIT_PER_WORD   -     queue credits conserved
pipeline NO_STORE_PENDING  -     stale operand
pipeline NO_LSU_BLOCK      -     LSU access starved
pipeline NO_FORWARD_R      -     stale operand
pipeline NO_FORWARD_A1     -     stale operand
pipeline NO_HOLD_A1        -     stale operand
pipeline STORE_RACE        -     stale operand
pipeline ECO_NO_HEAD_MATCH ECO=1 stale operand\|once drained
pipeline ECO_NO_QUEUE_HOLD ECO=1 LSU access starved
EOF
}

run_variant() {
  model=$1
  name=$2
  settings=$3
  if [ "$settings" = - ]; then
    settings=
  fi

  # Settings are single words and split on purpose
  # shellcheck disable=SC2086
  check "$model" "${model}_$name" "$(deadlock_mode "$model")" $settings VARIANT="$name"
}

# ----------------------------------------------------------------------------
# Correct models
# ----------------------------------------------------------------------------

if [ "$mode" = correct ]; then
  result=0
  check protocol protocol stuck                                || result=1
  check pipeline pipeline_base off ECO=0                       || result=1
  check pipeline pipeline_eco off ECO=1                        || result=1
  check pipeline pipeline_eco_exact off ECO=1 ALIASED_ROWS=0   || result=1
  exit $result
fi

# ----------------------------------------------------------------------------
# One broken variant
# ----------------------------------------------------------------------------

if [ "$mode" = variant ]; then
  settings=$(variants | awk -v model="$variant_model" -v name="$variant_name" \
    '$1 == model && $2 == name { print $3 }')
  if [ -z "$settings" ]; then
    echo "${variant_model}_$variant_name: unknown variant"
    exit 2
  fi
  run_variant "$variant_model" "$variant_name" "$settings"
  exit $?
fi

# ----------------------------------------------------------------------------
# Every broken variant, each with the error it must show
# ----------------------------------------------------------------------------

result=0
while read -r model name settings expected; do
  line=$(run_variant "$model" "$name" "$settings")
  status=$?
  echo "$line"
  if [ "$status" -ne 1 ]; then
    echo "${model}_$name: expected a failure"
    result=1
  elif ! echo "$line" | grep -q "$expected"; then
    echo "${model}_$name: expected \"$expected\""
    result=1
  fi
done <<EOF
$(variants)
EOF
exit $result
