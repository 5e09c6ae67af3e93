#!/usr/bin/env bash
# ==========================================================================
# readers.sh
# Mended report readers on missing and garbled inputs
# ==========================================================================
#
#   LAYOUT="..." runs/017-trials/readers.sh [DATABASE [NETLIST]]
#
# Run from the top of the repository with LAYOUT set as the Makefile sets
# it. DATABASE is a placed database and NETLIST a synthesized netlist, both
# read only (build/place/drawknife.odb and build/synth/drawknife.v by
# default). Every case must fail; the script exits 1 if any reader accepts
# its input.
set -uo pipefail

: "${LAYOUT:?give the layout command in LAYOUT}"
database=$(realpath "${1:-build/place/drawknife.odb}")
netlist=$(realpath "${2:-build/synth/drawknife.v}")
export FLOW_HOOKS=${FLOW_HOOKS:-tools/layout_hooks.tcl}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[ -f "$database" ] || { echo "readers: no database $database"; exit 1; }
[ -f "$netlist" ] || { echo "readers: no netlist $netlist"; exit 1; }

accepted=0

# READER CASE COMMAND...
# Runs the command, which must fail, and prints its status and the first
# error line of its output (else the first line that is not a note).
case_of() {
    local reader=$1 label=$2 log status first
    shift 2
    log=$work/${reader//[\/:]/_}.$label.log
    "$@" > "$log" 2>&1
    status=$?
    first=$(grep -m1 -E '^Error|^[A-Za-z_./]+: ' "$log" \
        || grep -m1 -vE '^(generated-by|\[INFO|\[WARNING|$)' "$log")
    printf '%-26s %-9s exit %-3s %s\n' "$reader" "$label" "$status" "${first:0:110}"
    if [ $status -eq 0 ]; then
        echo "readers: $reader accepted the $label input"
        accepted=1
    fi
}

printf '%-26s %-9s %-8s %s\n' reader case status "first line of the error"

# --------------------------------------------------------------------------
# Routing report: the router's report of the stage
# --------------------------------------------------------------------------

# The session stands in for a route stage: the placed design, no antenna
# count, and the stage's folder with the report gone, cut short or with a
# line of another form.
mkdir -p "$work/routing/missing" "$work/routing/truncated" "$work/routing/unparsed"
cat > "$work/routing.tcl" <<'EOF'
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(ROUTING_DB)
set out_dir $::env(ROUTING_OUT)
set antennas 0
source flow/report_routing.tcl
EOF
printf 'violation type: Short\n  srcs: net:a net:b\n' > "$work/routing/truncated/drc.rpt"
printf 'violation type: Short\n  srcs: net:a net:b\n  bbox = ( 1.0, 2.0 ) - ( 1.1, 2.1 ) on Layer M2\n12 violations left\n' \
    > "$work/routing/unparsed/drc.rpt"

routing() {
    ROUTING_DB=$database ROUTING_OUT=$work/routing/$1 $LAYOUT "$work/routing.tcl"
}
case_of flow/report_routing missing routing missing
case_of flow/report_routing garbled routing truncated
case_of flow/report_routing unparsed routing unparsed

# --------------------------------------------------------------------------
# Loop checks: the functional SDC
# --------------------------------------------------------------------------

mkdir -p "$work/loop"
{
    sed -n '1,40p' constraints/func.sdc
    echo 'set_max_delay 680 -ignore_clock_latency -from [get_ports {rst_n'
} > "$work/loop/truncated.sdc"

loop() {
    LOOP_DB=$database LOOP_STAGE=place LOOP_SDC=$1 LOOP_OUT=$work/loop $LAYOUT checks/loop_exceptions.tcl
}
case_of checks/loop_exceptions missing loop "$work/loop/none.sdc"
case_of checks/loop_exceptions garbled loop "$work/loop/truncated.sdc"

# --------------------------------------------------------------------------
# Port timing, model session: the block's port declarations
# --------------------------------------------------------------------------

mkdir -p "$work/views" "$work/ports"
cat > "$work/views/drawknife_ss.lib" <<'EOF'
library (drawknife_ss) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  cell (drawknife) {
    area : 1;
  }
}
EOF
cat > "$work/ports/flat_ss.rpt" <<'EOF'
port timing at ss, flat
reference clk u_clk/CLK early 100.000 late 110.000
reference pclk u_pclk/CLK early 90.000 late 95.000
EOF

