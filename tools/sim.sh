#!/bin/bash
# Simulator hook
# Usage: tools/sim.sh FILE_LIST TOP SEED LOG [PLUSARG...]
# Compiles and runs TOP in four states and writes the transcript to LOG. With
# SIM_NETLIST=1 the cells' specify blocks are left out, so that a gate netlist
# runs in zero delay. Exits non-zero when the run fails or cannot start.
set -uo pipefail
if [[ $# -lt 4 ]]; then
    echo "sim: usage: tools/sim.sh FILE_LIST TOP SEED LOG [PLUSARG...]" >&2
    exit 2
fi
file_list=$1
top=$2
seed=$3
log=$4
shift 4

if ! command -v poppy >/dev/null; then
    echo "sim: the simulator poppy is not installed" >&2
    exit 2
fi

options=(sim -f "$file_list" --top "$top" --seed "$seed" --threads "${THREADS:-4}" --timescale 1ns/1ps)
if [[ "${SIM_NETLIST:-0}" == 1 ]]; then
    options+=(-nospecify)
fi
if [[ -n "${SIM_CACHE:-}" ]]; then
    mkdir -p "$SIM_CACHE"
    options+=(--cache "$SIM_CACHE")
fi

poppy "${options[@]}" "$@" > "$log" 2>&1
status=$?
echo "sim: poppy exit $status" >> "$log"
exit $status
