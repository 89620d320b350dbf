#!/usr/bin/env bash
# sim/decide_check.sh [--broken-bypass]
# The apb run of the testbench with a check bound into the pool: WEIGHTED_ONLY is read in the cycle that decides
# the second walk, and a CONTROL write accepted in that cycle applies from the next window. The ports show the
# outcome only to within a cycle. --broken-bypass lets the pool see a CONTROL write in the cycle it is accepted,
# which the check must fail while the bench alone passes.
set -uo pipefail
cd "$(dirname "$0")/.."

work=build/verify/decide_check

fail() {
  echo "DECIDE CHECK FAIL: $*"
  exit 1
}

command -v verilator >/dev/null || fail "verilator not found"
for file in rtl/files.f rtl/sim_files.f rtl/oatmeal_regs.sv rtl/oatmeal_vqa.sv design.json \
    tb/inside/oatmeal_decide_check.sv tests/cases; do
  [ -e "$file" ] || fail "missing $file"
done

fault=${1:-}
case "$fault" in
  "") folder=$work/clean ;;
  --broken-bypass) folder=$work/broken_bypass ;;
  *) fail "unknown option $fault" ;;
esac
rm -rf "$folder"
mkdir -p "$folder"

# the register block hands the pool the value that a CONTROL write is about to load
regs=rtl/oatmeal_regs.sv
top=rtl/oatmeal_vqa.sv
if [ "$fault" = --broken-bypass ]; then
  regs=$folder/oatmeal_regs.sv
  top=$folder/oatmeal_vqa.sv
  sed -e 's/^  output logic          weighted_only,$/&\n  output logic          weighted_only_bypass,/' \
    -e 's/^endmodule$/  assign weighted_only_bypass = write_control ? reg_wdata[1] : weighted_only;\n\nendmodule/' \
    rtl/oatmeal_regs.sv > "$regs"
  sed -e 's/^  logic          weighted_only;$/&\n  logic          weighted_only_bypass;/' \
    -e '/^    \.score_tdata/,$!{s/^    \.weighted_only (weighted_only),$/    .weighted_only (weighted_only_bypass),/}' \
    -e 's/^    \.run          (run),$/&\n    .weighted_only_bypass (weighted_only_bypass),/' rtl/oatmeal_vqa.sv > "$top"
  [ "$(grep -c weighted_only_bypass "$regs")" -eq 2 ] && [ "$(grep -c weighted_only_bypass "$top")" -eq 3 ] \
    || fail "the bypass was not planted in $folder"
fi

# file list: the simulation list with any planted fault, the bench files and the check
while read -r line; do
  line=${line%%#*}
  [ -n "${line// }" ] || continue
  if [ "$line" = "-f rtl/files.f" ]; then
    sed -e 's/#.*//' -e '/^\s*$/d' rtl/files.f | sed -e "s|^rtl/oatmeal_regs.sv\$|$regs|" -e "s|^rtl/oatmeal_vqa.sv\$|$top|"
  else
    eval "echo $line"
  fi
done < rtl/sim_files.f > "$folder/files.f"
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))' >> "$folder/files.f"
echo tb/inside/oatmeal_decide_check.sv >> "$folder/files.f"
if [ "$fault" = --broken-bypass ]; then
  grep -qx "$regs" "$folder/files.f" && grep -qx "$top" "$folder/files.f" || fail "the planted files are not in $folder/files.f"
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module oatmeal_tb --Mdir "$folder/obj" -o bench -j 4 -CFLAGS -O1 -f "$folder/files.f" \
    > "$folder/build.log" 2>&1; then
  fail "Verilator build failed, see $folder/build.log"
fi

status=0
timeout 600 "$folder/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=apb +cases=tests/cases \
  +decide_check > "$folder/run.log" 2>&1 || status=$?
grep -E '^DECIDE CHECK|^BENCH (PASS|FAIL)' "$folder/run.log" | head -8
if [ $status -ne 0 ] || grep -q '^DECIDE CHECK FAIL' "$folder/run.log" || ! grep -q '^DECIDE CHECK PASS' "$folder/run.log" \
    || ! grep -q '^BENCH PASS' "$folder/run.log"; then
  fail "apb run with the deciding-cycle check (exit $status), see $folder/run.log"
fi
echo "DECIDE CHECK PASS: apb"
