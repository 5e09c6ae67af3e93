#!/usr/bin/env bash
# ==========================================================================
# reset_state.sh
# Known control outputs after reset, on RTL and netlists
# ==========================================================================
set -uo pipefail

: "${LAYOUT:?give the layout command in LAYOUT}"

rtl_dir=$1
synth_netlist=$2
database=$3
out_dir=$4

failed=0
fail() {
    echo "check-reset: $1"
    failed=1
}

# LABEL FOLDER KIND
run() {
    local log=$2/reset.log
    if tools/checks/simulate.sh "$3" "$2/files.f" reset_tb "$log" && grep -q '^reset: every control output' "$log"; then
        echo "check-reset: $1, $(grep '^reset:' "$log" | cut -d' ' -f2-)"
    else
        fail "$1 leaves a control output unknown or did not run, see $log"
    fi
}

# --------------------------------------------------------------------------
# RTL
# --------------------------------------------------------------------------

mkdir -p "$out_dir/rtl"
if compgen -G "$rtl_dir/*.sv" > /dev/null; then
    ls "$rtl_dir"/*.sv tb/models/*.sv > "$out_dir/rtl/files.f"
    echo checks/reset_tb.sv >> "$out_dir/rtl/files.f"
    run "RTL of $rtl_dir" "$out_dir/rtl" rtl
else
    fail "no RTL in $rtl_dir"
fi

# --------------------------------------------------------------------------
# Synthesized netlist
# --------------------------------------------------------------------------

if checks/gate_files.sh "$synth_netlist" "$out_dir/synth" checks/reset_tb.sv; then
    run "netlist $synth_netlist" "$out_dir/synth" gates
else
    fail "no synthesized netlist"
fi

# --------------------------------------------------------------------------
# Layout netlist, with the scan_out gates
# --------------------------------------------------------------------------

mkdir -p "$out_dir/layout"
if [ -f "$database" ] \
        && NETLIST_DB=$database NETLIST_OUT=$out_dir/layout/layout.v $LAYOUT checks/write_netlist.tcl \
            > "$out_dir/layout/netlist.log" 2>&1 \
        && checks/gate_files.sh "$out_dir/layout/layout.v" "$out_dir/layout" checks/reset_tb.sv; then
    run "netlist of $database" "$out_dir/layout" gates
else
    fail "no netlist written from $database"
fi

exit $failed
