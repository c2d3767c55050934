# Steps shared by the mode switch simulations
# The calling script sets tag, out, top_netlist, lane_netlist, top_spef and lane_spef, and defines fail.

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# Check that both netlists and their parasitics exist
check_inputs() {
  [ -f "$top_netlist" ] || fail "no top netlist at $top_netlist"
  [ -f "$lane_netlist" ] || fail "no lane netlist at $lane_netlist"
  [ -f "$top_spef" ] || fail "no top parasitics at $top_spef"
  [ -f "$lane_spef" ] || fail "no lane parasitics at $lane_spef"
  routed_top=$top_netlist
  routed_lane=$lane_netlist
}

# Edit a netlist on request, to see the check fail
apply_edits() {
  if [ -n "${TOP_EDIT:-}" ]; then
    sed -f "$TOP_EDIT" "$top_netlist" > "$out/visor_fsi_edited.v" || fail "cannot apply $TOP_EDIT"
    top_netlist=$out/visor_fsi_edited.v
    echo "$tag: top netlist edited by $TOP_EDIT into $top_netlist"
  fi
  if [ -n "${LANE_EDIT:-}" ]; then
    sed -f "$LANE_EDIT" "$lane_netlist" > "$out/visor_lane_edited.v" || fail "cannot apply $LANE_EDIT"
    lane_netlist=$out/visor_lane_edited.v
    echo "$tag: lane netlist edited by $LANE_EDIT into $lane_netlist"
  fi
}

# Check the modules, lanes and mux cells that the benches probe
check_netlists() {
  grep -q "^module visor_fsi\b" "$top_netlist" || fail "$top_netlist has no module visor_fsi"
  grep -q "^module visor_lane\b" "$lane_netlist" || fail "$lane_netlist has no module visor_lane"
  grep -q "^module visor_lane\b" "$top_netlist" && fail "$top_netlist defines visor_lane itself"
  local lane cell
  for lane in 0 1 2 3; do
    grep -q "^ *visor_lane u_lane$lane " "$top_netlist" || fail "$top_netlist has no instance u_lane$lane"
  done
  for cell in 'u_clock_mux.u_or' 'u_clock_mux.u_scan_mux.u_mux' 'u_fclk_mux.u_mux'; do
    grep -qF "\\$cell " "$top_netlist" || fail "$top_netlist has no mux cell $cell"
  done
  for cell in 'u_clock_mux.u_or' 'u_clock_mux.u_scan_mux.u_mux'; do
    grep -qF "\\$cell " "$lane_netlist" || fail "$lane_netlist has no mux cell $cell"
  done
}

# Build cell models from the typical Liberty of every threshold voltage
# The clock gate has no function in Liberty, so its model comes from tb/cells.
build_cell_models() {
  echo "$tag: cell models from Liberty"
  local libraries=() vt group
  for vt in RVT LVT SLVT; do
    for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                 SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
      [ -f "$platform/lib/NLDM/asap7sc7p5t_$group" ] || fail "no Liberty file asap7sc7p5t_$group"
      libraries+=("$platform/lib/NLDM/asap7sc7p5t_$group")
    done
  done
  yosys -q -p "read_liberty -ignore_miss_func ${libraries[*]}; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 \
    || { tail -n 20 "$out/cells.log"; fail "cell models not built"; }
}

# Write the layout's delays of both levels into FOLDER at CORNER, and cell models that take them.
# The delays always come from the routed netlists, so that an edited netlist keeps the delays of
# every cell that its edit left alone.
write_delays() {
  local folder=$1 corner=$2 gate
  mkdir -p "$folder"
  sdf=$folder/visor_fsi_$corner.sdf
  CORNER=$corner TOP_NETLIST=$routed_top LANE_NETLIST=$routed_lane TOP_SPEF=$top_spef LANE_SPEF=$lane_spef \
    SDF=$folder/written.sdf sta -no_splash -exit scripts/mode_switch_sdf.tcl > "$folder/sdf.log" 2>&1 \
    || { tail -n 20 "$folder/sdf.log"; fail "no delays written"; }
  grep "unannotated drivers\|^mode_switch_sdf: .* lack parasitics" "$folder/sdf.log" | sed "s/^/$tag: /"
  grep -q "^mode_switch_sdf: 0 drivers with a load lack parasitics" "$folder/sdf.log" \
    || fail "the parasitics leave drivers of the netlists out"
  python3 scripts/mode_switch.py sdf "$folder/written.sdf" "$sdf" || fail "delays not converted"
  rm -f "$folder/written.sdf"

  # Give the cell models paths that the delays can annotate
  python3 scripts/mode_switch.py models "$out/cells.v" "$folder/cells.v" || fail "timed cell models not built"
  for gate in ICGx2_ASAP7_75t_R ICGx4_ASAP7_75t_R; do
    sed 's/^endmodule/  specify\n    (CLK => GCLK) = 0;\n  endspecify\n\nendmodule/' tb/cells/$gate.sv > "$folder/$gate.sv"
  done
}