ports() {
    FLOW_IN=$work/views FLOW_OUT=$work/ports VIEW_CORNER=ss PORT_TIMING=model $LAYOUT flow/port_timing.tcl
}
case_of flow/port_timing missing ports
head -20 "$netlist" > "$work/views/drawknife.v"
case_of flow/port_timing garbled ports
sed -E 's/^( *input) clk;$/\1 clk, clk_b;/' "$netlist" | head -40 > "$work/views/drawknife.v"
case_of flow/port_timing unparsed ports

# --------------------------------------------------------------------------
# Scan-enable slew: the violator report of each shift scene
# --------------------------------------------------------------------------

# The session stands in for the ECO stage: the placed design in its modes,
# with the violator report replaced by a missing or a garbled one.
cat > "$work/scan_enable.tcl" <<'EOF'
source flow/corners.tcl
read_db $::env(READERS_DB)
source $flow_dir/modes.tcl
set out_dir $::env(READERS_OUT)
proc report_check_types {args} {
    set path [lindex $args [expr {[lsearch -exact $args >] + 1}]]
    file delete $path
    if {$::env(READERS_CASE) eq "garbled"} {
        set file [open $path w]
        puts $file "max slew\n"
        puts $file "Pin                                    Limit    Slew   Slack"
        puts $file "------------------------------------------------------------"
        puts $file "g_lane\[3\].u_lane.g_write_back\[0\].entry_word\[46\]\$_DFF_P_/SI  320.00  751"
        close $file
    }
}
source eco/count/scan_enable_slew.tcl
EOF
mkdir -p "$work/scan"
scan() {
    READERS_DB=$database READERS_OUT=$work/scan READERS_CASE=$1 $LAYOUT "$work/scan_enable.tcl"
}
case_of eco/count/scan_enable_slew missing scan missing
case_of eco/count/scan_enable_slew garbled scan garbled

# --------------------------------------------------------------------------
# Port comparison: the read-back reports
# --------------------------------------------------------------------------

# A whole set first, which must pass, then one report gone or cut short.
mkdir -p "$work/compare"
for corner in ss ff; do
    for session in flat model; do
        {
            echo "port timing at $corner, $session"
            printf '%-7s %-8s %-6s %9s %9s  %s\n' group ports check "slack ps" "crpr ps" "worst path"
            printf '%-7s %-8s %-6s %9.1f %9.1f  %s\n' desc inputs setup 10.0 1.0 "a -> b" desc outputs hold 5.0 0.5 "c -> d"
            printf '%-7s %-8s %-6s %9s\n' resets inputs hold "no path"
        } > "$work/compare/${session}_$corner.rpt"
        printf 'desc_valid setup 10.0 1.0\ndesc_ready hold 5.0 0.5\n' > "$work/compare/${session}_${corner}_ports.rpt"
    done
    printf 'module top (desc_valid, desc_ready);\n  input desc_valid;\n  output desc_ready;\nendmodule\n' \
        > "$work/compare/top_$corner.v"
done
if ! python3 eco/count/port_compare.py "$work/compare" > "$work/compare.log" 2>&1; then
    echo "readers: port_compare.py rejects a whole set of reports"
    cat "$work/compare.log"
    accepted=1
fi
mv "$work/compare/model_ff.rpt" "$work/compare/model_ff.whole"
case_of eco/count/port_compare.py missing python3 eco/count/port_compare.py "$work/compare"
head -c -12 "$work/compare/model_ff.whole" > "$work/compare/model_ff.rpt"
case_of eco/count/port_compare.py garbled python3 eco/count/port_compare.py "$work/compare"

# --------------------------------------------------------------------------
# Global route recipe: the congestion report in the log
# --------------------------------------------------------------------------

# The recipe's own reading lines, as make prints them for a fresh build
# folder, run on a missing log and on one cut inside the report.
mkdir -p "$work/build/global_route"
make --no-print-directory -n BUILD="$work/build" "$work/build/global_route/drawknife.guide" 2>/dev/null \
    | grep -E "^(sed|grep) .*global_route/(global_route.log|overflow.rpt)" > "$work/overflow.sh"
[ "$(wc -l < "$work/overflow.sh")" -eq 2 ] || { echo "readers: the recipe's reading lines were not found"; exit 1; }
case_of Makefile:global_route missing bash "$work/overflow.sh"
cat > "$work/build/global_route/global_route.log" <<'EOF'
[INFO GRT-0096] Final congestion report:
Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
---------------------------------------------------------------------------------------
M1                   0             0            0.00%             0 /  0 /  0
M2              123456         65432           53.00%
EOF
case_of Makefile:global_route garbled bash "$work/overflow.sh"

exit $accepted
