#!/usr/bin/env bash
# Clock trees through both levels

set -uo pipefail

lane=${1:-build/signoff/visor_lane}
top=${2:-build/signoff/visor_fsi}
out=${3:-build/clock_report}
modes=${MODES:-func_a func_b shift}
corners=${CORNERS:-SS TT FF}
: "${TIMER:?TIMER must name the timer command}"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

fail() {
  echo "clock_report: FAIL $1"
  echo "CLOCK REPORT FAIL${grade_name:+ at $grade_name}"
  exit 1
}

# Check the grade and that both sign-off runs were judged at it
grade_name=""
chosen=$(python3 scripts/speed_grade.py grade) || { echo "$chosen"; fail "no speed grade chosen"; }
grade_name=$chosen
periods=$(python3 scripts/speed_grade.py periods visor_fsi) || { echo "$periods"; fail "no clock periods of the grade"; }
echo "clock_report: $grade_name grade, periods in ps: $periods"
echo "clock_report: lane run $lane, top run $top, output in $out"
python3 scripts/speed_grade.py run visor_lane "$lane" || fail "the lane run is not of the $grade_name grade"
python3 scripts/speed_grade.py run visor_fsi "$top" || fail "the top run is not of the $grade_name grade"
mkdir -p "$out"

# Copy the sequential libraries of each corner as sign-off reads them
for corner in $corners; do
  mkdir -p "$out/liberty/$corner"
  python3 scripts/check_views.py gate-libs "$out/liberty/$corner" \
    "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_${corner}_nldm_220123.lib || fail "no library copies at $corner"
done

# Run one session for each mode and corner
failed=0
for mode in $modes; do
  for corner in $corners; do
    session=${mode}_$corner
    rm -f "$out/$session.result"
    echo "clock_report: $session started"
    LANE_DIR=$lane TOP_DIR=$top MODE=$mode CORNER=$corner OUT=$out LIBERTY_DIR=$out/liberty/$corner \
      GRADE_PERIODS="$periods" $TIMER scripts/clock_report.tcl > "$out/$session.log" 2>&1
    status=$?
    grep -h "^clock_report: \|^CLOCK REPORT SESSION" "$out/$session.log"
    if [ $status -ne 0 ] || ! grep -qx "CLOCK REPORT SESSION PASS" "$out/$session.log"; then
      grep -qx "CLOCK REPORT SESSION FAIL" "$out/$session.log" || tail -n 5 "$out/$session.log"
      failed=1
    fi
  done
done

# Tabulate the sessions
echo
echo "clock_report: $grade_name grade, insertion and skew at the registers, limits in the functional modes alone"
printf '%-7s %-6s %-6s %13s %8s\n' mode corner clock "insertion ps" "skew ps"
for mode in $modes; do
  for corner in $corners; do
    result=$out/${mode}_$corner.result
    if [ ! -f "$result" ] || ! grep -q "^seconds " "$result"; then
      echo "clock_report: FAIL no result from $mode at $corner"
      failed=1
      continue
    fi
    clocks=$(awk '$1 == "insertion" { print $2 }' "$result")
    [ -n "$clocks" ] || { echo "clock_report: FAIL no clock figures from $mode at $corner"; failed=1; }
    for clock in $clocks; do
      awk -v m="$mode" -v c="$corner" -v k="$clock" '$2 == k { value[$1] = $3 }
        END { printf "%-7s %-6s %-6s %13s %8s\n", m, c, k, value["insertion"], value["skew"] }' "$result"
    done
  done
done
echo
echo "clock_report: $grade_name grade, slowest edge at any pin of the clock trees"
printf '%-7s %-6s %10s %10s  %s\n' mode corner "slew ps" "tree pins" "slowest pin"
for mode in $modes; do
  for corner in $corners; do
    result=$out/${mode}_$corner.result
    [ -f "$result" ] || continue
    awk -v m="$mode" -v c="$corner" '{ value[$1] = $2 }
      END { if (!("slew" in value)) exit 1; printf "%-7s %-6s %10s %10s  %s\n", m, c, value["slew"], value["tree_pins"], value["slowest"] }' "$result" \
      || { echo "clock_report: FAIL no slew figure from $mode at $corner"; failed=1; }
  done
done

echo
if [ $failed -ne 0 ]; then
  echo "CLOCK REPORT FAIL at $grade_name"
  exit 1
fi
echo "CLOCK REPORT PASS at $grade_name"
