#!/usr/bin/env bash
# tools/simulate.sh TOP LOG ARGUMENTS...
set -uo pipefail
top=$1
log=$2
shift 2
command -v poppy >/dev/null || { echo "simulator not found" >&2; exit 2; }

# four states from the start, cell timing left out; SIM_RANDOM_START=N and
# SIM_RANDOM_MODULE=M start module M from random two-state values of seed N instead
start=()
if [ -n "${SIM_RANDOM_START:-}" ]; then
  start=(--two-state=random:"$SIM_RANDOM_START" --two-state-module "${SIM_RANDOM_MODULE:-oatmeal_vqa}")
fi
poppy sim --top "$top" -nospecify --threads "${THREADS:-4}" "${start[@]}" "$@" > "$log" 2>&1
