#!/usr/bin/env bash
# scripts/same_chains.sh BASE_MEMBERS ECO_MEMBERS FLOP
# a metal-only change keeps every chain: both member lists (scan_record.tcl's MEMBERS) hold the same flip-flops
# in the same order, FLOP among them
set -euo pipefail

fail() {
  echo "SAME CHAINS FAIL: $*"
  exit 1
}

[ "$#" -eq 3 ] || fail "usage: $0 BASE_MEMBERS ECO_MEMBERS FLOP"
base=$1
eco=$2
flop=$3
for file in "$base" "$eco"; do
  [ -s "$file" ] || fail "no member list $file"
done

base_rows=$(grep -vc '^#' "$base" || true)
eco_rows=$(grep -vc '^#' "$eco" || true)
[ "$base_rows" -gt 0 ] || fail "$base lists no flip-flop"
place=$(awk -v flop="$flop" '!/^#/ && $3 == flop { print "chain " $1 ", position " $2 }' "$base")
[ -n "$place" ] || fail "$flop is on no chain of $base"

if ! diff <(grep -v '^#' "$base") <(grep -v '^#' "$eco") > /dev/null; then
  diff <(grep -v '^#' "$base") <(grep -v '^#' "$eco") | head -6 || true
  fail "the chains of $eco differ from those of $base ($eco_rows and $base_rows flip-flops)"
fi
echo "SAME CHAINS PASS: $base_rows flip-flops in the same order, $flop at $place"
