#!/usr/bin/env bash
# ==========================================================================
# simulate.sh
# Simulator command line for the checks in checks/
# ==========================================================================
set -uo pipefail

# rtl|gates FILE_LIST TOP LOG [PLUSARGS]
kind=$1
files=$2
top=$3
log=$4
shift 4

options=(--top "$top" --threads 4 --build-threads 4 --seed 1 --cache "$(dirname "$log")/cache")
if [ "$kind" = gates ]; then
    # Cell paths and timing checks are left out. Every delay in the kit's
    # models is 0, and their checks would flag data that moves on the edge.
    options+=(-nospecify)
fi

timeout 900 poppy sim -f "$files" "${options[@]}" "$@" > "$log" 2>&1
status=$?
if [ $status -ne 0 ]; then
    head -20 "$log"
    [ "$(wc -l < "$log")" -le 20 ] || { echo "..."; tail -3 "$log"; }
    if [ $status -eq 124 ]; then
        echo "simulate: $top timed out after 900 s, see $log"
    else
        echo "simulate: $top ended with status $status, see $log"
    fi
fi
exit $status
