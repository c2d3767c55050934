#!/usr/bin/env bash
# The lane's buffered check report against later reports that it drops, in the simulator

set -uo pipefail

usage="usage: check_buffer_test.sh rtl|unfixed OUT"
case=${1:?$usage}
out=${2:?$usage}
runs=${RUNS:-rearm:1 rearm:2 lost:1 lost:2}
: "${SIM:?SIM must name the simulator command}"
bench=tests/check_buffer/visor_check_buffer_tb.sv
edit=tests/cases/check_buffer_store.sed
period=$(python3 -c 'import json; print(json.load(open("designs/visor_lane.json"))["clocks"][0]["period_ns"])') || exit 1
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.f

# gather sources: the lane's RTL, cell models, bench
files=$(python3 scripts/design_info.py designs/visor_lane.json files) || exit 1
if ! printf '%s\n' $files | grep -qx "rtl/visor_lane_report.sv"; then
  echo "check_buffer_test: FAIL designs/visor_lane.json names no rtl/visor_lane_report.sv to replace"
  exit 1
fi

# The unfixed copy loads the check buffer in every cycle but the one that stores a report.
if [ "$case" = unfixed ]; then
  sed -f "$edit" rtl/visor_lane_report.sv > "$out/visor_lane_report.edited.sv" || exit 1
  changed=$(diff rtl/visor_lane_report.sv "$out/visor_lane_report.edited.sv" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "check_buffer_test: FAIL $edit changed $changed lines of rtl/visor_lane_report.sv, expected 1"
    exit 1
  fi
  files=$(printf '%s\n' $files | sed "s#^rtl/visor_lane_report.sv\$#$out/visor_lane_report.edited.sv#")
elif [ "$case" != rtl ]; then
  echo "$usage"
  exit 1
fi
printf '%s\n' $files tb/cells/*.sv tb/visor_tb_pkg.sv "$bench" > "$out/files.f"

echo "check_buffer_test: $case, runs $runs, +period_ns=$period"
passed=0
failed=0
for run in $runs; do
  name=${run%%:*}
  seed=${run##*:}
  log=$out/${name}_seed$seed.log
  echo "run +case=$name +seed=$seed"
  start=$SECONDS
  $SIM -f "$out/files.f" --top visor_check_buffer_tb +case=$name +seed=$seed +period_ns=$period 2>&1 \
    | tee "$log" | grep --line-buffered ": \(training word\|delivered .*buffer\|.*dropped, link\|[0-9]* check reports delivered\)\|BENCH FAIL" \
    | sed -u "s/^/  /"
  status=${PIPESTATUS[0]}
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "  $name seed $seed: pass in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "  $name seed $seed: FAIL (exit $status, last line: ${last:-none}) in $((SECONDS - start)) s, see $log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
