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
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

fail() {
  echo "mode_switch: $1"
  echo "MODE SWITCH FAIL"
  exit 1
}

echo "mode_switch: top $top_netlist, lane $lane_netlist, seed $seed"
echo "mode_switch: parasitics $top_spef and $lane_spef at $corner"

# Check that both netlists and their parasitics exist
[ -f "$top_netlist" ] || fail "no top netlist at $top_netlist"
[ -f "$lane_netlist" ] || fail "no lane netlist at $lane_netlist"
[ -f "$top_spef" ] || fail "no top parasitics at $top_spef"
[ -f "$lane_spef" ] || fail "no lane parasitics at $lane_spef"

# Edit a netlist on request, to see the check fail
if [ -n "${TOP_EDIT:-}" ]; then
  sed -f "$TOP_EDIT" "$top_netlist" > "$out/visor_fsi_edited.v" || fail "cannot apply $TOP_EDIT"
  top_netlist=$out/visor_fsi_edited.v
  echo "mode_switch: top netlist edited by $TOP_EDIT into $top_netlist"
fi
if [ -n "${LANE_EDIT:-}" ]; then
  sed -f "$LANE_EDIT" "$lane_netlist" > "$out/visor_lane_edited.v" || fail "cannot apply $LANE_EDIT"
  lane_netlist=$out/visor_lane_edited.v
  echo "mode_switch: lane netlist edited by $LANE_EDIT into $lane_netlist"
fi

# Check the modules, lanes and mux cells that the bench probes
grep -q "^module visor_fsi\b" "$top_netlist" || fail "$top_netlist has no module visor_fsi"
grep -q "^module visor_lane\b" "$lane_netlist" || fail "$lane_netlist has no module visor_lane"
grep -q "^module visor_lane\b" "$top_netlist" && fail "$top_netlist defines visor_lane itself"
for lane in 0 1 2 3; do
  grep -q "^ *visor_lane u_lane$lane " "$top_netlist" || fail "$top_netlist has no instance u_lane$lane"
done
for cell in 'u_clock_mux.u_or' 'u_clock_mux.u_scan_mux.u_mux' 'u_fclk_mux.u_mux'; do
  grep -qF "\\$cell " "$top_netlist" || fail "$top_netlist has no mux cell $cell"
done
for cell in 'u_clock_mux.u_or' 'u_clock_mux.u_scan_mux.u_mux'; do
  grep -qF "\\$cell " "$lane_netlist" || fail "$lane_netlist has no mux cell $cell"
done

# Build cell models from the typical Liberty of every threshold voltage
# The clock gate has no function in Liberty, so its model comes from tb/cells.
echo "mode_switch: cell models from Liberty"
libraries=()
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
               SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    [ -f "$platform/lib/NLDM/asap7sc7p5t_$group" ] || fail "no Liberty file asap7sc7p5t_$group"
    libraries+=("$platform/lib/NLDM/asap7sc7p5t_$group")
  done
done
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail -n 20 "$out/cells.log"; fail "cell models not built"; }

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
mkdir -p "$out/timed"
sdf=$out/timed/visor_fsi_$corner.sdf
CORNER=$corner TOP_NETLIST=$top_netlist LANE_NETLIST=$lane_netlist TOP_SPEF=$top_spef LANE_SPEF=$lane_spef \
  SDF=$out/timed/written.sdf sta -no_splash -exit scripts/mode_switch_sdf.tcl > "$out/timed/sdf.log" 2>&1 \
  || { tail -n 20 "$out/timed/sdf.log"; fail "no delays written"; }
grep "unannotated drivers\|^mode_switch_sdf: .* lack parasitics" "$out/timed/sdf.log" | sed 's/^/mode_switch: /'
grep -q "^mode_switch_sdf: 0 drivers with a load lack parasitics" "$out/timed/sdf.log" \
  || fail "the parasitics leave drivers of the netlists out"
python3 scripts/mode_switch.py sdf "$out/timed/written.sdf" "$sdf" || fail "delays not converted"
rm -f "$out/timed/written.sdf"

# Give the cell models paths that the delays can annotate
python3 scripts/mode_switch.py models "$out/cells.v" "$out/timed/cells.v" || fail "timed cell models not built"
for gate in ICGx2_ASAP7_75t_R ICGx4_ASAP7_75t_R; do
  sed 's/^endmodule/  specify\n    (CLK => GCLK) = 0;\n  endspecify\n\nendmodule/' tb/cells/$gate.sv > "$out/timed/$gate.sv"
done

# Switch under traffic with those delays
printf '%s\n' "$out/timed/cells.v" "$out/timed/ICGx2_ASAP7_75t_R.sv" "$out/timed/ICGx4_ASAP7_75t_R.sv" tb/models/fakeram_256x128.sv \
  tb/models/fakeregfile_64x64.sv "$lane_netlist" "$top_netlist" rtl/visor_pkg.sv tb/visor_tb_pkg.sv \
  tb/visor_mode_switch_tb.sv > "$out/timed/files.f"
rm -f "$out/timed/result.txt"
simulate "$out/timed/files.f" "$out/timed/run.log" +sdf="$sdf"
python3 scripts/mode_switch.py result "$out/timed/run.log" timed | tee "$out/timed/result.txt" || fail "delay run rejected"
[ "$status" -eq 0 ] || fail "simulator exit code $status"
echo "MODE SWITCH PASS"
