#!/usr/bin/env bash
# tools/simulate.sh TOP LOG ARGUMENTS...
set -uo pipefail
top=$1
log=$2
shift 2
command -v poppy >/dev/null || { echo "simulator not found" >&2; exit 2; }

# four states from the start, cell timing left out
poppy sim --top "$top" -nospecify --threads "${THREADS:-4}" "$@" > "$log" 2>&1
