#!/usr/bin/env python3
# ==========================================================================
# activity.py
# Enable and gate-open shares of the memories
# ==========================================================================
"""Usage: activity.py TRACE BENCH_LOG"""

import re
import sys

MEMORIES = ([("AV1", f"av1_bank{b}") for b in range(8)]
            + [("HEVC", f"hevc_bank{b}") for b in range(4)]
            + [("overlay", f"lane{l}.overlay") for l in range(4)])


# The window holds the edges after workload_start_ns up to workload_end_ns.
def window(log_path):
    figures = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"FIGURE (workload_(?:start|end)_ns) (\S+)", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    if len(figures) != 2:
        sys.exit(f"activity.py: {log_path} gives no workload window")
    return figures["workload_start_ns"], figures["workload_end_ns"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    start, end = window(sys.argv[2])

    edges = 0
    enabled = [0] * len(MEMORIES)
    opened = [0] * len(MEMORIES)
    with open(sys.argv[1]) as trace:
        for line in trace:
            time, chip, clock = line.split()
            if not start < float(time) <= end:
                continue
            if "x" in chip.lower() or "x" in clock.lower():
                sys.exit(f"activity.py: unknown enable at {time} ns")
            edges += 1
            chip, clock = int(chip, 16), int(clock, 16)
            for index in range(len(MEMORIES)):
                enabled[index] += chip >> index & 1
                opened[index] += clock >> index & 1
    if edges == 0:
        sys.exit("activity.py: no clk edge in the workload window")

    print(f"Memory activity over the workload window, {start:.1f} to {end:.1f} ns, {edges} clk edges")
    print()
    print(f"{'Memory':<16} {'Kind':<8} {'Enabled':>8} {'Gate open':>10} {'Open, not enabled':>18}")
    for index, (kind, name) in enumerate(MEMORIES):
        print(f"{name:<16} {kind:<8} {100 * enabled[index] / edges:>7.2f}% {100 * opened[index] / edges:>9.2f}%"
              f" {100 * (opened[index] - enabled[index]) / edges:>17.2f}%")
    print()
    print("Mean by kind")
    print()
    print(f"{'Kind':<8} {'Memories':>8} {'Enabled':>8} {'Gate open':>10}")
    for kind in ("AV1", "HEVC", "overlay"):
        members = [index for index, memory in enumerate(MEMORIES) if memory[0] == kind]
        mean_enabled = sum(enabled[index] for index in members) / len(members) / edges
        mean_opened = sum(opened[index] for index in members) / len(members) / edges
        print(f"{kind:<8} {len(members):>8} {100 * mean_enabled:>7.2f}% {100 * mean_opened:>9.2f}%")


if __name__ == "__main__":
    main()
