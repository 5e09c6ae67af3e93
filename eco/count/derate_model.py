#!/usr/bin/env python3
# ==========================================================================
# derate_model.py
# Delay arcs of a timing model scaled to derated timing
# ==========================================================================
"""Scale the delay arcs of a block's timing model to its derated timing.

Usage: derate_model.py MODEL.lib ARRIVALS.tsv

ARRIVALS.tsv holds, from the session that wrote the model, each output's
arrival by side (max, min) and edge with the derates and without, and each
clock's earliest and latest insertion delay to its registers. Every
cell_rise and cell_fall table of a clock-to-output or clock tree arc is
multiplied by the derated over the underated value at its pin: max arcs
(and max_clock_tree_path) by the late ratio, min arcs (the groups with an
sdf_cond, and min_clock_tree_path) by the early one. Transitions and the
setup and hold arcs, which the writer derates already, are kept. The model
is rewritten in place.
"""

import re
import sys
from pathlib import Path

# A ratio outside these bounds means that the arrivals were not the model's.
RATIO_BOUNDS = (0.80, 1.20)
EDGE = {"cell_rise": "rise", "cell_fall": "fall"}


def read_ratios(path):
    ratios = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["kind", "pin", "side", "edge", "derated", "underated"]:
        sys.exit("derate_model.py: %s has no arrival table" % path)
    for line in lines[1:]:
        kind, pin, side, edge, derated, underated = line.split("\t")
        ratio = float(derated) / float(underated)
        if not RATIO_BOUNDS[0] <= ratio <= RATIO_BOUNDS[1]:
            sys.exit("derate_model.py: ratio %.4f at %s %s %s %s" % (ratio, kind, pin, side, edge))
        ratios[(kind, pin, side, edge)] = ratio
    return ratios


def scaled(values, ratio):
    def number(match):
        return ("%.2f" % (float(match.group(0)) * ratio)).rstrip("0").rstrip(".")
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", number, values)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    model, table = Path(sys.argv[1]), Path(sys.argv[2])
    ratios = read_ratios(table)
    lines = model.read_text().split("\n")

    # Each timing group is read whole before its tables are scaled, since
    # its sdf_cond may follow them.
    out = []
    pin = None
    group = None
    used = set()
    counts = {"delay": 0, "tree": 0}
    for line in lines:
        found = re.match(r'\s*pin\("([^"]+)"\)\s*{', line)
        if found:
            pin = found.group(1)
        if group is None:
            if re.match(r"\s*timing\(\)\s*{", line):
                group = [line]
                depth = 1
            else:
                out.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth > 0:
            continue

        text = "\n".join(group)
        group = None
        kind_found = re.search(r"timing_type\s*:\s*(\w+)", text)
        timing_type = kind_found.group(1) if kind_found else "combinational"
        if timing_type in ("rising_edge", "falling_edge"):
            kind, side = "delay", "min" if "sdf_cond" in text else "max"
        elif timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
            kind, side = "tree", timing_type[:3]
        elif re.search(r"\bcell_(rise|fall)\s*\(", text):
            sys.exit("derate_model.py: pin %s has a %s delay arc that has no rule" % (pin, timing_type))
        else:
            out.append(text)
            continue

        def rewrite(match):
            key = (kind, pin, side, EDGE[match.group(1)])
            if key not in ratios:
                sys.exit("derate_model.py: no arrival for %s" % " ".join(key))
            used.add(key)
            return match.group(0).replace(match.group(3), scaled(match.group(3), ratios[key]))

        text, count = re.subn(r"(cell_rise|cell_fall)(\([^)]*\)\s*{\s*values\()([^;]*?)\);", rewrite, text)
        if count == 0:
            sys.exit("derate_model.py: pin %s has a %s arc without delay tables" % (pin, timing_type))
        counts[kind] += count
        out.append(text)

    if group is not None:
        sys.exit("derate_model.py: %s ends inside a timing group" % model)
    unused = sorted(set(ratios) - used)
    if unused:
        sys.exit("derate_model.py: %d arrivals have no arc, first %s" % (len(unused), " ".join(unused[0])))

    # A note under the writer's own first line
    note = "/* Delay arcs scaled to the derated timing of the writing session by derate_model.py. */"
    out.insert(1, note)
    model.write_text("\n".join(out))

    late = [ratio for key, ratio in ratios.items() if key[2] == "max"]
    early = [ratio for key, ratio in ratios.items() if key[2] == "min"]
    print("derate_model.py: %s, %d clock-to-output and %d clock tree tables scaled, late %.4f to %.4f, early %.4f to %.4f"
          % (model.name, counts["delay"], counts["tree"], min(late), max(late), min(early), max(early)))


if __name__ == "__main__":
    main()
