#!/usr/bin/env bash
# Read-back of the hand-off views, each by a tool other than its writer
# Usage: scripts/check_views.sh FLOW_DIR

set -u -o pipefail
flow_dir=$1
views=$flow_dir/views
work=$flow_dir/views_check
kit=$FLOW_HOME/platforms/asap7
python=${KLAYOUT_PYTHON:-${PYTHON_EXE:-python3}}
design=upwind_fec
rm -rf "$work"
mkdir -p "$work"

# Each step logs to its own file and passes only on exit 0 with its own closing line
step() {
  local name=$1 closing=$2
  shift 2
  if "$@" > "$work/$name.log" 2>&1 && grep -q -- "$closing" "$work/$name.log"; then
    grep -E '^(PASS|views:|abstract:)' "$work/$name.log"
  else
    grep -E '^(FAIL|ERROR|Error)' "$work/$name.log" | head -5
    echo "FAIL views: $name, see $work/$name.log"
    touch "$work/$name.failed"
  fi
}

corner_libs() {
  ls "$flow_dir"/lib/asap7sc7p5t_*_"$1"_nldm_*.lib
  echo "$kit/lib/NLDM/fakeregfile_128x64.lib" "$kit/lib/NLDM/fakeram7_256x256.lib"
}

for view in $design.v ${design}_physical.v $design.lef ${design}_func.sdc ${design}_shift.sdc \
  ${design}_SS.lib ${design}_FF.lib ${design}_SS.spef ${design}_TT.spef ${design}_FF.spef $design.gds; do
  [ -s "$views/$view" ] || { echo "FAIL views: $views/$view is missing or empty"; exit 1; }
done

# Timing views in OpenSTA: netlist, SPEF and SDC of each corner and mode, then the models
sta_session() {
  local role=$1 corner=$2 mode=$3
  VIEW_DIR=$views VIEW_WORK=$work VIEW_ROLE=$role VIEW_CORNER=$corner VIEW_MODE=$mode \
    VIEW_LIBERTY="$(corner_libs "$corner" | tr '\n' ' ')" sta -no_init -exit scripts/check_views.tcl
}
sdc_clean() {
  sta_session "$@" > "$work/sta.$1.$2.$3.log" 2>&1
  local status=$?
  cat "$work/sta.$1.$2.$3.log"
  if sed -n '/views: SDC .* begin/,/views: SDC .* end/p' "$work/sta.$1.$2.$3.log" | grep -q 'Warning'; then
    echo "FAIL views: warnings while the SDC was read"
    return 1
  fi
  return $status
}
step netlist_func_SS "setup WNS" sdc_clean netlist SS func &
step netlist_func_TT "setup WNS" sdc_clean netlist TT func &
step netlist_func_FF "setup WNS" sdc_clean netlist FF func &
step netlist_shift_SS "setup WNS" sdc_clean netlist SS shift &

# Netlists and models in Yosys; the physical netlist against stubs with the LEF pins
yosys_libs=""
for lib in $(corner_libs SS); do
  yosys_libs="$yosys_libs read_liberty -lib $lib;"
done
netlists() {
  yosys -q -p "$yosys_libs read_verilog $views/$design.v; hierarchy -check -top $design;
    tee -o $work/logical.stat stat" || return 1
  $python scripts/check_views.py stubs "$kit"/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef \
    "$kit"/lef/fakeregfile_128x64.lef "$kit"/lef/fakeram7_256x256.lef > "$work/stubs.v" || return 1
  yosys -q -p "read_verilog -lib $work/stubs.v; read_verilog $views/${design}_physical.v;
    hierarchy -check -top $design; tee -o $work/physical.stat stat" || return 1
  local physical_in_logical tie_logical tie_physical physical
  physical_in_logical=$(grep -cE '^ +[0-9]+ +(FILLER|TAPCELL|DECAP)' "$work/logical.stat")
  physical=$(grep -E '^ +[0-9]+ +(FILLER|TAPCELL|DECAP)' "$work/physical.stat" | awk '{n += $1} END {print n + 0}')
  tie_logical=$(grep -E '^ +[0-9]+ +TIE' "$work/logical.stat" | awk '{n += $1} END {print n + 0}')
  tie_physical=$(grep -E '^ +[0-9]+ +TIE' "$work/physical.stat" | awk '{n += $1} END {print n + 0}')
  if [ "$physical_in_logical" -ne 0 ] || [ "$physical" -eq 0 ] || [ "$tie_logical" -ne "$tie_physical" ]; then
    echo "FAIL views: netlists hold $physical_in_logical physical cell types and $physical physical cells, tie cells $tie_logical and $tie_physical"
    return 1
  fi
  yosys -q -p "read_liberty -lib $views/${design}_SS.lib; read_liberty -lib $views/${design}_FF.lib; ls" \
    > "$work/models.ls" || return 1
  echo "PASS views: Yosys parses both netlists ($(awk '/cells$/ {print $1; exit}' "$work/logical.stat") and" \
    "$(awk '/cells$/ {print $1; exit}' "$work/physical.stat") cells, $physical fill, decap and tap cells," \
    "$tie_logical tie cells in each) and both Liberty models"
}
step yosys "PASS views: Yosys" netlists

# Layout views
step abstract "PASS abstract" python3 scripts/check_abstract.py "$views/$design.lef" --tracks "$flow_dir/tech/tracks.tcl"
step klayout "PASS views: KLayout reads $views/$design.gds" $python scripts/check_views.py layout --top $design \
  --tech-lef "$flow_dir/tech/asap7_tech_m7.lef" --lef "$views/$design.lef" --gds "$views/$design.gds"

wait
step netlist_shift_FF "setup WNS" sdc_clean netlist FF shift

# Models against the same budgets, beside the netlist's figures
for corner in SS FF; do
  step model_$corner "port report of the $corner model written" sta_session model $corner func
done
cat "$work/ports_SS.txt" "$work/ports_FF.txt" > "$views/${design}_ports.txt" 2>/dev/null

failed=$(cd "$work" && ls -- *.failed 2>/dev/null | sed 's/\.failed$//' | tr '\n' ' ')
if [ -n "$failed" ]; then
  echo "FAIL views: $failed"
  exit 1
fi
echo "PASS views: every view read back"
