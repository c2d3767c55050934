#!/usr/bin/env bash
# Liberty views of both levels against flat timing

set -uo pipefail

views_lane=${1:-build/visor_lane/views}
views_top=${2:-build/visor_fsi/views}
flat_lane=${3:-build/signoff/visor_lane}
flat_top=${4:-build/signoff/visor_fsi}
out=${5:-build/check_views}
levels=${LEVELS:-visor_lane visor_fsi}
modes=${MODES:-func_a func_b}
corners=${CORNERS:-SS TT FF}
: "${TIMER:?TIMER must name the timer command}"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

fail() {
  echo "check_views: FAIL $1"
  echo "CHECK VIEWS FAIL${grade_name:+ at $grade_name}"
  exit 1
}

# Check the inputs
for folder in "$flat_lane" "$flat_top"; do
  [ -f "$folder/report.json" ] || fail "missing input $folder/report.json, the sign-off run of a level"
done

# Check the grade and that both sign-off runs were judged at it
grade_name=""
chosen=$(python3 scripts/speed_grade.py grade) || { echo "$chosen"; fail "no speed grade chosen"; }
grade_name=$chosen
echo "check_views: $grade_name grade, lane run $flat_lane, top run $flat_top, output in $out"
python3 scripts/speed_grade.py run visor_lane "$flat_lane" || fail "the lane run is not of the $grade_name grade"
python3 scripts/speed_grade.py run visor_fsi "$flat_top" || fail "the top run is not of the $grade_name grade"
for level in $levels; do
  views=$([ "$level" = visor_lane ] && echo "$views_lane" || echo "$views_top")
  [ -f "$views/$level.v" ] || fail "missing input $views/$level.v"
  for corner in $corners; do
    [ -f "$views/${level}_$corner.lib" ] || fail "missing input $views/${level}_$corner.lib"
  done
done

# Copy the sequential libraries of each corner as sign-off reads them
for corner in $corners; do
  mkdir -p "$out/liberty/$corner"
  python3 scripts/check_views.py gate-libs "$out/liberty/$corner" \
    "$platform"/lib/NLDM/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_${corner}_nldm_220123.lib || fail "no library copies at $corner"
done

# Run one timer session, keeping its log
session() {
  local log=$1
  shift
  env "$@" $TIMER scripts/check_views.tcl > "$log" 2>&1
  local status=$?
  grep -h "^check_views: " "$log" | grep -v "^check_views: .*: linked\|constraints read\|: periods: "
  if [ $status -ne 0 ] || ! grep -qx "CHECK VIEWS SESSION PASS" "$log"; then
    grep -q "FAIL" "$log" || tail -n 5 "$log"
    return 1
  fi
}

failed=0
: > "$out/results.txt"
for level in $levels; do
  views=$([ "$level" = visor_lane ] && echo "$views_lane" || echo "$views_top")
  limits=$(python3 scripts/speed_grade.py files "$level") || { echo "$limits"; fail "no limits of $level at the grade"; }
  periods=$(python3 scripts/speed_grade.py periods "$level") || { echo "$periods"; fail "no clock periods of $level at the grade"; }
  folder=$out/$level
  mkdir -p "$folder"
  python3 scripts/check_views.py wrapper "$views/$level.v" "$level" "$folder/${level}_chip.v" || fail "no wrapper of $level"

  for corner in $corners; do
    for mode in $modes; do
      name=$folder/${mode}_$corner
      rm -f "$name".*
      echo "check_views: $level $mode $corner"
      common=(LEVEL=$level MODE=$mode CORNER=$corner LIBERTY_DIR=$out/liberty/$corner "GRADE_PERIODS=$periods")

      # Time the view with the constraints as written, then with the view's insertion under the port delays
      session "$name.raw.log" "${common[@]}" SIDE=view OUT="$name.raw" VIEW_LIB="$views/${level}_$corner.lib" \
        WRAPPER="$folder/${level}_chip.v" || { failed=1; continue; }
      python3 scripts/check_views.py latency "$views/${level}_$corner.lib" "$name.raw.slews" "$name.latency" \
        || { failed=1; continue; }
      session "$name.view.log" "${common[@]}" SIDE=view OUT="$name.view" VIEW_LIB="$views/${level}_$corner.lib" \
        WRAPPER="$folder/${level}_chip.v" LATENCY="$name.latency" || { failed=1; continue; }

      # Time the routed netlists flat
      session "$name.flat.log" "${common[@]}" SIDE=flat OUT="$name.flat" FLAT_LANE="$flat_lane" FLAT_TOP="$flat_top" \
        || { failed=1; continue; }

      # Compare port by port, the constraints as written and with the insertion
      python3 scripts/check_views.py compare "$level" "$mode" "$corner" "$name.raw.ports" "$name.flat.ports" \
        "$name.view.sdc" "$name.raw.compare" $limits > "$name.raw.result" 2>&1
      sed -n 's/^RESULT /RAW /p' "$name.raw.result" >> "$out/results.txt"
      python3 scripts/check_views.py compare "$level" "$mode" "$corner" "$name.view.ports" "$name.flat.ports" \
        "$name.view.sdc" "$name.compare" $limits | tee "$name.result" | grep -v "^RESULT "
      [ "${PIPESTATUS[0]}" -eq 0 ] || failed=1
      grep "^RESULT " "$name.result" >> "$out/results.txt" || { echo "check_views: FAIL no result for $name"; failed=1; }
    done
  done
done

# Print the largest difference of each level, mode and corner
echo
echo "check_views: $grade_name grade, view slack minus flat slack, largest of the ports with a port delay and of the bounded ports,"
echo "check_views: with the view's insertion under the port delays (and with the constraints as written)"
printf '%-11s %-7s %-6s %-34s %-34s %-24s %7s %4s %5s %4s\n' level mode corner setup hold bounded missing held extra over
for level in $levels; do
  for corner in $corners; do
    for mode in $modes; do
      line=$(awk -v l="$level" -v m="$mode" -v c="$corner" '
        $2 == l && $3 == m && $4 == c && $5 != "arcs" { key = $1 " " $5; value[key] = $7; port[key] = $8 }
        $1 == "RESULT" && $2 == l && $3 == m && $4 == c && $5 == "arcs" { counts = $8 " " $10 " " $12 " " $14 }
        END {
          if (counts == "") exit 1
          for (i = 1; i <= 3; i++) {
            check = i == 1 ? "setup" : i == 2 ? "hold" : "bounded"
            printf "%s|", value["RESULT " check] " " port["RESULT " check] " (" value["RAW " check] ")"
          }
          print counts
        }' "$out/results.txt") || { echo "check_views: FAIL no result for $level $mode $corner"; failed=1; continue; }
      IFS='|' read -r setup hold bounded counts <<< "$line"
      read -r missing held extra over <<< "$counts"
      printf '%-11s %-7s %-6s %-34s %-34s %-24s %7s %4s %5s %4s\n' "$level" "$mode" "$corner" "$setup" "$hold" "$bounded" \
        "$missing" "$held" "$extra" "$over"
    done
  done
done

echo
if [ $failed -ne 0 ]; then
  echo "CHECK VIEWS FAIL at $grade_name"
  exit 1
fi
echo "CHECK VIEWS PASS at $grade_name"
