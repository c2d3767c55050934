#!/usr/bin/env bash
# Failing cases of the spare cell check

set -uo pipefail

usage="usage: check_spares_case.sh LEVEL LAYOUT OUT"
level=${1:?$usage}
layout=${2:?$usage}
out=${3:?$usage}
: "${PNR:?PNR must name the router command}"
targets=scripts/spare_targets.txt
rm -rf "$out"
mkdir -p "$out"
failed=0

# run the check on one layout and targets file, keeping its log
check() {
  LEVEL=$level LAYOUT_DB=$1 SPARE_TARGETS=$2 $PNR scripts/check_spares.tcl > "$3" 2>&1
}

# The unedited layout gives the faults that a case must not already show, and the cluster to remove.
echo "check_spares_case: $level, $layout, output in $out"
check "$layout" "$targets" "$out/unedited.log"
grep -h "^check_spares: FAIL\|^CHECK SPARES" "$out/unedited.log" | sed "s/^/  unedited: /"
cluster=$(sed -n "s/^check_spares: cluster \([0-9]*\) alone covers \([0-9]*\) control cells$/\2 \1/p" "$out/unedited.log" \
  | sort -n -r | awk '$1 > 0 { print $2; exit }')
if [ -z "$cluster" ]; then
  echo "check_spares_case: FAIL no cluster of the unedited layout alone covers a control cell, so no removal can be seen"
  failed=1
fi

# see one case fail with its fault: name, layout, targets, fault
expect() {
  local name=$1 edited=$2 case_targets=$3 fault=$4
  if check "$edited" "$case_targets" "$out/$name.log"; then
    echo "check_spares_case: FAIL the check passed case $name"
    failed=1
  elif grep -q -E "$fault" "$out/unedited.log"; then
    echo "check_spares_case: FAIL the unedited layout already shows '$fault', so case $name proves nothing"
    failed=1
  elif ! grep -m 1 -E "$fault" "$out/$name.log" | sed "s/^/  $name: /" | grep .; then
    echo "check_spares_case: FAIL case $name failed without '$fault'"
    grep -h "^check_spares: FAIL\|^Error" "$out/$name.log" | head -n 3
    failed=1
  fi
  rm -f "$out/$name.odb"
}

# edit a copy of the layout: name, edit, cluster
edit() {
  LAYOUT_DB=$layout EDITED_DB=$out/$1.odb EDIT=$2 CLUSTER=$3 $PNR tests/cases/spare_edit.tcl > "$out/$1_edit.log" 2>&1
  status=$?
  grep -h "^spare_edit: " "$out/$1_edit.log"
  if [ $status -ne 0 ] || [ ! -f "$out/$1.odb" ]; then
    echo "check_spares_case: FAIL the edit $2 could not be made"
    failed=1
    return 1
  fi
}

# edited layouts
if [ -n "$cluster" ] && edit remove_cluster remove_cluster "$cluster"; then
  expect remove_cluster "$out/remove_cluster.odb" "$targets" "control cells lie over"
fi
kind=$(awk -v level="$level" '$1 == "kind" && index(" " $0 " ", " " level " ") { last = $2 } END { print last }' "$targets")
if KIND=$kind edit remove_kind remove_kind 0; then
  expect remove_kind "$out/remove_kind.odb" "$targets" "cluster 0 lacks (.*, )?$kind(,|$)"
fi
if edit move_cell move_cell 0; then
  expect move_cell "$out/move_cell.odb" "$targets" "cluster 0 spans .* um, over"
fi
if edit connect_output connect_output 0; then
  expect connect_output "$out/connect_output.odb" "$targets" "spare output spare_0_nand2_0/Y drives net"
fi
if edit open_input open_input 0; then
  expect open_input "$out/open_input.odb" "$targets" "spare input spare_0_nor2_0/A is open"
fi
if edit clock_on_tree clock_on_tree 0; then
  expect clock_on_tree "$out/clock_on_tree.odb" "$targets" "spare input spare_0_dff_0/CLK is on net .*, not spare_0_lo"
fi
if edit no_spare remove_all 0; then
  expect no_spare "$out/no_spare.odb" "$targets" "no spare cell in"
fi

# edited targets and a missing layout
unit=$(awk -v level="$level" '$1 == "unit" && $2 == level { print $3; exit }' "$targets")
sed "s/^\(unit $level $unit \)\(.*\)/\1\2_absent/" "$targets" > "$out/targets_no_register.txt"
expect no_register "$layout" "$out/targets_no_register.txt" "unit $unit \(.*_absent\) has no register"
sed "s/^\(minimum $level gate\) .*/\1 100000/" "$targets" > "$out/targets_minimum.txt"
expect minimum "$layout" "$out/targets_minimum.txt" "spare gates against at least 100000"
sed "s/^cover_distance \(.*\)/cover_distance \1 um/" "$targets" > "$out/targets_unparsed.txt"
expect unparsed "$layout" "$out/targets_unparsed.txt" "line [0-9]+ unparsed: cover_distance"
expect no_layout "$out/absent.odb" "$targets" "missing input .*absent.odb"

if [ $failed -ne 0 ]; then
  echo "CHECK SPARES CASE FAIL"
  exit 1
fi
echo "CHECK SPARES CASE PASS"
