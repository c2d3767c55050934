#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL

set -uo pipefail

level=${1:?usage: equiv.sh LEVEL NETLIST}
netlist=${2:?usage: equiv.sh LEVEL NETLIST}
threads=${EQUIV_THREADS:-4}
wall=${EQUIV_WALL_S:-1800}
root=$(pwd)
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
lib_dir=$platform/lib/NLDM
# EQUIV_DESIGN, EQUIV_SYNTH, EQUIV_INCLUDE and EQUIV_WORK take another copy of the RTL and its
# synthesis, such as an ECO's; the synthesis stages lie beside the netlist.
synth=${EQUIV_SYNTH:-build/$level/1_synth.v}
stages=$(dirname "$synth")/synth_stages
include=${EQUIV_INCLUDE:-rtl}

case $level in
  visor_lane) design=designs/visor_lane.json; clocks="'lclka', 'lclkb', 'sclk'" ;;
  visor_fsi) design=design.json; clocks="'lclka', 'lclkb', 'fclk', 'sclk'" ;;
  *) echo "equiv: unknown level $level"; exit 1 ;;
esac
design=${EQUIV_DESIGN:-$design}
for file in "$netlist" "$synth"; do
  [ -f "$file" ] || { echo "equiv: no netlist $file"; exit 1; }
done
[ -f "$design" ] || { echo "equiv: no design file $design"; exit 1; }
[ -d "$stages" ] || { echo "equiv: no synthesis stages in $stages"; exit 1; }

# The checker refuses paths through links and inputs in its own folder, so each job runs in the real
# build folder with its inputs one level below.
work=$(readlink -m "${EQUIV_WORK:-build/$level/${EQUIV_FOLDER:-equiv}}")
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

# slow-corner Liberty of every flavour, macros last
libs=()
for vt in RVT LVT SLVT; do
  libs+=("$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_*.lib.gz "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
if [ "$level" = visor_fsi ]; then
  libs+=("$lib_dir/fakeram_256x128.lib" "$lib_dir/fakeregfile_64x64.lib")
fi
lib_flags=()
lib_list=""
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
  lib_list+="${lib_list:+, }'$lib'"
done

# copy a netlist with its scan outputs turned into inner wires
strip_scan_out() {
  python3 - "$1" "$2" "$level" <<'PYTHON'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
match = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"equiv: module {top} not found in {source}")
ports = [port.strip() for port in match[1].split(",") if port.strip() != "scan_out"]
header = f"module {top}({', '.join(ports)});"
body = text[match.end():]
body, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit(f"equiv: no scan_out output in {source}")
open(target, "w").write(text[:match.start()] + header + body)
PYTHON
}

# Make the scan lock-up latches of a layout's netlist copy transparent. They lie on the scan path alone,
# which scan_en at 0 cuts, and have no partner in the synthesized netlist.
open_lockup_latches() {
  python3 - "$1" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()


def transparent(match):
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\S+?)\s*\)", match[0]))
    if "D" not in pins or "Q" not in pins:
        sys.exit(f"equiv: lock-up latch without D or Q in {path}: {match[0].strip()}")
    return f" assign {pins['Q']} = {pins['D']};\n"


text, count = re.subn(r"^\s*\w+\s+\\?scan_lockup_\S*\s*\(.*?\);[ \t]*\n", transparent, text, flags=re.S | re.M)
open(path, "w").write(text)
print(f"equiv: {count} scan lock-up latches made transparent in {path}")
PYTHON
}

# fill a job template and run it; only exit 0 passes
prove() {
  local name=$1 template=$2
  shift 2
  sed "$@" -e "s|@TOP@|$level|g" -e "s|@LIBS@|$lib_list|" -e "s|@CLOCKS@|$clocks|" \
      -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" "$root/tools/$template" > "$work/$name/job.yaml"
  local start=$SECONDS
  (cd "$work/$name" && eqcheck --config job.yaml > run.log 2>&1)
  local status=$?
  grep -h "Verdict:" "$work/$name/run.log" | sed 's/^.*\[eqcheck\] /equiv: /'
  echo "equiv: $name step, exit $status after $((SECONDS - start)) s, see $work/$name/run.log"
  return $status
}

# reference from the RTL, without the scan outputs
echo "equiv: reference of $level"
read -r -a rtl_files <<< "$(python3 scripts/design_info.py "$design" files)"
box_flags=()
[ "$level" = visor_fsi ] && box_flags=(--blackbox visor_lane)
gatesyn ref --top "$level" "${lib_flags[@]}" "${box_flags[@]}" -I "$include" --ignore-assertions \
  --remove-port scan_out --findings "$work/rtl/in/ref.findings" -o "$work/rtl/in/ref.v" "${rtl_files[@]}" \
  > "$work/ref.log" 2>&1 || { echo "equiv: the reference failed, see $work/ref.log"; exit 1; }

# An x or undriven net in the RTL may take any value in the netlist.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' "$work/rtl/in/ref.findings"; then
  golden_x=dont_care
fi

# Prove the synthesized netlist against the RTL with the stages as hints. The layout's repairs
# (inverter pairs, buffers, scan) left a direct proof from the RTL undecided, so the layout's
# netlist is proved against the synthesized one register by register, which closes the chain.
echo "equiv: $synth against the RTL of $level ($threads threads, at most $wall s a step)"
strip_scan_out "$synth" "$work/rtl/in/net.v" || exit 1
cp -r "$stages" "$work/rtl/in/stages"
prove rtl equiv_rtl.yaml -e "s|@GOLDEN_X@|$golden_x|"
status=$?

if [ $status -eq 0 ] && [ "$(readlink -f "$netlist")" != "$(readlink -f "$synth")" ]; then
  echo "equiv: $netlist against $synth"
  strip_scan_out "$synth" "$work/layout/in/synth.v" || exit 1
  strip_scan_out "$netlist" "$work/layout/in/net.v" || exit 1
  open_lockup_latches "$work/layout/in/net.v" || exit 1
  cp "$work/rtl/in/ref.v.boxes" "$work/layout/in/boxes.v"
  ignored=$(grep -oE '\b(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_(R|L|SL)\b' "$work/layout/in/net.v" | sort -u \
            | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g')
  prove layout equiv_netlist.yaml -e "s|@BOXES@|'in/boxes.v'|g" -e "s|@IGNORED@|$ignored|"
  status=$?
fi

case $status in
  0) echo "equiv: PROVED" ;;
  1) echo "equiv: NOT EQUIVALENT" ;;
  2) echo "equiv: NO ANSWER, which counts as a failure" ;;
  *) echo "equiv: the checker refused the job or could not run" ;;
esac
exit $status
