#!/usr/bin/env bash
# Line reset test in the simulator

set -uo pipefail

usage="usage: line_reset_test.sh rtl|mutant OUT"
case=${1:?$usage}
out=${2:?$usage}
seeds=${SEEDS:-1 2 3}
: "${SIM:?SIM must name the simulator command}"
bench=tests/line_reset/visor_line_reset_tb.sv
edit=tests/cases/line_reset_lane_rst_a.sed
mkdir -p "$out"
rm -f "$out"/run*.log "$out"/files.f

# gather sources: RTL, macro and cell models, bench
files=$(python3 scripts/design_info.py design.json files) || exit 1

# The mutant copy gives the lanes a clock mux whose LCLKA reset synchronizer (u_rst_a) ignores
# lrst_n. The top's own mux keeps the unchanged modules.
if [ "$case" = mutant ]; then
  for name in visor_reset_sync:3 visor_clock_mux:2 visor_lane:1; do
    module=${name%%:*}
    expected=${name##*:}
    sed -f "$edit" "rtl/$module.sv" > "$out/$module.edited.sv" || exit 1
    changed=$(diff "rtl/$module.sv" "$out/$module.edited.sv" | grep -c '^>')
    if [ "$changed" -ne "$expected" ]; then
      echo "line_reset_test: FAIL $edit changed $changed lines of rtl/$module.sv, expected $expected"
      exit 1
    fi
  done
  edited="$out/visor_reset_sync.edited.sv $out/visor_clock_mux.edited.sv $out/visor_lane.edited.sv"
  files=$(printf '%s\n' $files | sed "s#^rtl/visor_lane.sv\$#$edited#")
  if ! printf '%s\n' $files | grep -q "visor_lane.edited.sv"; then
    echo "line_reset_test: FAIL design.json names no rtl/visor_lane.sv to replace"
    exit 1
  fi
elif [ "$case" != rtl ]; then
  echo "$usage"
  exit 1
fi
printf '%s\n' $files tb/models/*.sv tb/cells/*.sv tb/visor_tb_pkg.sv "$bench" > "$out/files.f"
echo "line_reset_test: $case, seeds $seeds, sources in $out/files.f"

# one run per seed, LCLKA at 1.0 ns as sign-off runs it
passed=0
failed=0
for seed in $seeds; do
  log=$out/run$seed.log
  echo "run +seed=$seed +period_ns=1"
  start=$SECONDS
  $SIM -f "$out/files.f" --top visor_line_reset_tb +seed=$seed +period_ns=1 > "$log" 2>&1
  status=$?
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "  pass in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "  FAIL (exit $status, last line: ${last:-none}), see $log"
    grep -m 1 "BENCH FAIL: " "$log" | sed 's/^/  /'
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
