#!/usr/bin/env bash
# tools/equiv.sh [NETLIST...] | tools/equiv.sh --broken | tools/equiv.sh --broken-clone
# EQUIV_FILES names another file list (an ECO's patched copy) and EQUIV_WORK another work folder;
# EQUIV_BROKEN_NETLIST and EQUIV_BROKEN_CELLS move the --broken gate to another netlist and instance prefix
set -euo pipefail
cd "$(dirname "$0")/.."

design=oatmeal_vqa
results=build/$design
platform=${PLATFORM_DIR:-${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7}
budget=${EQUIV_BUDGET_S:-1800}
threads=${THREADS:-4}
base=${EQUIV_WORK:-build/verify/equiv}
file_list=${EQUIV_FILES:-rtl/files.f}

fail() {
  echo "EQUIV FAIL: $*"
  exit 1
}

for tool in gatesyn eqcheck; do
  command -v $tool >/dev/null || fail "$tool not found"
done

# slow corner of every threshold, and the macros
libraries=()
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    libraries+=("$platform/lib/NLDM/asap7sc7p5t_$group.lib.gz")
  done
  libraries+=("$platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
macros=(fakeram_256x128 fakeram_256x64 fakeram7_128x64)
for macro in "${macros[@]}"; do
  libraries+=("$platform/lib/NLDM/$macro.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "missing $library"
done

[ -f "$file_list" ] || fail "missing $file_list"
mapfile -t sources < <(sed -e 's/#.*//' -e 's|//.*||' -e '/^\s*$/d' "$file_list")
[ "${#sources[@]}" -gt 0 ] || fail "$file_list lists no sources"

# a list outside rtl/ names its files from its own root, as synthesis reads it
list_root=$(dirname "$(dirname "$file_list")")
if [ "$list_root" != "." ]; then
  sources=("${sources[@]/#/$list_root/}")
fi
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "missing $source, listed in $file_list"
done

# the last netlist of the layout flow: its own, else one written from its newest stitched database
# files older than the synthesized netlist belong to an earlier run and are passed over
layout_netlist() {
  local synthesized=$results/synth/$design.v
  local netlist=""
  local candidate
  for candidate in $(ls "$results"/[0-9]_*.v 2>/dev/null | sort -V); do
    if [ ! "$candidate" -ot "$synthesized" ]; then
      netlist=$candidate
    fi
  done
  if [ -n "$netlist" ]; then
    echo "$netlist"
    return 0
  fi
  local database=""
  for candidate in $(ls "$results"/[3-6]_*.odb 2>/dev/null | sort -V); do
    if [ ! "$candidate" -ot "$synthesized" ]; then
      database=$candidate
    fi
  done
  [ -n "$database" ] || return 0
  mkdir -p "$base"
  netlist=$base/$(basename "$database" .odb).v
  if ! LAYOUT_DATABASE=$database LAYOUT_NETLIST=$netlist laypnr -exit sim/layout_netlist.tcl > "$base/layout_netlist.log" 2>&1; then
    echo "netlist not written from $database, see $base/layout_netlist.log" >&2
    return 1
  fi
  echo "$netlist"
}

# eqcheck refuses a path through a symbolic link and inputs in its own folder
prove() {
  local netlist=$1
  local name
  name=$(basename "$netlist" .v)
  [ -f "$netlist" ] || fail "missing $netlist"
  mkdir -p "$base/$name"
  local work
  work=$(realpath "$base/$name")
  rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log" "$work/job.yaml"
  mkdir -p "$work/in"

  # scan_out is tied low in the RTL and driven by the chains in the layout
  gatesyn ref --top $design --lib "$platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" \
    --lib "$platform/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz" \
    $(printf -- '--lib %s ' "${libraries[@]: -3}") \
    --remove-port scan_out --ignore-assertions --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]}" \
    > "$work/ref.log" 2>&1 || fail "reference not written, see $work/ref.log"
  [ -f "$work/in/ref.v.boxes" ] || fail "no box file beside the reference"
  if grep -qE '^(undriven|full_case|parallel_case|z|stop) ' "$work/in/findings.txt"; then
    grep -E '^(undriven|full_case|parallel_case|z|stop) ' "$work/in/findings.txt"
    fail "reference findings that the job does not cover"
  fi

  # an x of the RTL (a read past the end of an array) may take any value in the netlist
  local golden_x=free
  if grep -q '^x ' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "the reference holds x ($(grep '^x ' "$work/in/findings.txt" | cut -d' ' -f2- | paste -sd, -)): golden_x dont_care"
  fi

  awk '
    !header_done {
      text = text $0 "\n"
      if ($0 ~ /\);/) {
        header_done = 1
        removed = gsub(/,[ \t\n]*scan_out[ \t\n]*\)/, ")", text) + gsub(/scan_out[ \t\n]*,[ \t\n]*/, "", text)
        printf "%s", text
      }
      next
    }
    /^[ \t]*output[ \t]+\[15:0\][ \t]+scan_out;/ { sub(/output/, "wire"); declared++ }
    { print }
    END { if (removed != 1 || declared != 1) exit 1 }
  ' "$netlist" > "$work/in/layout.v" || fail "scan_out not taken off a copy of $netlist"

  # fill, decap and tap cells have neither pins nor a timing view
  local physical
  physical=$(grep -oE '^\s*(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)\s' "$netlist" | tr -d ' \t' | sort -u | sed "s/.*/'&'/" | paste -sd, - | sed 's/,/, /g' || true)

  # register clones of the layout: the reference is proved against the netlist without them, and that
  # netlist against the layout's after a reset, with the clone map as hints
  local clones=0
  rm -rf "$work/clones"
  if grep -qE '_clone_[0-9]+ ' "$work/in/layout.v"; then
    clones=1
    mkdir -p "$work/clones/in/copies"
    python3 tools/declone.py "$work/in/layout.v" "$work/clones/in/single.v" "$work/clones/in/copies/hints.lec" \
      || fail "clones not taken out of $netlist"
    cp "$work/clones/in/single.v" "$work/in/net.v"
    mv "$work/in/layout.v" "$work/clones/in/net.v"
  else
    mv "$work/in/layout.v" "$work/in/net.v"
  fi

  {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$design'"
    echo "verilog_design2_top: '$design'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'pclk']"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "control_rule: off"
    if [ -n "$physical" ]; then
      echo "ignored_cells: [$physical]"
    fi
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
  } > "$work/job.yaml"

  echo "== $netlist"
  run_job "$work" "$netlist"
  [ "$clones" -eq 1 ] || return 0

  # a clone may power up unlike its origin, so the claim starts after 16 rounds of both clocks in reset,
  # within the interface's 100 ns minimum reset (20 cycles of pclk)
  {
    echo "input_paths:"
    echo "  - ['in/single.v']"
    echo "  - ['in/net.v']"
    echo "verilog_design1_top: '$design'"
    echo "verilog_design2_top: '$design'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "mode: reset"
    echo "reset: {rst_n: 0, presetn: 0}"
    echo "reset_cycles: 16"
    echo "settle_on: each_clock"
    echo "unset_registers: chosen_after_reset"
    echo "clock: ['clk', 'pclk']"
    echo "constants: {scan_en: 0, scan_mode: 0}"
    echo "control_rule: off"
    echo "hints: ['in/copies']"
    if [ -n "$physical" ]; then
      echo "ignored_cells: [$physical]"
    fi
    echo "budget_wall_s: $budget"
    echo "threads: $threads"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
  } > "$work/clones/job.yaml"

  echo "== $netlist with its clones, against the same netlist without them"
  run_job "$work/clones" "$netlist (clones)"
}

