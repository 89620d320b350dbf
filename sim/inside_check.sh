#!/usr/bin/env bash
# sim/inside_check.sh [--broken-index | --broken-enable]
# The workload run of the testbench with two checks inside the design that no port shows:
# every result ring write against the reference model's entries, and the array enable against
# busy. Each --broken option runs it on RTL with one planted fault, which must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

work=${INSIDE_WORK:-build/inside_check}
scenario=tests/cases/workload

fail() {
  echo "INSIDE CHECK FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
for file in rtl/files.f rtl/sim_files.f design.json tb/inside/oatmeal_ring_check.sv tb/inside/oatmeal_enable_check.sv $scenario/results.hex $scenario/results_count.hex; do
  [ -f "$file" ] || fail "missing $file"
done

fault=${1:-}
case "$fault" in
  "") folder=$work/clean ;;
  --broken-index) folder=$work/broken_index ;;
  --broken-enable) folder=$work/broken_enable ;;
  *) fail "unknown option $fault" ;;
esac
rm -rf "$folder"
mkdir -p "$folder"

# file list: the simulation list with any planted fault, the bench files and the checks
intake=rtl/oatmeal_intake.sv
sequencer=rtl/oatmeal_sequencer.sv
if [ "$fault" = --broken-index ]; then
  intake=$folder/oatmeal_intake.sv
  sed 's/index <= beat_data\[39:32\];/index <= beat_data[39:32] ^ 8'"'"'h04;/' rtl/oatmeal_intake.sv > "$intake"
  cmp -s rtl/oatmeal_intake.sv "$intake" && fail "the patch index line of rtl/oatmeal_intake.sv was not found"
fi
if [ "$fault" = --broken-enable ]; then
  # the array enable stays high once a patch has ended
  sequencer=$folder/oatmeal_sequencer.sv
  awk '/gap == / { ended = 1 } ended && /array_enable_q <= 1.b0;/ && !done { sub(/1.b0/, "1'"'"'b1"); done = 1 } { print }' \
    rtl/oatmeal_sequencer.sv > "$sequencer"
  cmp -s rtl/oatmeal_sequencer.sv "$sequencer" && fail "the array enable line of rtl/oatmeal_sequencer.sv was not found"
fi
while read -r line; do
  line=${line%%#*}
  [ -n "${line// }" ] || continue
  if [ "$line" = "-f rtl/files.f" ]; then
    sed -e 's/#.*//' -e '/^\s*$/d' rtl/files.f | sed -e "s|^rtl/oatmeal_intake.sv\$|$intake|" -e "s|^rtl/oatmeal_sequencer.sv\$|$sequencer|"
  else
    eval "echo $line"
  fi
done < rtl/sim_files.f > "$folder/files.f"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' >> "$folder/files.f"
echo tb/inside/oatmeal_ring_check.sv >> "$folder/files.f"
echo tb/inside/oatmeal_enable_check.sv >> "$folder/files.f"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module oatmeal_tb --Mdir "$folder/obj" -o bench -j 4 -CFLAGS -O1 -f "$folder/files.f" \
    > "$folder/build.log" 2>&1; then
  fail "Verilator build failed, see $folder/build.log"
fi

status=0
timeout 600 "$folder/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=workload +cases=tests/cases +ring_case=$scenario \
  > "$folder/run.log" 2>&1 || status=$?
grep -E '^(RING|ENABLE) CHECK|BENCH (PASS|FAIL)' "$folder/run.log" | head -8
if [ $status -ne 0 ] || grep -qE '^(RING|ENABLE) CHECK FAIL' "$folder/run.log" || ! grep -q '^RING CHECK PASS' "$folder/run.log" \
    || ! grep -q '^ENABLE CHECK PASS' "$folder/run.log" || ! grep -q '^BENCH PASS' "$folder/run.log"; then
  fail "workload run with the checks inside the design (exit $status), see $folder/run.log"
fi
echo "INSIDE CHECK PASS: $scenario"
