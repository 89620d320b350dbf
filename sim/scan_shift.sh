#!/usr/bin/env bash
# sim/scan_shift.sh [NETLIST]
# SCAN_RECORD names another stitching record (an ECO's); SCAN_FAULT_CHAIN and SCAN_FAULT_FLOP move the bad copy's cut
set -euo pipefail
cd "$(dirname "$0")/.."

design=oatmeal_vqa
results=build/$design
record=${SCAN_RECORD:-$results/reports/scan_chains.txt}
fault_chain=${SCAN_FAULT_CHAIN:-7}
work=${SCAN_WORK:-build/verify/scan}
chains=16
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
kit_models=(
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/empty.v"
)

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

[ -f "$record" ] || fail "no stitching record $record"
for model in "${kit_models[@]}"; do
  [ -f "$model" ] || fail "no cell model $model"
done
rm -rf "$work"
mkdir -p "$work"

# netlist: the one given, else the flow's last, else one written from its newest stitched database
# files older than the stitching record belong to an earlier run and are passed over
netlist=${1:-}
if [ -z "$netlist" ]; then
  for candidate in $(ls "$results"/[0-9]_*.v 2>/dev/null | sort -V); do
    if [ ! "$candidate" -ot "$record" ]; then
      netlist=$candidate
    fi
  done
fi
if [ -z "$netlist" ]; then
  database=""
  for candidate in $(ls "$results"/[3-6]_*.odb 2>/dev/null | sort -V); do
    if [ ! "$candidate" -ot "$record" ]; then
      database=$candidate
    fi
  done
  [ -n "$database" ] || fail "no netlist or database newer than $record"
  pnr=$(make -s --no-print-directory -f tools/tools.mk --eval 'print-%: ; @echo $($*)' print-PNR)
  netlist=$work/layout.v
  echo "writing $netlist from $database"
  LAYOUT_DATABASE=$database LAYOUT_NETLIST=$netlist $pnr sim/layout_netlist.tcl > "$work/layout_netlist.log" 2>&1 ||
    fail "netlist not written, see $work/layout_netlist.log"
fi
[ -f "$netlist" ] || fail "no netlist $netlist"
echo "netlist $netlist"

# chain lengths from the record, checked against the scan flip-flops of the netlist
plusargs=()
total=0
for ((chain = 0; chain < chains; chain++)); do
  length=$(awk -v chain="$chain" '$1 == "chain" && $2 == chain && $3 == "length" { print $4 }' "$record")
  [[ "$length" =~ ^[0-9]+$ ]] || fail "chain $chain has no length in $record"
  plusargs+=("+length_$chain=$length")
  total=$((total + length))
done
[ "$(grep -c '^chain ' "$record")" -eq "$chains" ] || fail "$record does not list exactly $chains chains"
flops=$(grep -cE '^\s*SDF[HL]x[0-9]_ASAP7_75t_(R|L|SL)\s' "$netlist" || true)
[ "$flops" -eq "$total" ] || fail "the record chains $total flip-flops, the netlist has $flops scan flip-flops"
echo "record: $total flip-flops in $chains chains, as in the netlist"

# lvt and slvt cells around the kit's rvt models
tclsh sim/cell_aliases.tcl "$netlist" "$work/cell_aliases.v" "${kit_models[@]}" || fail "cell aliases"

run_bench() {
  local name=$1
  local candidate=$2
  {
    for model in "${kit_models[@]}"; do
      echo "-v $model"
    done
    echo "$work/cell_aliases.v"
    echo "rtl/model/fakeram_256x64.sv"
    echo "rtl/model/fakeram_256x128.sv"
    echo "rtl/model/fakeram7_128x64.sv"
    echo "$candidate"
    echo "tb/scan/oatmeal_scan_tb.sv"
  } > "$work/$name.f"
  local status=0
  timeout 300 tools/simulate.sh oatmeal_scan_tb "$work/$name.log" -f "$work/$name.f" "${plusargs[@]}" || status=$?
  grep -E '^chain [0-9]+:' "$work/$name.log" || true
  if [ "$status" -eq 0 ] && grep -q '^SCAN PASS' "$work/$name.log" && ! grep -q 'SCAN FAIL' "$work/$name.log"; then
    return 0
  fi
  echo "$name: exit $status, see $work/$name.log"
  return 1
}

echo "== stitched netlist"
run_bench stitched "$netlist" || fail "chains of $netlist"

# bad input: the last flip-flop of chain 7, or the one named, loses its scan input
victim=${SCAN_FAULT_FLOP:-$(awk -v chain="$fault_chain" '$1 == "chain" && $2 == chain { print $NF }' "$record" | sed 's/\\//g')}
[ -n "$victim" ] || fail "no last flip-flop of chain $fault_chain in $record"
instance="\\$victim" awk '
  $2 == ENVIRON["instance"] { inside = 1 }
  inside && sub(/\.SI\((\\[^ ]* |[^)\\]*)\)/, ".SI()") { cut++; inside = 0 }
  { print }
  END { if (cut != 1) exit 1 }
' "$netlist" > "$work/broken.v" || fail "could not cut the scan input of $victim"
echo "== broken copy: scan input of $victim cut"
if run_bench broken "$work/broken.v"; then
  fail "the copy with a cut chain passed"
fi
grep "^chain $fault_chain: " "$work/broken.log" | grep -vq 'bits seen' || fail "the broken run did not fail on chain $fault_chain"
if grep -E '^chain [0-9]+: ' "$work/broken.log" | grep -v "^chain $fault_chain: " | grep -vq 'bits seen'; then
  fail "the cut in chain $fault_chain was reported on another chain"
fi

echo "SCAN SHIFT PASS: $chains chains, $total flip-flops, $netlist"
