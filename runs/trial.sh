#!/bin/bash
# ==========================================================================
# trial.sh
# Run 015: one trial of the grade, from its synthesis to the global route
# ==========================================================================
#
#   runs/trial.sh SETTINGS [PRE]
#
# SETTINGS is a trial file (runs/015-trials/NAME.tcl or tools/trials/NAME.tcl)
# read over fast/settings.tcl. The grade's stages run into build/fast_NAME
# through the clock tree, then runs/global_route_trial.tcl into its probe
# folder; PRE, if given, is sourced before the global route. The layout
# runs on the grade's threads (fast/settings.tcl).
set -eu
settings=$(realpath "$1")
name=$(basename "$settings" .tcl)
out=build/fast_$name
cd "$(dirname "$0")/.."
FAST_TRIAL=$settings make --no-print-directory fast-cts FAST=$out > /dev/null
probe=$out/probe${2:+_$(basename "$2" .tcl)}
mkdir -p "$probe"
env FAST_TRIAL=$settings ${2:+TRIAL_PRE=$(realpath "$2")} FLOW_HOOKS=tools/fast_hooks.tcl \
    FLOW_IN=$out/cts TRIAL_OUT=$probe laypnr -exit -no_splash \
    runs/global_route_trial.tcl > "$probe/trial.log" 2>&1
grep '^Trial:' "$probe/trial.log"
