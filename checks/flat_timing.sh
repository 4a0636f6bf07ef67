#!/bin/bash
# ============================================================================
# flat_timing.sh
# Flat timing of the engine in every mode and corner
# ============================================================================
set -uo pipefail

export TOP=${TOP:-bre_engine}
export BLOCK=${BLOCK:-bre_slice}
export INSTANCES=${INSTANCES:-u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7}
export TOP_NETLIST=${TOP_NETLIST:-build/$TOP/final/$TOP.v}
export BLOCK_NETLIST=${BLOCK_NETLIST:-build/$BLOCK/final/$BLOCK.v}
export TOP_SPEF=${TOP_SPEF:-build/$TOP/eco.spef}
export BLOCK_SPEF=${BLOCK_SPEF:-build/$BLOCK/eco.spef}
export SDC=${SDC:-constraints/$TOP.sdc}
export BLOCK_SDC=${BLOCK_SDC:-constraints/$BLOCK.sdc}
out=${OUT:-build/checks/flat_timing}
summary=${SUMMARY:-build/checks/flat_timing.txt}
modes=${MODES:-func shift}
corners=${CORNERS:-SS FF}
# A session of the full engine holds about 1.6 GB before parasitics.
jobs=${JOBS:-2}
limit=${TIME_LIMIT:-1800}

mkdir -p "$out" "$(dirname "$summary")"
rm -f "$summary"

# Every input is looked for here too, so that a missing one fails even
# when no session starts.
failed=0
for file in "$TOP_NETLIST" "$BLOCK_NETLIST" "$TOP_SPEF" "$BLOCK_SPEF" "$SDC" "$BLOCK_SDC"; do
  if [ ! -r "$file" ]; then
    echo "FAIL missing file $file"
    failed=$((failed + 1))
  fi
done

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# One corner a session, because a session with several corners mixes their
# clock latencies.
sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("${mode}_$corner")
  done
done

for session in "${sessions[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  rm -f "$out/$session.result" "$out/$session.status"
  (
    MODE=${session%_*} CORNER=${session#*_} RESULT=$out/$session.result LIBERTY_DIR=$out/liberty_$session \
      timeout "$limit" sta -no_init -no_splash -exit checks/flat_timing.tcl > "$out/$session.log" 2>&1
    echo $? > "$out/$session.status"
  ) &
done
wait

# ----------------------------------------------------------------------------
# Verdicts and summary
# ----------------------------------------------------------------------------

{
  printf "%-6s %-6s %10s %10s %10s  %-8s %s\n" mode corner "setup ps" "TNS ps" "hold ps" verdict "worst setup and hold endpoints"
  for session in "${sessions[@]}"; do
    mode=${session%_*}
    corner=${session#*_}
    status=$(cat "$out/$session.status" 2>/dev/null || echo none)
    read -r result_mode result_corner setup tns hold setup_end hold_end verdict extra < "$out/$session.result" 2>/dev/null
    if [ "${result_mode:-}" != "$mode" ] || [ "${result_corner:-}" != "$corner" ] || [ -z "${verdict:-}" ] || [ -n "${extra:-}" ]; then
      setup=- tns=- hold=- setup_end=- hold_end=- verdict=FAIL
    fi
    if [ "$status" != 0 ] || ! grep -q "^FLAT TIMING PASS $mode $corner\$" "$out/$session.log"; then
      verdict=FAIL
    fi
    printf "%-6s %-6s %10s %10s %10s  %-8s %s %s\n" "$mode" "$corner" "$setup" "$tns" "$hold" "$verdict" "$setup_end" "$hold_end"
    unset result_mode result_corner verdict extra
  done
} > "$summary"
cat "$summary"

for session in "${sessions[@]}"; do
  status=$(cat "$out/$session.status" 2>/dev/null || echo none)
  if [ "$status" = 124 ]; then
    echo "FAIL $session: no verdict within $limit s, see $out/$session.log"
    failed=$((failed + 1))
  elif [ "$status" != 0 ] || ! grep -q "^FLAT TIMING PASS ${session%_*} ${session#*_}\$" "$out/$session.log"; then
    grep "^FAIL" "$out/$session.log" | sed "s/^FAIL /FAIL $session: /"
    grep -q "^FAIL" "$out/$session.log" || echo "FAIL $session: exit $status without a verdict, see $out/$session.log"
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL ($failed)"
  exit 1
fi
echo "FLAT TIMING PASS"
