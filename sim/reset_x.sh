#!/usr/bin/env bash
# sim/reset_x.sh [NETLIST...]
# RESET_SOURCES names the root of another copy of rtl/ and tb/ (an ECO's patched copy), whose RTL and bench are run
set -euo pipefail
cd "$(dirname "$0")/.."

design=oatmeal_vqa
work=${RESET_WORK:-build/verify/reset}
root=${RESET_SOURCES:-.}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
kit_models=(
  "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$kit/empty.v"
)

# paths of the copy, from the project's root
from_root() {
  if [ "$root" = . ]; then
    echo "$1"
  else
    echo "$root/$1"
  fi
}
bench=$(from_root tb/reset/oatmeal_reset_tb.sv)
file_list=$(from_root rtl/files.f)
sim_list=$(from_root rtl/sim_files.f)
pool=$(from_root rtl/oatmeal_pool.sv)
models=$(from_root rtl/model)
netlists=("$@")
if [ "${#netlists[@]}" -eq 0 ]; then
  netlists=(build/$design/synth/$design.v)
fi

fail() {
  echo "RESET X FAIL: $*"
  exit 1
}

for file in "${kit_models[@]}" "$file_list" "$sim_list" "$pool" "$bench" "${netlists[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

rtl_sources() {
  sed -e 's/#.*//' -e 's|//.*||' -e '/^\s*$/d' "$file_list" | from_root_each
}

from_root_each() {
  local line
  while IFS= read -r line; do
    case "$line" in
      -* | '$'* | /* | '') echo "$line" ;;
      *) from_root "$line" ;;
    esac
  done
}

# the copy's simulation list names its files from its own root
rtl_list=$sim_list
if [ "$root" != . ]; then
  rtl_list=$work/rtl.f
  {
    grep -v '^\s*-f\s*rtl/files.f\s*$' "$sim_list" | from_root_each
    rtl_sources
  } > "$rtl_list"
fi

run_bench() {
  local name=$1
  shift
  local status=0
  timeout 120 tools/simulate.sh oatmeal_reset_tb "$work/$name.log" "$@" || status=$?
  grep -E 'unknown|end of reset|ID read|patch_tready is|checked' "$work/$name.log" | head -12 || true
  if [ "$status" -eq 0 ] && [ "$(grep -E '^RESET X (PASS|FAIL)' "$work/$name.log" | tail -1)" = "RESET X PASS" ]; then
    echo "$name: pass"
    return 0
  fi
  echo "$name: exit $status, see $work/$name.log"
  return 1
}

echo "== rtl"
run_bench rtl -f "$rtl_list" "$bench" || fail "rtl"

index=0
for netlist in "${netlists[@]}"; do
  index=$((index + 1))
  name=netlist_$index
  echo "== $netlist"
  tclsh sim/cell_aliases.tcl "$netlist" "$work/$name.aliases.v" "${kit_models[@]}" || fail "cell aliases of $netlist"
  {
    for model in "${kit_models[@]}"; do
      echo "-v $model"
    done
    echo "$work/$name.aliases.v"
    echo "$models/fakeram_256x64.sv"
    echo "$models/fakeram_256x128.sv"
    echo "$models/fakeram7_128x64.sv"
    echo "$netlist"
  } > "$work/$name.f"
  run_bench "$name" -f "$work/$name.f" "$bench" || fail "$netlist"
done

# bad input: the score stream's valid loses its reset
mkdir -p "$work/no_reset"
sed '/^\s*score_tvalid <= 1.b0;$/d' "$pool" > "$work/no_reset/oatmeal_pool.sv"
removed=$(diff "$pool" "$work/no_reset/oatmeal_pool.sv" | grep -c '^<' || true)
[ "$removed" -eq 1 ] || fail "the reset of score_tvalid was not found once in $pool"
{
  grep -v '^\s*-f\s*rtl/files.f\s*$' "$sim_list" | from_root_each
  rtl_sources | sed "s|^$pool\$|$work/no_reset/oatmeal_pool.sv|"
} > "$work/no_reset.f"
grep -q "^$work/no_reset/oatmeal_pool.sv\$" "$work/no_reset.f" || fail "the copy is not in the file list"
echo "== rtl without the reset of score_tvalid"
if run_bench no_reset -f "$work/no_reset.f" "$bench"; then
  fail "the copy without a reset passed"
fi
grep -q 'unknown score_tvalid' "$work/no_reset.log" || fail "the copy failed, but not on score_tvalid"

echo "RESET X PASS: rtl and ${#netlists[@]} netlist(s), both resets held 100 ns"
