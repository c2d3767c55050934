#!/usr/bin/env bash
# Test steps with a summary

set -uo pipefail

out=${STEPS_OUT:-build/test}
mkdir -p "$out"
passed=0
failed=0
summary=()

# Steps named in SIDE_STEPS run one after another beside the others, each with its own thread count,
# so that the longest bench does not hold up the rest. Their output goes to their logs only.
side_steps=(${SIDE_STEPS:-})

# run one make target, keeping its log and its verdict in a file of its own
run_step() {
  local step=$1 show=$2 start=$SECONDS status
  if [ "$show" = yes ]; then
    make --no-print-directory "$step" 2>&1 | tee "$out/$step.log"
    status=${PIPESTATUS[0]}
  else
    make --no-print-directory "$step" > "$out/$step.log" 2>&1
    status=$?
  fi
  echo "$status $((SECONDS - start))" > "$out/$step.status"
  echo "=== $step: exit $status after $((SECONDS - start)) s"
}

# count one finished step
tally() {
  local step=$1 status seconds
  if ! read -r status seconds < "$out/$step.status"; then
    status=1
    seconds=0
  fi
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    summary+=("$(printf '%-16s pass %5d s' "$step" "$seconds")")
  else
    failed=$((failed + 1))
    summary+=("$(printf '%-16s FAIL %5d s  (%s)' "$step" "$seconds" "$out/$step.log")")
  fi
}

# start the side steps
rm -f "$out"/*.status
side_pid=""
if [ ${#side_steps[@]} -gt 0 ]; then
  echo "=== beside the others: ${side_steps[*]}"
  (
    for step in "${side_steps[@]}"; do
      run_step "$step" no
    done
  ) &
  side_pid=$!
fi

# run the main steps in order
for step in "$@"; do
  echo "=== $step"
  run_step "$step" yes
  tally "$step"
done

# wait for the side steps and show how they ended
if [ -n "$side_pid" ]; then
  echo "=== waiting for ${side_steps[*]}"
  wait "$side_pid"
  for step in "${side_steps[@]}"; do
    echo "=== $step (last lines of $out/$step.log)"
    tail -n 15 "$out/$step.log"
    tally "$step"
  done
fi

echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
