#!/usr/bin/env bash
# sim/ring_check.sh [--broken]
# The workload run of the testbench with every result ring write checked against the
# reference model's entries. --broken runs it on RTL whose queue keeps a wrong patch index,
# which must fail.
set -uo pipefail
cd "$(dirname "$0")/.."

work=${RING_WORK:-build/ring_check}
scenario=tests/cases/workload

fail() {
  echo "RING CHECK FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
for file in rtl/files.f rtl/sim_files.f design.json tb/ring/oatmeal_ring_check.sv $scenario/results.hex $scenario/results_count.hex; do
  [ -f "$file" ] || fail "missing $file"
done

broken=0
[ "${1:-}" = "--broken" ] && broken=1
folder=$work/$([ $broken -eq 1 ] && echo broken || echo clean)
rm -rf "$folder"
mkdir -p "$folder"

# file list: the simulation list, the bench files and the ring check
intake=rtl/oatmeal_intake.sv
if [ $broken -eq 1 ]; then
  intake=$folder/oatmeal_intake.sv
  sed 's/index <= beat_data\[39:32\];/index <= beat_data[39:32] ^ 8'"'"'h04;/' rtl/oatmeal_intake.sv > "$intake"
  cmp -s rtl/oatmeal_intake.sv "$intake" && fail "the patch index line of rtl/oatmeal_intake.sv was not found"
fi
while read -r line; do
  line=${line%%#*}
  [ -n "${line// }" ] || continue
  if [ "$line" = "-f rtl/files.f" ]; then
    sed -e 's/#.*//' -e '/^\s*$/d' rtl/files.f | sed "s|^rtl/oatmeal_intake.sv\$|$intake|"
  else
    eval "echo $line"
  fi
done < rtl/sim_files.f > "$folder/files.f"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' >> "$folder/files.f"
echo tb/ring/oatmeal_ring_check.sv >> "$folder/files.f"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module oatmeal_tb --Mdir "$folder/obj" -o bench -j 4 -CFLAGS -O1 -f "$folder/files.f" \
    > "$folder/build.log" 2>&1; then
  fail "Verilator build failed, see $folder/build.log"
fi

status=0
timeout 600 "$folder/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=workload +ring_case=$scenario \
  > "$folder/run.log" 2>&1 || status=$?
grep -E '^RING CHECK|BENCH (PASS|FAIL)' "$folder/run.log" | head -5
if [ $status -ne 0 ] || grep -q '^RING CHECK FAIL' "$folder/run.log" || ! grep -q '^RING CHECK PASS' "$folder/run.log" \
    || ! grep -q '^BENCH PASS' "$folder/run.log"; then
  fail "workload run with the ring check (exit $status), see $folder/run.log"
fi
echo "RING CHECK PASS: $scenario"
