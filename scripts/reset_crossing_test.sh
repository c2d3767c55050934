#!/usr/bin/env bash
# Reset crossings into the FEC bus, in the simulator

set -uo pipefail

usage="usage: reset_crossing_test.sh rtl|read_enable_pins|line_clear_pin OUT"
case=${1:?$usage}
out=${2:?$usage}
runs=${RUNS:-line:fclk fclk:fclk fclk:line}
offsets=${OFFSETS:-20}
seed=${SEED:-1}
: "${SIM:?SIM must name the simulator command}"
bench=tests/reset_crossing/visor_reset_crossing_tb.sv
mkdir -p "$out"
rm -f "$out"/*.log "$out"/files.f

# gather sources: RTL, macro and cell models, bench
files=$(python3 scripts/design_info.py design.json files) || exit 1

# Each case puts back one path by which a reset pin reaches a register of the other clock.
if [ "$case" != rtl ]; then
  edit=tests/cases/reset_crossing_$case.sed
  if [ ! -f "$edit" ]; then
    echo "$usage"
    exit 1
  fi
  sed -f "$edit" rtl/visor_fsi.sv > "$out/visor_fsi.edited.sv" || exit 1
  changed=$(diff rtl/visor_fsi.sv "$out/visor_fsi.edited.sv" | grep -c '^>')
  removed=$(diff rtl/visor_fsi.sv "$out/visor_fsi.edited.sv" | grep -c '^<')
  if [ "$changed" -ne 1 ] || [ "$removed" -ne 1 ]; then
    echo "reset_crossing_test: FAIL $edit changed $changed lines of rtl/visor_fsi.sv, expected 1"
    exit 1
  fi
  files=$(printf '%s\n' $files | sed "s#^rtl/visor_fsi.sv\$#$out/visor_fsi.edited.sv#")
  if ! printf '%s\n' $files | grep -q "visor_fsi.edited.sv"; then
    echo "reset_crossing_test: FAIL design.json names no rtl/visor_fsi.sv to replace"
    exit 1
  fi
  echo "reset_crossing_test: $case puts back:"
  diff rtl/visor_fsi.sv "$out/visor_fsi.edited.sv" | grep '^>' | sed 's/^> */  /'
fi
printf '%s\n' $files tb/models/*.sv tb/cells/*.sv tb/visor_tb_pkg.sv "$bench" > "$out/files.f"
echo "reset_crossing_test: $case, runs $runs, $offsets offsets each, seed $seed, sources in $out/files.f"

# one run per reset and swept clock, each through every offset
passed=0
failed=0
for run in $runs; do
  reset=${run%%:*}
  sweep=${run##*:}
  log=$out/${reset}_${sweep}.log
  echo "run +reset=$reset +sweep=$sweep +offsets=$offsets +seed=$seed"
  start=$SECONDS
  $SIM -f "$out/files.f" --top visor_reset_crossing_tb +reset=$reset +sweep=$sweep +offsets=$offsets +seed=$seed 2>&1 \
    | tee "$log" | grep --line-buffered "reset_crossing: \(lrst_n\|frst_n\|reset [0-9]*,\)\|BENCH FAIL: " | sed -u "s/^/  /"
  status=${PIPESTATUS[0]}
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "  $reset reset, $sweep offsets: pass in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "  $reset reset, $sweep offsets: FAIL (exit $status, last line: ${last:-none}) in $((SECONDS - start)) s, see $log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
