#!/usr/bin/env bash
# Scan shift of the lane netlist

set -uo pipefail

netlist=${1:-build/visor_lane/6_final.v}
out=${2:-build/visor_lane/scan_shift}
break_chain=${BREAK_CHAIN:-0}
: "${SIM:?SIM must name the simulator command}"
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

if [ ! -f "$netlist" ]; then
  echo "scan_shift: no netlist at $netlist"
  echo "SCAN SHIFT FAIL"
  exit 1
fi

# Build cell models from the typical Liberty of every threshold voltage
# Synthesis reads no function for the clock gate, so its model comes from tb/cells.
echo "scan_shift: cell models from Liberty"
libraries=()
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
               SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
    source_file=$platform/lib/NLDM/asap7sc7p5t_$group
    target=$out/$(basename "${group%.gz}")
    if [[ $source_file == *.gz ]]; then
      gzip -dc "$source_file" > "$target" || exit 1
    else
      cp "$source_file" "$target" || exit 1
    fi
    libraries+=("$target")
  done
done
yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
  || { tail -n 20 "$out/cells.log"; echo "SCAN SHIFT FAIL"; exit 1; }

# Break one scan input on request, to see the check fail
design=$netlist
if [ "$break_chain" = 1 ]; then
  design=$out/broken.v
  sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" "$netlist" > "$design"
  echo "scan_shift: first scan input of $netlist tied low in $design"
fi

# Shift through every chain
flops=$(grep -c "^ *SDF[HL]x[0-9]_ASAP7_75t_" "$design")
printf '%s\n' "$out/cells.v" tb/cells/ICGx2_ASAP7_75t_R.sv "$design" tb/visor_scan_shift_tb.sv > "$out/files.f"
echo "scan_shift: $flops scan flops in $design"
$SIM -f "$out/files.f" --top visor_scan_shift_tb +flops="$flops" > "$out/run.log" 2>&1
status=$?
grep "^scan_shift:\|SCAN SHIFT" "$out/run.log"
[ $status -eq 0 ] && grep -qx "SCAN SHIFT PASS" "$out/run.log" && ! grep -q "SCAN SHIFT FAIL" "$out/run.log"
