#!/usr/bin/env bash
# Four-state simulation for the own checks: simulate.sh TOP SOURCES.f LOG [+PLUSARG..]
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: tools/checks/simulate.sh TOP SOURCES.f LOG [+PLUSARG..]" >&2
    exit 2
fi
top=$1
sources=$2
log=$3
shift 3

command -v poppy >/dev/null || { echo "simulate: poppy is not on PATH" >&2; exit 127; }

# Cells run without their specify blocks; the flops' unit delay comes from the sources file.
# Runs are capped at ten minutes so that a hang fails the check.
timeout 600 poppy sim -f "$sources" --top "$top" -nospecify --threads 4 "$@" > "$log" 2>&1
