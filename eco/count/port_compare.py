#!/usr/bin/env python3
# ==========================================================================
# port_compare.py
# Port slack through the models against flat timing
# ==========================================================================
"""Compare the read-back sessions of eco/count/port_timing.tcl.

Usage: port_compare.py READBACK_DIR

READBACK_DIR holds flat_CORNER.rpt, model_CORNER.rpt and their _ports.rpt
lists for SS and FF. The group table gives the worst slack of each port
group; the port table gives, port by port, how far the model reads from
flat timing once the flat path's reconvergence credit is counted. The
model's clock-to-output arc shares no clock path with the budgets'
reference register, so it must read worse than flat by that credit.
"""

import sys
from pathlib import Path

CORNERS = ("ss", "ff")

# Their one-period bound ignores clock latency, which the models' arcs hold.
RESETS = ("rst_n", "presetn")


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except OSError as error:
        sys.exit("port_compare.py: cannot read %s: %s" % (path, error.strerror))


def group_slacks(path):
    slacks = {}
    for line in read_lines(path):
        fields = line.split()
        if len(fields) >= 4 and fields[1] in ("inputs", "outputs") and fields[2] in ("setup", "hold"):
            key = tuple(fields[:3])
            try:
                slacks[key] = None if fields[3:5] == ["no", "path"] else (float(fields[3]), abs(float(fields[4])))
            except (ValueError, IndexError):
                sys.exit("port_compare.py: unparsed group line in %s: %s" % (path, line))
    if not slacks:
        sys.exit("port_compare.py: no port groups in %s" % path)
    return slacks


def port_slacks(path):
    slacks = {}
    for line in read_lines(path):
        try:
            name, check, slack, crpr = line.split()
            slacks[(name, check)] = (float(slack), abs(float(crpr)))
        except ValueError:
            sys.exit("port_compare.py: unparsed port line in %s: %s" % (path, line))
    if not slacks:
        sys.exit("port_compare.py: no ports in %s" % path)
    return slacks


OUTPUTS = {}


def output_port(folder, corner, name):
    # The top netlist written by the model session names each port's direction.
    if corner not in OUTPUTS:
        path = folder / ("top_%s.v" % corner)
        OUTPUTS[corner] = {line.split()[-1].rstrip(";") for line in read_lines(path)
                           if line.strip().startswith("output")}
        if not OUTPUTS[corner]:
            sys.exit("port_compare.py: no outputs in %s" % path)
    return name.split("[")[0] in OUTPUTS[corner]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = Path(sys.argv[1])

    # Worst slack by group
    flat = {corner: group_slacks(folder / ("flat_%s.rpt" % corner)) for corner in CORNERS}
    model = {corner: group_slacks(folder / ("model_%s.rpt" % corner)) for corner in CORNERS}
    for corner in CORNERS:
        for name, table in (("flat", flat), ("model", model)):
            if set(table[corner]) != set(flat["ss"]):
                sys.exit("port_compare.py: %s_%s.rpt and flat_ss.rpt list different port groups" % (name, corner))
    print("%-7s %-8s %-6s" % ("group", "ports", "check")
          + "".join("  %8s %8s %6s %5s" % (corner + " flat", "model", "diff.", "crpr") for corner in CORNERS))
    for key in flat["ss"]:
        row = "%-7s %-8s %-6s" % key
        for corner in CORNERS:
            one, other = flat[corner].get(key), model[corner].get(key)
            if one is None or other is None:
                row += "  %8s %8s %6s %5s" % ("--" if one is None else "%.1f" % one[0],
                                               "--" if other is None else "%.1f" % other[0], "", "")
            else:
                row += "  %8.1f %8.1f %+6.1f %5.1f" % (one[0], other[0], other[0] - one[0], one[1])
        print(row)

    # Port by port, credit counted
    print()
    print("%-6s %-7s %-6s %6s %9s %9s  %s" % ("corner", "ports", "check", "count", "min. ps", "max. ps", "worst port"))
    for corner in CORNERS:
        ports_flat = port_slacks(folder / ("flat_%s_ports.rpt" % corner))
        ports_model = port_slacks(folder / ("model_%s_ports.rpt" % corner))
        only = sorted(set(ports_flat) ^ set(ports_model))
        for name, check in only:
            side = "flat" if (name, check) in ports_flat else "model"
            print("%-6s %s %s: %s only" % (corner, name, check, side))
        for direction in ("inputs", "outputs"):
            for check in ("setup", "hold"):
                rows = []
                for (name, port_check), (slack, crpr) in ports_flat.items():
                    if port_check != check or (name, check) not in ports_model:
                        continue
                    if name in RESETS or (direction == "outputs") != output_port(folder, corner, name):
                        continue
                    rows.append((ports_model[(name, check)][0] - slack + crpr, name))
                if not rows:
                    continue
                worst = max(rows, key=lambda row: abs(row[0]))
                print("%-6s %-7s %-6s %6d %+9.2f %+9.2f  %s" % (corner, direction, check, len(rows),
                      min(row[0] for row in rows), max(row[0] for row in rows), worst[1]))


if __name__ == "__main__":
    main()
