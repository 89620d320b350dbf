#!/usr/bin/env bash
# the project's test command: each step runs, and the summary counts them
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
open=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  elif grep -q "^$name " signoff/pending 2>/dev/null; then
    # a listed miss stays visible and does not stop a landing
    open=$((open + 1))
    echo "OPEN $name ($((SECONDS - started)) s), listed in signoff/pending: $(grep "^$name " signoff/pending | cut -c1-200)"
    tail -5 "$log_dir/$name.log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

verdict() {
  # a sign-off run passes here when its last line is a verdict other than FAIL or ERROR
  local log=$1
  tail -1 "$log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

signoff_step() {
  local name=$1
  local config=$2
  shift 2
  signoff run "$config" -j "$threads" "$@" | tee "$log_dir/$name.verdict"
  verdict "$log_dir/$name.verdict"
}

# free space first: the flow's databases, the sign-off runs and the checks' work folders take about 5 GB
# in build/ (CI dry runs of release 1.3), and a full disk fails them halfway with no verdict
need_gb=${CI_MIN_FREE_GB:-10}
free_gb=$(df -Pk build/ | awk 'NR == 2 { print int($4 / 1048576) }')
echo "free space in build/: ${free_gb} GB (needs ${need_gb} GB)"
if [ -z "$free_gb" ] || [ "$free_gb" -lt "$need_gb" ]; then
  echo "FAIL disk: ${free_gb:-unknown} GB free in build/, below the ${need_gb} GB that a CI run takes; nothing was run"
  exit 1
fi

step model make -f model/model.mk model-test
step formal_counter make formal-counter
step formal_intake make formal-intake
step inside_check make inside-check
step decide_check make decide-check
step sdc_grades make sdc-grades

# coverage and mutants run at 1.485 GHz alone, because both grades simulate the same RTL and cases cycle for
# cycle; the 1.6 GHz bench runs as well, as its grade's sign-off runs it, and takes under a minute
step signoff_function signoff_step signoff_function signoff/oatmeal_vqa.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci
step signoff_function_1600 signoff_step signoff_function_1600 signoff/oatmeal_vqa_1600.toml --only lock,design,bench --out build/signoff_ci_1600

step flow make final THREADS="$threads"
step signoff_early signoff_step signoff_early signoff/oatmeal_vqa.toml --early build/oatmeal_vqa/3_4_clone.def --out build/signoff_early
step signoff_early_1600 signoff_step signoff_early_1600 signoff/oatmeal_vqa_1600.toml --early build/oatmeal_vqa/3_4_clone.def --out build/signoff_early_1600
step design_check make design-check
step route_gate make route-gate
step check_faults make check-faults
step reset_x make reset-x
step scan_shift make scan-shift-routed
step equivalence make equiv
step spare_check make spare-check
step spare_faults make spare-faults

echo "failed steps: ${failures[*]:-none}; open steps listed in signoff/pending: $open"
echo "$passed passed, $failed failed; build/ holds $(du -sh build/ | cut -f1), $(df -Ph build/ | awk 'NR == 2 { print $4 }') free"
[ "$failed" -eq 0 ]
