#!/usr/bin/env bash
# Failing cases of the placed-lane check

set -uo pipefail

usage="usage: check_placed_case.sh LAYOUT OUT"
layout=${1:?$usage}
out=${2:?$usage}
: "${PNR:?PNR must name the router command}"
rm -rf "$out"
mkdir -p "$out"
failed=0
echo "check_placed_case: visor_lane, $layout, output in $out"

# run the check in mode A: name, layout folder, extra constraints
check() {
  LEVEL=visor_lane MODE=func_a BUILD_DIR=$2 STAGE=$(basename "$layout") EXTRA_SDC=$3 $PNR scripts/check_placed.tcl \
    > "$out/$1.log" 2>&1
}

# See one case fail with its fault and with no fault but those that it may also give: name, fault, others
expect() {
  local name=$1 fault=$2 others=$3 log=$out/$1.log
  if [ ! -s "$log" ]; then
    echo "check_placed_case: FAIL case $name did not run"
    failed=1
  elif grep -qx "CHECK PLACED PASS" "$log"; then
    echo "check_placed_case: FAIL the check passed case $name"
    failed=1
  elif ! grep -q "^CHECK PLACED FAIL" "$log"; then
    echo "check_placed_case: FAIL case $name ended without a verdict"
    tail -n 3 "$log"
    failed=1
  elif ! grep -m 1 -E "^check_placed: FAIL $fault" "$log" | sed "s/^/  $name: /" | grep .; then
    echo "check_placed_case: FAIL case $name failed without '$fault'"
    grep -h "^check_placed: FAIL" "$log" | head -n 3
    failed=1
  elif grep "^check_placed: FAIL" "$log" | grep -v -E "^check_placed: FAIL ($fault${others:+|$others})" | grep -m 3 .; then
    echo "check_placed_case: FAIL case $name failed for another reason too"
    failed=1
  fi
}

# Edit a copy of the layout: name, edit. The copy stands in a folder of its own under the layout's name.
edit() {
  mkdir -p "$out/$1"
  LAYOUT_DB=$layout EDITED_DB=$out/$1/$(basename "$layout") EDIT=$2 CLUSTER=0 $PNR tests/cases/spare_edit.tcl \
    > "$out/$1_edit.log" 2>&1
  status=$?
  grep -h "^spare_edit: " "$out/$1_edit.log"
  if [ $status -ne 0 ] || [ ! -f "$out/$1/$(basename "$layout")" ]; then
    echo "check_placed_case: FAIL the edit $2 could not be made"
    failed=1
    return 1
  fi
}

# Names as the timer prints them, as a regular expression
pattern() {
  sed 's/\\//g; s/[]$*^()+?{}|.[]/\\&/g'
}

# A spare flop whose clock pin is on another cluster's tie net
if edit other_tie clock_on_other_tie; then
  check other_tie "$out/other_tie" ""
  expect other_tie "unclocked register clock pin spare_0_dff_0/CLK is on net spare_[1-9][0-9]*_lo, not on its own cluster's tie net" ""
fi

# A functional flop whose clock pin is on a tie net. The registers that it alone fed are left untimed too.
if edit register_on_tie register_on_tie; then
  register=$(sed -n 's/^spare_edit: \(.*\)\/CLK now on net .*/\1/p' "$out/register_on_tie_edit.log" | pattern)
  check register_on_tie "$out/register_on_tie" ""
  expect register_on_tie "unclocked register clock pin $register/CLK belongs to $register, which is no spare cell" \
    "[0-9]+ of [0-9]+ unconstrained endpoints? have no timed path"
fi

# The check gate held off by case analysis, which stops the clock of every register behind it
mkdir -p "$out/stopped_gate"
ln -s "$(realpath "$layout")" "$out/stopped_gate/"
check stopped_gate "$out/stopped_gate" tests/cases/check_placed_stopped_gate.sdc
expect stopped_gate "unclocked register clock pin u_check\.[^ ]*/CLK belongs to u_check\.[^ ]*, which is no spare cell" \
  "unclocked register clock pin u_check\.|[0-9]+ unclocked register clock pins in all are no spare's|[0-9]+ of [0-9]+ unconstrained endpoints? have no timed path"

if [ $failed -ne 0 ]; then
  echo "CHECK PLACED CASE FAIL"
  exit 1
fi
echo "CHECK PLACED CASE PASS"