run_job() {
  local folder=$1
  local label=$2
  local status=0
  local start=$SECONDS
  (cd "$folder" && timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
  tail -5 "$folder/run.log"
  echo "exit $status after $((SECONDS - start)) s"
  [ "$status" -eq 0 ] || fail "$label not proved (exit $status), see $folder"
  grep -q 'Verdict: EQUIVALENT (exit 0)' "$folder/run.log" || fail "$label: exit 0 without a verdict of equivalence"
}

# bad input: one AND gate of the APB bridge becomes an OR gate, which must not be proved
if [ "${1:-}" = "--broken" ]; then
  synthesized=${EQUIV_BROKEN_NETLIST:-$results/synth/$design.v}
  cells=${EQUIV_BROKEN_CELLS:-u_apb.}
  named=${EQUIV_BROKEN_CELLS:+the cells $EQUIV_BROKEN_CELLS*}
  broken=$base/${design}_broken.v
  mkdir -p "$base"
  awk -v cells="$cells" '
    !done && ((/^[ \t]*AND2x2_ASAP7_75t_R \\/ && index($2, "\\" cells) == 1) || (/^[ \t]*AND2x2_ASAP7_75t_[LR] [^\\]/ && index($2, cells) == 1)) {
      sub(/AND2x2_ASAP7_75t_/, "OR2x2_ASAP7_75t_"); print "changed: " $0 > "/dev/stderr"; done = 1
    }
    { print }
    END { if (!done) exit 1 }
  ' "$synthesized" > "$broken" || fail "no AND gate of ${named:-the APB bridge} in $synthesized"
  if (prove "$broken"); then
    fail "the broken netlist was proved"
  fi
  verdict=$(grep -h 'Verdict:' "$base/${design}_broken/run.log" | tail -1 || true)
  [[ "$verdict" == *NOT-EQUIVALENT* ]] || fail "the broken netlist ended without a difference: $verdict"
  echo "EQUIV BROKEN SEEN: $verdict"
  exit 0
fi

# bad input: one clone of the layout netlist loads another register's data, which must not be proved
# a difference that shows only deep in a run is not searched out: the check then ends INCONCLUSIVE, and the
# report of the clone job has to name the broken clone as false under the clone map
if [ "${1:-}" = "--broken-clone" ]; then
  layout=$(layout_netlist) || fail "no netlist from the layout"
  [ -n "$layout" ] || fail "no layout netlist to break"
  broken=$base/${design}_broken_clone.v
  mkdir -p "$base"
  said=$(python3 tools/declone.py --break "$layout" "$broken") || fail "no clone broken in $layout"
  echo "$said"
  clone=$(echo "$said" | sed -n 's/^broken: \(.*\) loads the data of .*/\1/p')
  [ -n "$clone" ] || fail "broken clone not named"
  if (prove "$broken"); then
    fail "the netlist with a broken clone was proved"
  fi
  job=$base/${design}_broken_clone/clones
  verdict=$(grep -h 'Verdict:' "$job/run.log" 2>/dev/null | tail -1)
  case "$verdict" in
    *NOT-EQUIVALENT*)
      echo "EQUIV BROKEN CLONE SEEN: $verdict"
      exit 0
      ;;
    *INCONCLUSIVE*)
      if python3 -c 'import json, sys; hints = json.load(open(sys.argv[1])).get("hints", ""); sys.exit(0 if "false under this relation: next B:" + sys.argv[2] + ";" in hints else 1)' "$job/report.json" "$clone"; then
        echo "EQUIV BROKEN CLONE SEEN: not proved, and $clone is false under the clone map"
        exit 0
      fi
      ;;
  esac
  fail "the netlist with a broken clone ended without naming $clone: $verdict"
fi

netlists=("$@")
if [ "${#netlists[@]}" -eq 0 ]; then
  netlists=("$results/synth/$design.v")
  layout=$(layout_netlist) || fail "no netlist from the layout"
  if [ -n "$layout" ]; then
    netlists+=("$layout")
  else
    echo "no layout netlist yet: only the synthesized netlist is proved"
  fi
fi
for netlist in "${netlists[@]}"; do
  prove "$netlist"
done
echo "EQUIV PASS: ${netlists[*]}"
