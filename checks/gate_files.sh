#!/usr/bin/env bash
# ==========================================================================
# gate_files.sh
# Netlist copy and file list for gate-level runs
# ==========================================================================
set -euo pipefail

netlist=$1
out_dir=$2
testbench=$3
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

if [ ! -s "$netlist" ]; then
    echo "gate_files: $netlist is missing or empty"
    exit 1
fi
mkdir -p "$out_dir"

# The kit ships Verilog for its RVT cells only. LVT and SLVT cells have the
# same functions, so they are simulated as their RVT twins. Cells without
# ports (taps) have no model and are dropped.
sed -E -e '/^ +[A-Za-z0-9_]+ +[^ ]+ *\( *\);$/d' \
       -e 's/^( +[A-Za-z0-9_]+_ASAP7_75t_)(L|SL) /\1R /' \
       "$netlist" > "$out_dir/drawknife.v"

{
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
        echo "$cells/asap7sc7p5t_$group.v"
    done
    echo tb/models/fakeram7_64x256.sv
    echo tb/models/fakeram7_64x28.sv
    echo "$out_dir/drawknife.v"
    echo "$testbench"
} > "$out_dir/files.f"
