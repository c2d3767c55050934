#!/bin/bash
# Flat timing of the lane and top sign-off runs

set -u
lane=${1:-build/signoff/visor_lane}
top=${2:-build/signoff/visor_fsi}
out=${3:-build/flat_timing}
modes=${MODES:-func_a func_b shift}
corners=${CORNERS:-SS FF}
timer=${STA:-sta}
mkdir -p "$out"

fail() {
  echo "flat_timing: FAIL $1"
  echo "FLAT TIMING FAIL${grade_name:+ at $grade_name}"
  exit 1
}

command -v "$timer" > /dev/null || fail "no timer '$timer' on the path"
for folder in "$lane" "$top"; do
  [ -f "$folder/report.json" ] || fail "no sign-off report at $folder/report.json"
done

# Check the grade and that both sign-off runs were judged at it
grade_name=""
chosen=$(python3 scripts/speed_grade.py grade) || { echo "$chosen"; fail "no speed grade chosen"; }
grade_name=$chosen
periods=$(python3 scripts/speed_grade.py periods visor_fsi) || { echo "$periods"; fail "no clock periods of the grade"; }
echo "flat_timing: $grade_name grade, periods in ps: $periods"
echo "flat_timing: lane run $lane, top run $top, output in $out"
python3 scripts/speed_grade.py run visor_lane "$lane" || fail "the lane run is not of the $grade_name grade"
python3 scripts/speed_grade.py run visor_fsi "$top" || fail "the top run is not of the $grade_name grade"

# Run each mode's corners side by side, one corner loaded in each session
failed=0
for mode in $modes; do
  pids=()
  for corner in $corners; do
    session=${mode}_$corner
    rm -f "$out/$session.result" "$out/$session.log"
    echo "flat_timing: $session started"
    LANE_DIR=$lane TOP_DIR=$top MODE=$mode CORNER=$corner OUT=$out GRADE_PERIODS="$periods" \
      "$timer" -no_splash -exit scripts/flat_timing.tcl > "$out/$session.log" 2>&1 &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
  done
  for corner in $corners; do
    session=${mode}_$corner
    grep -h "^flat_timing: \|^FLAT TIMING SESSION" "$out/$session.log"
    if ! grep -qx "FLAT TIMING SESSION PASS" "$out/$session.log"; then
      grep -qx "FLAT TIMING SESSION FAIL" "$out/$session.log" || tail -n 5 "$out/$session.log"
      failed=1
    fi
  done
done

# Tabulate the sessions against the levels' own sign-off figures
python3 - "$lane" "$top" "$out" "$modes" "$corners" <<'EOF' || failed=1
import json
import re
import sys

sys.path.insert(0, "scripts")
import speed_grade

lane, top, out, modes, corners = sys.argv[1:]
levels = {name: json.load(open(f"{folder}/report.json"))["figures"] for name, folder in (("lane", lane), ("top", top))}
status = 0

# Clock uncertainties of each session against the top's limits of the grade, in ps
limits = speed_grade.clock_limits("visor_fsi", speed_grade.grade())
for mode in modes.split():
    for corner in corners.split():
        try:
            text = open(f"{out}/{mode}_{corner}.sdc").read()
        except OSError:
            print(f"flat_timing: FAIL no constraints written by the {mode} session at {corner}")
            status = 1
            continue
        held = {}
        for side, value, name in re.findall(r"set_clock_uncertainty -(setup|hold) ([0-9.]+) \[?(?:get_clocks )?\{?(\w+)", text):
            held[(name, side)] = float(value)
        clocks = set(re.findall(r"create_clock -name (\w+)", text))
        for entry in limits:
            if entry["name"] not in clocks or mode not in entry.get("modes", [mode]):
                continue
            for side, least in zip(("hold", "setup"), entry["uncertainty_ns"]):
                value = held.get((entry["name"], side))
                if value is None or value < 1000 * least - 1e-6:
                    print(f"flat_timing: FAIL {entry['name']} {side} uncertainty in {mode} at {corner} is {value} ps, "
                          f"under the limit of {1000 * least:.0f} ps")
                    status = 1

def session(mode, corner):
    global status
    values = {}
    try:
        for line in open(f"{out}/{mode}_{corner}.result"):
            key, _, value = line.strip().partition(" ")
            values[key] = value
    except OSError:
        print(f"flat_timing: FAIL no result from {mode} at {corner}")
        status = 1
        return None
    if "seconds" not in values:
        print(f"flat_timing: FAIL the {mode} session at {corner} ended early")
        status = 1
        return None
    return values

def level(name, key):
    value = levels[name].get(key)
    if value is None:
        return None
    return 1000 * value

print()
print(f"flat_timing: {speed_grade.megahertz(speed_grade.grade())} grade, flat worst slack against each level's own sign-off slack")
print(f"{'mode':8} {'check':7} {'corner':6} {'flat ps':>9} {'TNS ps':>9} {'endpoints':>9} {'lane ps':>9} {'top ps':>9} {'difference':>10} {'run s':>6}")
for mode in modes.split():
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        if corner not in corners.split():
            continue
        values = session(mode, corner)
        if values is None:
            continue
        if f"{check}_wns" not in values:
            print(f"flat_timing: FAIL no {check} figure from {mode} at {corner}")
            status = 1
            continue
        flat = float(values[f"{check}_wns"])
        lane_slack = level("lane", f"{check}_slack_{mode}_{corner}_ns")
        top_slack = level("top", f"{check}_slack_{mode}_{corner}_ns")
        if lane_slack is None or top_slack is None:
            print(f"flat_timing: FAIL the level reports give no {check} slack for {mode} at {corner}")
            status = 1
            continue
        difference = flat - min(lane_slack, top_slack)
        mark = "  over 10 ps" if abs(difference) > 10 else ""
        print(f"{mode:8} {check:7} {corner:6} {flat:9.1f} {float(values[f'{check}_tns']):9.1f} {values[f'{check}_endpoints']:>9} "
              f"{lane_slack:9.1f} {top_slack:9.1f} {difference:10.1f} {values['seconds']:>6}{mark}")

print()
print(f"{'mode':8} {'clock':6} {'insertion ps':>12} {'skew ps':>8}  latest and earliest register clock pins")
for mode in modes.split():
    if mode == "shift" or "SS" not in corners.split():
        continue
    values = session(mode, "SS")
    if values is None:
        continue
    for clock in ({"func_a": "LCLKA", "func_b": "LCLKB"}[mode], "FCLK"):
        if f"insertion_{clock}" not in values:
            print(f"flat_timing: FAIL no clock tree figure of {clock} in {mode}")
            status = 1
            continue
        print(f"{mode:8} {clock:6} {values[f'insertion_{clock}']:>12} {values[f'skew_{clock}']:>8}  "
              f"{values[f'latest_{clock}']}, {values[f'earliest_{clock}']}")
sys.exit(status)
EOF

echo
if [ $failed -ne 0 ]; then
  echo "FLAT TIMING FAIL at $grade_name"
  exit 1
fi
echo "FLAT TIMING PASS at $grade_name"
