#!/usr/bin/env python3
# ==========================================================================
# reuse.py
# AV1 context reuse distances and window size
# ==========================================================================

import argparse
import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import traffic  # noqa: E402
from drawknife_model import AV1  # noqa: E402

WINDOWS = range(2, 9)
LOSS_LIMIT = 0.01
BUCKETS = [str(distance) for distance in range(13)] + ["13-20", "21+"]


def reuse_distances(items):
    """Distance of every AV1 revisit: distinct other AV1 contexts since the previous use."""
    recent = []
    distances = []
    for kind, logical, _ in items:
        if kind != AV1:
            continue
        if logical in recent:
            distance = recent.index(logical)
            recent.pop(distance)
            distances.append(distance)
        recent.insert(0, logical)
    return distances


def transform_blocks(items):
    """Splits an AV1 candidate at every all_zero symbol."""
    blocks = []
    for item in items:
        if item[0] == AV1 and item[1] >= traffic.AV1_ALL_ZERO:
            blocks.append([])
        blocks[-1].append(item)
    return blocks


def bucket(distance):
    if distance <= 12:
        return str(distance)
    return "13-20" if distance <= 20 else "21+"


class Tally:
    def __init__(self):
        self.distances = []
        self.av1_symbols = 0
        self.av1_descriptors = 0

    def add(self, items):
        self.av1_descriptors += len(items)
        self.av1_symbols += sum(1 for item in items if item[0] == AV1)
        self.distances += reuse_distances(items)

    def reads(self, window):
        return sum(1 for distance in self.distances if distance > window + 1)


def print_distances(title, tally):
    print(title)
    print(f"  {'d':>6} {'symbols':>9} {'share':>8} {'cumulative':>11}")
    histogram = collections.Counter(bucket(distance) for distance in tally.distances)
    cumulative = 0
    for label in BUCKETS:
        cumulative += histogram[label]
        print(f"  {label:>6} {histogram[label]:>9} {100 * histogram[label] / len(tally.distances):>7.2f}%"
              f" {100 * cumulative / len(tally.distances):>10.2f}%")
    print()


def print_windows(title, tally, mix_descriptors):
    print(title)
    print(f"  {'W':>2} {'reads':>7} {'of revisits':>12} {'AV1 loss':>9} {'mix loss':>9}"
          f" {'AV1 per cycle':>14} {'mix per cycle':>14}")
    chosen = {}
    for window in WINDOWS:
        reads = tally.reads(window)
        losses = {
            "AV1": reads / (tally.av1_descriptors + reads),
            "mix": reads / (mix_descriptors + reads),
        }
        print(f"  {window:>2} {reads:>7} {100 * reads / len(tally.distances):>11.2f}%"
              f" {100 * losses['AV1']:>8.2f}% {100 * losses['mix']:>8.2f}%"
              f" {1 - losses['AV1']:>14.4f} {1 - losses['mix']:>14.4f}")
        for name, loss in losses.items():
            if name not in chosen and loss < LOSS_LIMIT:
                chosen[name] = window
    for name in ("mix", "AV1"):
        window = chosen.get(name)
        text = str(window) if window else f"none up to {max(WINDOWS)}"
        print(f"  smallest W with {name} loss below {100 * LOSS_LIMIT:.0f} %: {text}")
    print()
    return chosen


def main():
    parser = argparse.ArgumentParser(description="AV1 reuse distances of the workload mix")
    parser.add_argument("--seed", type=int, default=7001)
    parser.add_argument("--candidates", type=int, default=40000)
    arguments = parser.parse_args()

    # same mix as the workload case: half AV1, half HEVC candidates
    rng = random.Random(arguments.seed)
    whole = Tally()
    split = Tally()
    mix_descriptors = 0
    for _ in range(arguments.candidates):
        if rng.random() < 0.5:
            items = traffic.av1_candidate(rng)
            whole.add(items)
            for block in transform_blocks(items):
                split.add(block)
        else:
            items = traffic.hevc_candidate(rng)
        mix_descriptors += len(items)

    print(f"candidates       {arguments.candidates} (seed {arguments.seed}), "
          f"{mix_descriptors} descriptors")
    print(f"AV1 candidates   {whole.av1_descriptors} descriptors, {whole.av1_symbols} symbols, "
          f"{len(whole.distances)} revisits")
    print(f"loss             extra cycles over AV1 descriptors (AV1) or all descriptors (mix),"
          f" one extra cycle per overlay read")
    print()

    print_distances("Reuse distance d, luma and chroma blocks in one candidate", whole)
    chosen = print_windows("Overlay reads (d > W + 1), luma and chroma blocks in one candidate",
                           whole, mix_descriptors)
    print_distances("Reuse distance d, one transform block per candidate", split)
    print_windows("Overlay reads (d > W + 1), one transform block per candidate",
                  split, mix_descriptors)
    return 0 if "mix" in chosen else 1


if __name__ == "__main__":
    sys.exit(main())
