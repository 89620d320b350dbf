#!/usr/bin/env bash
# formal/counter/run.sh OUTPUT_DIR [COUNTER_SOURCE]
set -euo pipefail
cd "$(dirname "$0")/../.."

output=${1:?output folder}
source=${2:-rtl/oatmeal_counter.sv}
command -v sby >/dev/null || { echo "COUNTER PROOF FAIL: sby not found"; exit 1; }
[ -f "$source" ] || { echo "COUNTER PROOF FAIL: missing $source"; exit 1; }

rm -rf "$output"
mkdir -p "$output/input"
cp "$source" "$output/input/oatmeal_counter.sv"
sed "s|^rtl/oatmeal_counter.sv$|$output/input/oatmeal_counter.sv|" formal/counter/counter.sby > "$output/input/counter.sby"
grep -qx "$output/input/oatmeal_counter.sv" "$output/input/counter.sby" || { echo "COUNTER PROOF FAIL: counter source not replaced"; exit 1; }

status=0
# sby once hung after the planted fault's prove task failed, with its cover task never started; a time-out fails
timeout 300 sby -f --prefix "$output/counter" "$output/input/counter.sby" > "$output/sby.log" 2>&1 || status=$?
grep -E 'DONE \(' "$output/sby.log" || true
passed=$(grep -c 'DONE (PASS, rc=0)' "$output/sby.log" || true)
if [ "$status" -ne 0 ] || [ "$passed" -ne 2 ]; then
  grep -E 'Assert failed|failed assertion|BMC failed|Unreached cover' "$output/sby.log" | head -5 || true
  echo "COUNTER PROOF FAIL: $source (sby exit $status, $passed of 2 tasks passed), see $output/sby.log"
  exit 1
fi
echo "COUNTER PROOF PASS: $source"
