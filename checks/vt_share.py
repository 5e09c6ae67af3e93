#!/usr/bin/env python3
# ==========================================================================
# vt_share.py
# Threshold-voltage mix of the placed cells
# ==========================================================================

import re
import sys

SLVT_LIMIT = 35.0
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(text):
    print(f"check-layout-figures: {text}")
    sys.exit(1)


def masters(path):
    inside = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return
            elif inside and words[0] == "-":
                if len(words) < 3:
                    fail(f"unparsed component in {path}: {line.strip()}")
                yield words[2]
    fail(f"{path} has no complete COMPONENTS section")


def main():
    if len(sys.argv) != 2:
        fail("give the layout DEF")
    path = sys.argv[1]
    try:
        found = list(masters(path))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    counts = dict.fromkeys(FLAVOURS.values(), 0)
    macros = 0
    for master in found:
        if PHYSICAL.match(master):
            continue
        if master.startswith("fakeram"):
            macros += 1
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not match:
            fail(f"{master} is neither an ASAP7 cell of known threshold voltage nor a macro")
        counts[FLAVOURS[match.group(1)]] += 1

    total = sum(counts.values())
    if total == 0:
        fail(f"{path} holds no standard cells")

    print(f"Cells of {path}, taps, fill and decap left out, {macros} macros apart")
    print(f"{'Flavour':<8} {'cells':>8} {'share':>7}")
    for flavour, count in counts.items():
        print(f"{flavour:<8} {count:>8} {100 * count / total:>6.1f}%")
    print(f"{'total':<8} {total:>8}")

    share = 100 * counts["SLVT"] / total
    if share > SLVT_LIMIT:
        fail(f"SLVT cells are {share:.1f}% of the cells, above {SLVT_LIMIT:.0f}%")
    print(f"check-layout-figures: SLVT share {share:.1f}% is within {SLVT_LIMIT:.0f}%")


main()
