#!/usr/bin/env bash
# formal/intake/run.sh OUTPUT_DIR [INTAKE_SOURCE]
set -euo pipefail
cd "$(dirname "$0")/../.."

output=${1:?output folder}
source=${2:-rtl/oatmeal_intake.sv}
for tool in sby yosys yosys-smtbmc z3; do
  command -v "$tool" >/dev/null || { echo "INTAKE PROOF FAIL: $tool not found"; exit 1; }
done
for file in "$source" $(sed '1,/^\[files\]$/d' formal/intake/intake.sby); do
  [ -f "$file" ] || { echo "INTAKE PROOF FAIL: missing $file"; exit 1; }
done

rm -rf "$output"
mkdir -p "$output/input"
cp "$source" "$output/input/oatmeal_intake.sv"
sed "s|^rtl/oatmeal_intake.sv$|$output/input/oatmeal_intake.sv|" formal/intake/intake.sby > "$output/input/intake.sby"
grep -qx "$output/input/oatmeal_intake.sv" "$output/input/intake.sby" || { echo "INTAKE PROOF FAIL: intake source not replaced"; exit 1; }

status=0
# a time-out fails, as any other unfinished run
timeout 300 sby -f -j 2 --prefix "$output/intake" "$output/input/intake.sby" > "$output/sby.log" 2>&1 || status=$?
grep -E 'DONE \(' "$output/sby.log" || true
passed=$(grep -c 'DONE (PASS, rc=0)' "$output/sby.log" || true)
if [ "$status" -ne 0 ] || [ "$passed" -ne 2 ]; then
  grep -E 'Assert failed|failed assertion|BMC failed|Unreached cover|ERROR' "$output/sby.log" | head -8 || true
  echo "INTAKE PROOF FAIL: $source (sby exit $status, $passed of 2 tasks passed), see $output/sby.log"
  exit 1
fi

# a pass counts only with all five assertions in the model, a proof by induction and both covers reached
asserts=$(grep -c '^; yosys-smt2-assert ' "$output/intake_prove/model/design_smt2.smt2" 2>/dev/null || true)
induction=$(grep -c '_prove\] summary: successful proof by k-induction' "$output/sby.log" || true)
covers=$(grep -c '_cover\] summary: *reached cover statement' "$output/sby.log" || true)
if [ "$asserts" != 5 ] || [ "$induction" != 1 ] || [ "$covers" != 2 ]; then
  echo "INTAKE PROOF FAIL: log not understood ($asserts of 5 assertions, $induction induction, $covers of 2 covers), see $output/sby.log"
  exit 1
fi
echo "INTAKE PROOF PASS: $source"
