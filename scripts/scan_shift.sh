#!/usr/bin/env bash
# Scan shift of a routed netlist

set -uo pipefail

netlist=${1:-build/visor_lane/6_final.v}
out=${2:-build/visor_lane/scan_shift}
segment=${SEGMENT:-4096}
time_limit=${TIME_LIMIT:-1800}
: "${SIM:?SIM must name the simulator command}"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

fail() {
  echo "scan_shift: $1"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# Tell the block from the lane alone by the first netlist's module
[ -f "$netlist" ] || fail "no netlist at $netlist"
top_netlist=
lane_netlist=
if grep -q "^module visor_fsi\b" "$netlist"; then
  top_netlist=$netlist
  lane_netlist=${3:-}
  [ -n "$lane_netlist" ] || fail "the top netlist $top_netlist needs the lane netlist as third argument"
  [ -f "$lane_netlist" ] || fail "no lane netlist at $lane_netlist"
  grep -q "^module visor_lane\b" "$lane_netlist" || fail "$lane_netlist has no module visor_lane"
  grep -q "^module visor_lane\b" "$top_netlist" && fail "$top_netlist defines visor_lane itself"
  for lane in 0 1 2 3; do
    grep -q "^ *visor_lane u_lane$lane " "$top_netlist" || fail "$top_netlist has no instance u_lane$lane"
  done
  echo "scan_shift: block, top $top_netlist, lane $lane_netlist"
elif grep -q "^module visor_lane\b" "$netlist"; then
  lane_netlist=$netlist
  [ -z "${3:-}" ] || fail "the lane netlist $lane_netlist takes no second netlist"
  echo "scan_shift: lane alone, $lane_netlist"
else
  fail "$netlist has neither module visor_fsi nor visor_lane"
fi

# Build cell models from the typical Liberty of every threshold voltage
# Synthesis reads no function for the clock gate, so its model comes from tb/cells.
echo "scan_shift: cell models from Liberty"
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

# Edit the netlists on request, to see the check fail
edit_netlist() {
  local source=$1 target=$2
  shift 2
  sed "$@" "$source" > "$target" || fail "cannot edit $source"
  cmp -s "$source" "$target" && fail "the edit leaves $source unchanged"
  echo "scan_shift: $source edited into $target"
}

# BREAK_CHAIN=1 ties the first scan input of each netlist low. The lane netlist holds one module for
# four instances, so at the block its break shows in one chain of every lane.
if [ "${BREAK_CHAIN:-0}" = 1 ]; then
  break_input="0,/\.SI([^)]*)/s//.SI(1'b0)/"
  edit_netlist "$lane_netlist" "$out/visor_lane_broken.v" "$break_input"
  lane_netlist=$out/visor_lane_broken.v
  if [ -n "$top_netlist" ]; then
    edit_netlist "$top_netlist" "$out/visor_fsi_broken.v" "$break_input"
    top_netlist=$out/visor_fsi_broken.v
  fi
fi
if [ -n "${LANE_EDIT:-}" ]; then
  edit_netlist "$lane_netlist" "$out/visor_lane_edited.v" -f "$LANE_EDIT"
  lane_netlist=$out/visor_lane_edited.v
fi
if [ -n "${TOP_EDIT:-}" ]; then
  [ -n "$top_netlist" ] || fail "TOP_EDIT needs the top netlist"
  edit_netlist "$top_netlist" "$out/visor_fsi_edited.v" -f "$TOP_EDIT"
  top_netlist=$out/visor_fsi_edited.v
fi

# Count the scan flops that the chains must hold
# Spare flops stand on no chain.
flops=$(grep "^ *SDF[HL]x[0-9]_ASAP7_75t_" "$lane_netlist" | grep -vc " spare_")
if [ -n "$top_netlist" ]; then
  top_flops=$(grep "^ *SDF[HL]x[0-9]_ASAP7_75t_" "$top_netlist" | grep -vc " spare_")
  echo "scan_shift: $top_flops scan flops in the top and $flops in each of four lanes"
  flops=$((top_flops + 4 * flops))
  printf '%s\n' +define+SCAN_SHIFT_BLOCK "$out/cells.v" tb/cells/ICGx2_ASAP7_75t_R.sv tb/cells/ICGx4_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv \
    tb/models/fakeregfile_64x64.sv "$lane_netlist" "$top_netlist" tb/visor_scan_shift_tb.sv > "$out/files.f"
else
  echo "scan_shift: $flops scan flops in the lane"
  printf '%s\n' "$out/cells.v" tb/cells/ICGx2_ASAP7_75t_R.sv "$lane_netlist" tb/visor_scan_shift_tb.sv > "$out/files.f"
fi

# Shift through every chain, printing progress as it comes
echo "scan_shift: simulating, at most $time_limit s, log in $out/run.log"
start=$SECONDS
timeout --kill-after=10 "$time_limit" $SIM -f "$out/files.f" --top visor_scan_shift_tb +flops="$flops" \
  +segment="$segment" 2>&1 | tee "$out/run.log" | grep --line-buffered "^scan_shift:"
status=${PIPESTATUS[0]}
echo "scan_shift: simulation ended with exit code $status after $((SECONDS - start)) s"
[ "$status" -eq 124 ] && fail "time-out after $time_limit s"
[ "$status" -eq 0 ] || fail "simulator exit code $status"
grep -qx "SCAN SHIFT PASS" "$out/run.log" || fail "no pass line in $out/run.log"
grep -q "SCAN SHIFT FAIL" "$out/run.log" && fail "a fail line in $out/run.log"
echo "SCAN SHIFT PASS"
