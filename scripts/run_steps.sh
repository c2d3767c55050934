#!/usr/bin/env bash
# Test steps with a summary

set -uo pipefail

out=${STEPS_OUT:-build/test}
mkdir -p "$out"
passed=0
failed=0
summary=()

# run each make target, keeping its log
for step in "$@"; do
  echo "=== $step"
  start=$SECONDS
  make --no-print-directory "$step" 2>&1 | tee "$out/$step.log"
  status=${PIPESTATUS[0]}
  seconds=$((SECONDS - start))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    summary+=("$(printf '%-16s pass %5d s' "$step" "$seconds")")
  else
    failed=$((failed + 1))
    summary+=("$(printf '%-16s FAIL %5d s  (%s)' "$step" "$seconds" "$out/$step.log")")
  fi
  echo "=== $step: exit $status after $seconds s"
done

echo
printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
