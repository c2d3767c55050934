#!/usr/bin/env bash
# FEC bus around a reset of one domain, in the simulator

set -uo pipefail

usage="usage: fec_reset_test.sh rtl|unfixed OUT"
case=${1:?$usage}
out=${2:?$usage}
resets=${RESETS:-line fclk}
leads=${LEADS:-20}
seed=${SEED:-1}
: "${SIM:?SIM must name the simulator command}"
bench=tests/fec_reset/visor_fec_reset_tb.sv
edit=tests/cases/fec_reset_async_lock.sed
mkdir -p "$out"
rm -f "$out"/*.log "$out"/files.f

# gather sources: RTL, macro and cell models, bench
files=$(python3 scripts/design_info.py design.json files) || exit 1

# The unfixed copy clears fec_lock at once with either reset pin.
if [ "$case" = unfixed ]; then
  sed -f "$edit" rtl/visor_fsi.sv > "$out/visor_fsi.edited.sv" || exit 1
  changed=$(diff rtl/visor_fsi.sv "$out/visor_fsi.edited.sv" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "fec_reset_test: FAIL $edit changed $changed lines of rtl/visor_fsi.sv, expected 1"
    exit 1
  fi
  files=$(printf '%s\n' $files | sed "s#^rtl/visor_fsi.sv\$#$out/visor_fsi.edited.sv#")
  if ! printf '%s\n' $files | grep -q "visor_fsi.edited.sv"; then
    echo "fec_reset_test: FAIL design.json names no rtl/visor_fsi.sv to replace"
    exit 1
  fi
elif [ "$case" != rtl ]; then
  echo "$usage"
  exit 1
fi
printf '%s\n' $files tb/models/*.sv tb/cells/*.sv tb/visor_tb_pkg.sv "$bench" > "$out/files.f"
echo "fec_reset_test: $case, resets $resets, $leads leads each, seed $seed, sources in $out/files.f"

# one run per reset, each through every lead
passed=0
failed=0
for reset in $resets; do
  log=$out/$reset.log
  echo "run +reset=$reset +leads=$leads +seed=$seed"
  start=$SECONDS
  $SIM -f "$out/files.f" --top visor_fec_reset_tb +reset=$reset +leads=$leads +seed=$seed 2>&1 \
    | tee "$log" | grep --line-buffered "fec_reset: \(start\|reset [0-9]*,\)\|BENCH FAIL: " | sed -u "s/^/  /"
  status=${PIPESTATUS[0]}
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "  $reset: pass in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "  $reset: FAIL (exit $status, last line: ${last:-none}) in $((SECONDS - start)) s, see $log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
