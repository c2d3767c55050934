#!/usr/bin/env bash
# Formal proofs: surviving mutants that change nothing at the ports, and the order of the lane's command entries

set -uo pipefail

out=build/formal
limit=${FORMAL_LIMIT_S:-900}
mode=${1:-prove}
only=${2:-}
mkdir -p "$out"

# job, mutant that mutate.py writes, top parameter of the bad case
jobs=(
  "swap_lane best_swap COMPARE_SEARCH_SWAP=1"
  "swap_sequencer - FREE_CHECK_SWAP=1"
  "last_slot_load - SLOT=5"
  "schedule_entries - BAD=1"
  "report_link check_metric STALLS=1"
  "slot_window window_bit EVERY_CYCLE=1"
  "read_gate read_enable TEST_EN=1"
  "read_request set_valid_term LATE_SETTINGS=1"
)

failed=0
ran=0
for entry in "${jobs[@]}"; do
  read -r job mutant bad <<< "$entry"

  # run one job alone when one is named
  if [ -n "$only" ] && [ "$job" != "$only" ]; then
    continue
  fi
  ran=$((ran + 1))

  # write the mutant copy
  if [ "$mutant" != "-" ]; then
    python3 formal/mutate.py "$mutant" "$out/$mutant.sv" || { failed=$((failed + 1)); continue; }
  fi

  # The bad case sets one top parameter, under which the proof must fail.
  script=formal/$job.sby
  name=$job
  if [ "$mode" = "case" ]; then
    name=${job}_case
    script=$out/$name.sby
    sed "s/^read_slang /read_slang -G $bad /" "formal/$job.sby" > "$script"
  fi

  echo "proof $name: running, limit $limit s"
  start=$SECONDS
  timeout "$limit" sby -f "$script" -d "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  result=$(grep -o "DONE ([A-Z]*" "$out/$name.log" | tail -n 1 | sed 's/DONE (//')
  [ $status -eq 124 ] && result=TIMEOUT
  echo "proof $name: ${result:-no result} in $((SECONDS - start)) s, see $out/$name.log"

  # A proof passes on PASS alone. A bad case passes on FAIL alone.
  if [ "$mode" = "case" ]; then
    [ "$result" = "FAIL" ] || failed=$((failed + 1))
  else
    [ "$result" = "PASS" ] || failed=$((failed + 1))
  fi
done

if [ $ran -eq 0 ]; then
  echo "proofs: no job named '$only'"
  exit 1
fi
if [ $failed -gt 0 ]; then
  echo "proofs: $failed of $ran did not end as expected ($mode)"
  exit 1
fi
echo "proofs: all $ran ended as expected ($mode)"
