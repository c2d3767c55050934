#!/usr/bin/env bash
# LANE_EN cleared at a lock decision, in the simulator

set -uo pipefail

usage="usage: lane_en_lock_test.sh rtl|unfixed OUT"
case=${1:?$usage}
out=${2:?$usage}
lags_list=${LAGS_LIST:-design 11}
offsets=${OFFSETS:--6 -3 -2 -1 0 1 2 3 4}
seeds=${SEEDS:-1 2}
: "${SIM:?SIM must name the simulator command}"
bench=tests/lane_en_lock/visor_lane_en_lock_tb.sv
edit=tests/cases/lane_en_lock_settings.sed
mkdir -p "$out"
rm -f "$out"/lags*.log "$out"/*.f

# gather sources: RTL, macro and cell models, bench
files=$(python3 scripts/design_info.py design.json files) || exit 1
if ! printf '%s\n' $files | grep -qx "rtl/visor_pkg.sv"; then
  echo "lane_en_lock_test: FAIL design.json names no rtl/visor_pkg.sv to replace"
  exit 1
fi
lags_lines=$(grep -c '^  localparam int LAGS = [0-9]*;$' rtl/visor_pkg.sv)
if [ "$lags_lines" -ne 1 ]; then
  echo "lane_en_lock_test: FAIL rtl/visor_pkg.sv holds $lags_lines LAGS lines, expected 1"
  exit 1
fi
design_lags=$(sed -n 's/^  localparam int LAGS = \([0-9]*\);$/\1/p' rtl/visor_pkg.sv)

# The unfixed copy loads the deframer's settings on every confirming hit, even as LANE_EN
# turns the lane off.
if [ "$case" = unfixed ]; then
  sed -f "$edit" rtl/visor_lane_sequencer.sv > "$out/visor_lane_sequencer.edited.sv" || exit 1
  changed=$(diff rtl/visor_lane_sequencer.sv "$out/visor_lane_sequencer.edited.sv" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "lane_en_lock_test: FAIL $edit changed $changed lines of rtl/visor_lane_sequencer.sv, expected 1"
    exit 1
  fi
  files=$(printf '%s\n' $files | sed "s#^rtl/visor_lane_sequencer.sv\$#$out/visor_lane_sequencer.edited.sv#")
elif [ "$case" != rtl ]; then
  echo "$usage"
  exit 1
fi

offset_list=$(echo $offsets | tr ' ' ',')
echo "lane_en_lock_test: $case, LAGS $lags_list (design $design_lags), offsets $offset_list, seeds $seeds"

# one run per LAGS and seed, each with a reference pass and a pass per offset
passed=0
failed=0
for lags in $lags_list; do
  [ "$lags" = design ] && lags=$design_lags
  package=rtl/visor_pkg.sv

  # Another LAGS compiles a copy of the package in which only the LAGS line differs.
  if [ "$lags" != "$design_lags" ]; then
    package=$out/visor_pkg_lags$lags.sv
    sed "s/^  localparam int LAGS = [0-9]*;\$/  localparam int LAGS = $lags;/" rtl/visor_pkg.sv > "$package" || exit 1
    changed=$(diff rtl/visor_pkg.sv "$package" | grep '^>')
    if [ "$changed" != ">   localparam int LAGS = $lags;" ]; then
      echo "lane_en_lock_test: FAIL the LAGS $lags copy of rtl/visor_pkg.sv changed other than its LAGS line:"
      diff rtl/visor_pkg.sv "$package" | head -n 5
      exit 1
    fi
  fi
  printf '%s\n' $files tb/models/*.sv tb/cells/*.sv tb/visor_tb_pkg.sv "$bench" \
    | sed "s#^rtl/visor_pkg.sv\$#$package#" > "$out/files_lags$lags.f"

  for seed in $seeds; do
    log=$out/lags${lags}_seed$seed.log
    echo "run LAGS $lags, +seed=$seed +offsets=$offset_list"
    start=$SECONDS
    $SIM -f "$out/files_lags$lags.f" --top visor_lane_en_lock_tb +seed=$seed +offsets=$offset_list 2>&1 \
      | tee "$log" | grep --line-buffered ": \(reference: lane 0 confirms\|reference: subcarrier 0\|offset .*: \(pass\|FAIL\)\)\|BENCH FAIL" \
      | sed -u "s/^/  /"
    status=${PIPESTATUS[0]}
    last=$(grep -v '^\s*$' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      passed=$((passed + 1))
      echo "  LAGS $lags seed $seed: pass in $((SECONDS - start)) s"
    else
      failed=$((failed + 1))
      echo "  LAGS $lags seed $seed: FAIL (exit $status, last line: ${last:-none}) in $((SECONDS - start)) s, see $log"
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
