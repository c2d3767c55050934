#!/usr/bin/env bash
# Mode switch phase sweep on the routed netlists

set -uo pipefail

top_netlist=${1:-build/visor_fsi/6_final.v}
lane_netlist=${2:-build/visor_lane/6_final.v}
top_spef=${3:-build/signoff/visor_fsi/parasitics/SS.spef}
lane_spef=${4:-build/signoff/visor_lane/parasitics/SS.spef}
out=${5:-build/mode_switch_sweep/1100/SS}
grade=${GRADE:-1100}
corner=${CORNER:-SS}
phases=${PHASES:-32}
time_limit=${TIME_LIMIT:-1800}
: "${SIM:?SIM must name the simulator command}"
: "${SIM_SDF_MISSED:?SIM_SDF_MISSED must give the warning of the simulator on delays that matched no cell}"
tag=mode_sweep
begin=$SECONDS
mkdir -p "$out"
rm -f "$out/result.txt" "$out/table.txt"

fail() {
  echo "mode_sweep: $1"
  echo "MODE SWEEP FAIL"
  exit 1
}

echo "mode_sweep: grade $grade MHz, $phases phases each way, delays at $corner"
echo "mode_sweep: top $top_netlist, lane $lane_netlist"
echo "mode_sweep: parasitics $top_spef and $lane_spef"

source scripts/mode_switch_lib.sh
check_inputs
apply_edits
check_netlists

# Check the line registers whose clock pins the bench probes
grep -qF '\u_mode_ctrl.clk_sel$_DFFE_PN0P_ ' "$top_netlist" || fail "$top_netlist has no register u_mode_ctrl.clk_sel"
grep -qF '\u_flush_sync.stage[1]$_DFF_P_ ' "$lane_netlist" || fail "$lane_netlist has no register u_flush_sync.stage[1]"

build_cell_models
echo "mode_sweep: delays of both levels at $corner, from the parasitics"
write_delays "$out/timed" "$corner"

# Sweep both directions at every phase in one run
printf '%s\n' "$out/timed/cells.v" "$out/timed/ICGx2_ASAP7_75t_R.sv" "$out/timed/ICGx4_ASAP7_75t_R.sv" tb/models/fakeram_256x128.sv \
  tb/models/fakeregfile_64x64.sv "$lane_netlist" "$top_netlist" rtl/visor_pkg.sv tb/visor_tb_pkg.sv \
  tests/mode_sweep/visor_mode_sweep_tb.sv > "$out/files.f"
echo "mode_sweep: simulating, at most $time_limit s, log in $out/run.log"
start=$SECONDS
timeout --kill-after=10 "$time_limit" $SIM -f "$out/files.f" --top visor_mode_sweep_tb +grade="$grade" \
  +phases="$phases" +sdf="$sdf" 2>&1 | tee "$out/run.log" | grep --line-buffered -E "mode_sweep:|BENCH FAIL|rror"
status=${PIPESTATUS[0]}
echo "mode_sweep: simulation ended with exit code $status after $((SECONDS - start)) s"
[ "$status" -eq 124 ] && fail "time-out after $time_limit s"

# Every delay must reach its cell, unless a netlist was edited
if grep -qF "$SIM_SDF_MISSED" "$out/run.log"; then
  grep -F "$SIM_SDF_MISSED" "$out/run.log" | sed "s/^/$tag: /"
  [ -n "${TOP_EDIT:-}${LANE_EDIT:-}" ] || fail "some delays of $sdf matched no cell"
fi

# Judge the table
python3 scripts/mode_switch_sweep.py "$out/run.log" "$grade" "$out/table.txt" | tee "$out/result.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "sweep rejected, table in $out/table.txt"
[ "$status" -eq 0 ] || fail "simulator exit code $status"
echo "mode_sweep: table in $out/table.txt, whole run $((SECONDS - begin)) s"
echo "MODE SWEEP PASS"
