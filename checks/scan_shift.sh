#!/usr/bin/env bash
# ==========================================================================
# scan_shift.sh
# Shift through every scan chain of the layout netlist
# ==========================================================================
set -uo pipefail

: "${LAYOUT:?give the layout command in LAYOUT}"

database=$1
report=$2
out_dir=$3

fail() {
    echo "check-scan: $1"
    exit 1
}

[ -f "$database" ] || fail "$database is missing"
[ -f "$report" ] || fail "$report is missing"
mkdir -p "$out_dir"

# --------------------------------------------------------------------------
# Chain lengths
# --------------------------------------------------------------------------

lengths=()
while read -r chain length rest; do
    [[ $chain == chain && $length == length ]] && continue
    [[ $chain =~ ^[0-9]+$ && $length =~ ^[0-9]+$ ]] || fail "unparsed line in $report: $chain $length $rest"
    lengths+=("+length_$chain=$length")
done < "$report"
[ ${#lengths[@]} -eq 12 ] || fail "$report lists ${#lengths[@]} chains, not 12"

# --------------------------------------------------------------------------
# Netlist and shift
# --------------------------------------------------------------------------

echo "check-scan: netlist of $database, lengths from $report"
NETLIST_DB=$database NETLIST_OUT=$out_dir/layout.v $LAYOUT checks/write_netlist.tcl > "$out_dir/netlist.log" 2>&1 \
    || { tail -20 "$out_dir/netlist.log"; fail "no netlist written from $database"; }
checks/gate_files.sh "$out_dir/layout.v" "$out_dir" checks/scan_shift_tb.sv || exit 1

tools/checks/simulate.sh gates "$out_dir/files.f" scan_shift_tb "$out_dir/shift.log" "${lengths[@]}" \
    || fail "the shift simulation failed"
grep -E '^chain +[0-9]+:' "$out_dir/shift.log"
grep -q '^scan shift: every chain delivers' "$out_dir/shift.log" || fail "no result line in $out_dir/shift.log"
echo "check-scan: pass"
