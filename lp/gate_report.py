#!/usr/bin/env python3
# ==========================================================================
# gate_report.py
# Memory gate enable setup and macro input hold
# ==========================================================================
#
# gate_report.py SIGNOFF_DIR
#
# Reads the sign-off's endpoint slacks of func mode: the setup slack at SS
# of each memory clock gate's enable, and the worst hold slack at FF over
# each macro's inputs. Any line that is not understood, or a memory
# without its figure, stops the report.

import re
import sys
from pathlib import Path

MEMORIES = ([f"g_av1_bank[{bank}].u_bank" for bank in range(8)]
            + [f"g_hevc_bank[{bank}].u_bank" for bank in range(4)]
            + [f"g_lane[{lane}].u_lane.u_overlay" for lane in range(4)])
KINDS = {"slack", "width", "register", "sink", "macro_pin", "cell_arc", "sdc", "port", "cell",
         "call", "worst", "reference", "nearest", "clock", "loaded", "end"}


def read_slacks(path, check):
    slacks = {}
    seen_end = False
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in KINDS:
                sys.exit(f"gate_report: {path}:{number}: line not understood")
            if fields[0] == "end":
                seen_end = True
            if fields[0] != "slack" or fields[2] != check:
                continue
            if len(fields) < 7:
                sys.exit(f"gate_report: {path}:{number}: slack line with {len(fields)} fields")
            slacks[fields[5]] = (float(fields[4]) * 1000.0, fields[6])
    if not seen_end:
        sys.exit(f"gate_report: {path} has no end line")
    return slacks


def main():
    signoff_dir = Path(sys.argv[1])
    setup = read_slacks(signoff_dir / "timing/func/SS/sta.tsv", "setup")
    hold = read_slacks(signoff_dir / "timing/func/FF/sta.tsv", "hold")

    print(f"{'memory':34s} {'enable setup SS':>16s} {'input hold FF':>14s}  worst hold pin")
    for memory in MEMORIES:
        enable = f"{memory}.u_clock_gate.u_cell/ENA"
        if enable not in setup:
            sys.exit(f"gate_report: no setup slack at {enable}")
        pattern = re.compile(re.escape(memory) + r"\.u_macro/(ce_in|we_in|addr_in|wd_in)")
        inputs = [(slack, pin) for pin, (slack, start) in hold.items() if pattern.match(pin)]
        if not inputs:
            sys.exit(f"gate_report: no hold slack at the inputs of {memory}.u_macro")
        worst, pin = min(inputs)
        print(f"{memory:34s} {setup[enable][0]:13.1f} ps {worst:11.1f} ps  {pin.split('/')[-1]}")


if __name__ == "__main__":
    main()
