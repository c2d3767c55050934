#!/usr/bin/env bash
# Mode switch on the routed netlists

set -uo pipefail

top_netlist=${1:-build/visor_fsi/6_final.v}
lane_netlist=${2:-build/visor_lane/6_final.v}
top_spef=${3:-build/signoff/visor_fsi/parasitics/SS.spef}
lane_spef=${4:-build/signoff/visor_lane/parasitics/SS.spef}
out=${5:-build/mode_switch}
seed=${SEED:-1}
corner=${CORNER:-SS}
time_limit=${TIME_LIMIT:-600}
: "${SIM:?SIM must name the simulator command}"
tag=mode_switch
mkdir -p "$out"

fail() {
  echo "mode_switch: $1"
  echo "MODE SWITCH FAIL"
  exit 1
}

echo "mode_switch: top $top_netlist, lane $lane_netlist, seed $seed"
echo "mode_switch: parasitics $top_spef and $lane_spef at $corner"

source scripts/mode_switch_lib.sh
check_inputs
apply_edits
check_netlists
build_cell_models

# Run the bench, printing its progress as it comes
simulate() {
  local files=$1 log=$2
  shift 2
  echo "mode_switch: simulating, at most $time_limit s, log in $log"
  local start=$SECONDS
  timeout --kill-after=10 "$time_limit" $SIM -f "$files" --top visor_mode_switch_tb +seed="$seed" "$@" 2>&1 \
    | tee "$log" | grep --line-buffered -E "mode_switch:|BENCH FAIL|^PULSE|^FIGURE|rror"
  status=${PIPESTATUS[0]}
  echo "mode_switch: simulation ended with exit code $status after $((SECONDS - start)) s"
  [ "$status" -eq 124 ] && fail "time-out after $time_limit s"
}

# Lock, switch and relock with zero-delay cells
echo "mode_switch: run 1 of 2 with zero-delay cells, so its pulse widths are those of the logic alone"
printf '%s\n' "$out/cells.v" tb/cells/ICGx2_ASAP7_75t_R.sv tb/cells/ICGx4_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv \
  tb/models/fakeregfile_64x64.sv "$lane_netlist" "$top_netlist" rtl/visor_pkg.sv tb/visor_tb_pkg.sv \
  tb/visor_mode_switch_tb.sv > "$out/files.f"
simulate "$out/files.f" "$out/run.log"
python3 scripts/mode_switch.py result "$out/run.log" || fail "zero-delay run rejected"
[ "$status" -eq 0 ] || fail "simulator exit code $status"

# Write the layout's delays of both levels
echo "mode_switch: run 2 of 2 with the layout's delays at $corner, from the parasitics"
write_delays "$out/timed" "$corner"

# Switch under traffic with those delays
printf '%s\n' "$out/timed/cells.v" "$out/timed/ICGx2_ASAP7_75t_R.sv" "$out/timed/ICGx4_ASAP7_75t_R.sv" tb/models/fakeram_256x128.sv \
  tb/models/fakeregfile_64x64.sv "$lane_netlist" "$top_netlist" rtl/visor_pkg.sv tb/visor_tb_pkg.sv \
  tb/visor_mode_switch_tb.sv > "$out/timed/files.f"
rm -f "$out/timed/result.txt"
simulate "$out/timed/files.f" "$out/timed/run.log" +sdf="$sdf"
python3 scripts/mode_switch.py result "$out/timed/run.log" timed | tee "$out/timed/result.txt" || fail "delay run rejected"
[ "$status" -eq 0 ] || fail "simulator exit code $status"
echo "MODE SWITCH PASS"
