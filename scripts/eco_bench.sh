#!/usr/bin/env bash
# Bench runs of a source copy in Verilator

set -uo pipefail

# source copy, output folder, pass or fail, and runs to make in place of design.json's
source_dir=$1
out=$2
expect=${3:-pass}
shift 3 2>/dev/null || shift $#
threads=${ECO_BENCH_THREADS:-3}
here=$(cd "$(dirname "$0")" && pwd)

if [ ! -f "$source_dir/design.json" ]; then
  echo "eco_bench: FAIL no design.json in $source_dir"
  exit 1
fi
source_dir=$(cd "$source_dir" && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)

# gather sources as the sign-off bench does
cd "$source_dir" || exit 1
files=$(python3 "$here/design_info.py" design.json files) || exit 1
bench_files=$(python3 "$here/design_info.py" design.json bench-files) || exit 1
top=$(python3 "$here/design_info.py" design.json bench-top) || exit 1
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") || exit 1

# build once
echo "eco_bench: building $top from $source_dir"
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -j "$threads" \
  --Mdir "$out/obj" --top-module "$top" -o bench \
  tb/models/*.sv tb/cells/*.sv $files $bench_files > "$out/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  echo "eco_bench: FAIL the bench does not build, see $out/build.log"
  grep -m 5 "%Error" "$out/build.log"
  exit 1
fi
echo "eco_bench: built in $((SECONDS - start)) s"

# one run a line
if [ $# -gt 0 ]; then
  runs=$(for plusargs in "$@"; do echo "$plusargs +period_ns=$period"; done)
else
  runs=$(python3 "$here/design_info.py" design.json runs) || exit 1
fi

# run each entry
passed=0
failed=0
wrong=0
number=0
total=0
while read -r plusargs; do
  number=$((number + 1))
  log=$out/run$number.log
  echo "eco_bench: run $number: $plusargs"
  start=$SECONDS
  # A run that must fail goes on past its first error, so that every lane's failure shows.
  limit=""
  [ "$expect" = fail ] && limit="+verilator+error+limit+200"
  timeout 300 "$out/obj/bench" +verilator+seed+1 $limit $plusargs > "$log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  total=$((total + seconds))
  last=$(grep -v '^\s*$' "$log" | grep -v '^- ' | tail -n 1)
  simulated=$(sed -n 's/.*\$finish at \([0-9.]*[a-z]*\);.*/\1/p' "$log" | tail -n 1)
  first_fail=$(grep -m 1 "BENCH FAIL: " "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ -z "$first_fail" ]; then
    passed=$((passed + 1))
    echo "  pass in $seconds s, ${simulated:-?} simulated"
    [ "$expect" = fail ] && wrong=$((wrong + 1))
  else
    failed=$((failed + 1))
    if [ "$expect" = fail ] && [ -n "$first_fail" ] && ! grep -q "watchdog" <<< "$first_fail"; then
      echo "  fails as it must, first failure of each subcarrier:"
      for k in 0 1 2 3; do
        grep -m 1 "BENCH FAIL: subcarrier $k\|BENCH FAIL: .*lane $k " "$log" | sed 's/.*BENCH FAIL: /    /'
      done
    else
      echo "  FAIL (exit $status, last line: ${last:-none}), see $log"
      [ -n "$first_fail" ] && echo "  first failure: ${first_fail#*BENCH FAIL: }"
      [ "$expect" = fail ] && wrong=$((wrong + 1))
    fi
  fi
done <<< "$runs"

echo "eco_bench: $passed passed, $failed failed, $total s of runs"
if [ "$expect" = fail ]; then
  [ $wrong -eq 0 ] && [ $failed -gt 0 ]
else
  [ $failed -eq 0 ] && [ $passed -gt 0 ]
fi
