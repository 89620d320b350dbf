#!/usr/bin/env bash
# sim/regress.sh [COLUMNS...]
# Every testbench run in Verilator and in the four-state simulator, at the
# RTL's default COLUMNS and at 3, 8 and 10 unless others are given.
set -uo pipefail
cd "$(dirname "$0")/.."

work=${REGRESS_WORK:-build/regress}
jobs=${REGRESS_JOBS:-4}
top=rtl/oatmeal_vqa.sv

fail() {
  echo "regress: $*" >&2
  echo "0 passed, 1 failed"
  exit 1
}

for file in design.json rtl/files.f rtl/sim_files.f "$top" tools/simulate.sh; do
  [ -f "$file" ] || fail "missing $file"
done
command -v verilator >/dev/null || fail "verilator not found"
command -v python3 >/dev/null || fail "python3 not found"

default=$(sed -n 's/^\s*parameter int COLUMNS = \([0-9]\+\).*/\1/p' "$top")
[ -n "$default" ] || fail "no COLUMNS default in $top"
if [ $# -gt 0 ]; then
  requested=("$@")
else
  requested=("$default" 3 8 10)
fi
columns=()
for value in "${requested[@]}"; do
  case " ${columns[*]} " in
    *" $value "*) ;;
    *) columns+=("$value") ;;
  esac
done

mapfile -t bench_files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
[ "${#bench_files[@]}" -gt 0 ] || fail "design.json names no bench files"
[ "${#runs[@]}" -gt 0 ] || fail "design.json names no bench runs"

rm -rf "$work"
mkdir -p "$work"

# file list of one configuration: the simulation list with the top replaced
write_list() {
  local folder=$1 top_copy=$2
  : > "$folder/files.f"
  while read -r line; do
    line=${line%%#*}
    [ -n "${line// }" ] || continue
    if [ "$line" = "-f rtl/files.f" ]; then
      sed -e 's/#.*//' -e '/^\s*$/d' rtl/files.f | sed "s|^$top\$|$top_copy|" >> "$folder/files.f"
    else
      eval "echo $line" >> "$folder/files.f"
    fi
  done < rtl/sim_files.f
  printf '%s\n' "${bench_files[@]}" >> "$folder/files.f"
}

# one configuration per COLUMNS value, built once for Verilator
for value in "${columns[@]}"; do
  folder=$work/columns$value
  mkdir -p "$folder"
  copy=$folder/oatmeal_vqa.sv
  sed "s/^\(\s*parameter int COLUMNS = \)[0-9]\+/\1$value/" "$top" > "$copy"
  grep -q "parameter int COLUMNS = $value\b" "$copy" || fail "could not set COLUMNS = $value"
  write_list "$folder" "$copy"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
      --top-module oatmeal_tb --Mdir "$folder/obj" -o bench -j 4 -CFLAGS -O1 -f "$folder/files.f" \
      > "$folder/build.log" 2>&1; then
    fail "Verilator build at COLUMNS = $value failed, see $folder/build.log"
  fi
done

# a run passes on exit status 0, no failure line and BENCH PASS as its last line of its own
judge() {
  local log=$1 status=$2
  [ "$status" -eq 0 ] || return 1
  grep -q "BENCH FAIL" "$log" && return 1
  [ "$(grep -v -e '^- ' -e 'warning' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ]
}

run_one() {
  local simulator=$1 value=$2 index=$3 plusargs=$4
  local folder=$work/columns$value
  local log=$folder/$simulator.$index.log
  local status
  if [ "$simulator" = verilator ]; then
    "$folder/obj/bench" $plusargs +verilator+rand+reset+2 +verilator+seed+$((index + 1)) +period_ns=0.6734 > "$log" 2>&1
    status=$?
  else
    THREADS=1 tools/simulate.sh oatmeal_tb "$log" -f "$folder/files.f" $plusargs +period_ns=0.6734
    status=$?
  fi
  if judge "$log" "$status"; then
    echo "PASS $simulator COLUMNS=$value $plusargs"
  else
    echo "FAIL $simulator COLUMNS=$value $plusargs ($log)"
  fi
}

results=$work/results.txt
: > "$results"
for value in "${columns[@]}"; do
  for simulator in verilator simulator; do
    for index in "${!runs[@]}"; do
      while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
      done
      run_one "$simulator" "$value" "$index" "${runs[$index]}" >> "$results" &
    done
  done
done
wait

sort "$results"
passed=$(grep -c '^PASS' "$results")
failed=$(grep -c '^FAIL' "$results")
expected=$(( ${#columns[@]} * 2 * ${#runs[@]} ))
if [ $((passed + failed)) -ne "$expected" ]; then
  failed=$((expected - passed))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
