#!/usr/bin/env bash
# Bench runs in the simulator

set -uo pipefail

design=${1:-design.json}
out=${2:-build/sim}
: "${SIM:?SIM must name the simulator command}"
mkdir -p "$out"

# gather sources: RTL, macro and cell models, bench
files=$(python3 scripts/design_info.py "$design" files) || exit 1
bench_files=$(python3 scripts/design_info.py "$design" bench-files) || exit 1
top=$(python3 scripts/design_info.py "$design" bench-top) || exit 1
printf '%s\n' $files tb/models/*.sv tb/cells/*.sv $bench_files > "$out/files.f"

# run each entry of plusargs
passed=0
failed=0
number=0
while read -r plusargs; do
  number=$((number + 1))
  log=$out/run$number.log
  echo "bench run $number: $plusargs"
  start=$SECONDS
  $SIM -f "$out/files.f" --top "$top" $plusargs > "$log" 2>&1
  status=$?
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "  pass in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "  FAIL (exit $status, last line: ${last:-none}), see $log"
  fi
done < <(python3 scripts/design_info.py "$design" runs)

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
