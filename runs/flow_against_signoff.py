#!/usr/bin/env python3
# ==========================================================================
# flow_against_signoff.py
# Endpoint slacks of the flow's timing against sign-off
# ==========================================================================
"""Compare every endpoint's slack in the flow's sessions with the sign-off's.

Usage: flow_against_signoff.py SIGNOFF_TIMING_DIR SESSIONS_DIR OUT.rst

SIGNOFF_TIMING_DIR is the sign-off command's timing folder (func/SS and
func/FF hold sta.tsv). SESSIONS_DIR holds one folder a run of
runs/flow_slacks.tcl: A (the ECO stage's own SPEF), E1 (the layout tool's
extraction with via resistance set), E2 (openroad's extraction without via
resistance) and B (the sign-off's SPEF).
"""

import re
import statistics
import sys
from pathlib import Path

SETUP_ROWS = 50
HOLD_ROWS = 30
SLACK_BANDS = [10, 15, 20, 25, 30, 50, 100, None]
HOLD_BAND = 20.0
SETUP_MARGIN = 3.2
HOLD_MARGIN = 8.4
NUMBER = r"-?\d+\.\d+"


# --------------------------------------------------------------------------
# Slack lists
# --------------------------------------------------------------------------

def flow_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        slack, end, start = line.split("\t")
        if end not in slacks or float(slack) < slacks[end][0]:
            slacks[end] = (float(slack), start)
    return slacks


def signoff_slacks(path, side):
    slacks = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != side:
            continue
        slack, end, start = float(fields[4]) * 1000.0, fields[5], fields[6]
        if end not in slacks or slack < slacks[end][0]:
            slacks[end] = (slack, start)
    if not slacks:
        sys.exit("flow_against_signoff.py: no %s slack in %s" % (side, path))
    return slacks


# --------------------------------------------------------------------------
# Parts of a full_clock_expanded path
# --------------------------------------------------------------------------

ROW = re.compile(r"^\s*((?:" + NUMBER + r"\s+)+)([v^])\s+(\S+)")
ADJUST = re.compile(r"^\s*(" + NUMBER + r")\s+" + NUMBER + r"\s+(clock uncertainty|clock reconvergence pessimism|library setup time|library hold time)")
EDGE = re.compile(r"^\s*(" + NUMBER + r")\s+" + NUMBER + r"\s+clock \S+ \((?:rise|fall) edge\)")


def path_parts(path):
    parts = {}
    for block in path.read_text().split("\nStartpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
        lines = block.splitlines()
        arrival_at = next(index for index, line in enumerate(lines) if "data arrival time" in line)

        rows = []
        for line in lines[:arrival_at]:
            found = ROW.match(line)
            if found:
                numbers = [float(value) for value in found.group(1).split()]
                rows.append((len(numbers) == 4, numbers[-2], numbers[-1], found.group(3)))
        # Paths from ports have no launching clock pin and are passed by.
        clock_pin = next((index for index, row in enumerate(rows) if row[3].startswith(start + "/")), None)
        if clock_pin is None:
            continue
        launch = rows[clock_pin][2]
        clock_to_output = rows[clock_pin + 1][1]
        data = rows[clock_pin + 2:]

        period = capture = None
        adjust = {}
        for line in lines[arrival_at + 1:]:
            found = EDGE.match(line)
            if found and period is None:
                period = float(found.group(1))
            found = ROW.match(line)
            if found and capture is None and found.group(3).startswith(end + "/"):
                capture = float(found.group(1).split()[-1]) - period
            found = ADJUST.match(line)
            if found:
                adjust[found.group(2)] = float(found.group(1))
            if "slack (" in line:
                slack = float(line.split()[0])
                break
        pin = rows[-1][3]
        parts[pin] = {
            "start": start, "slack": slack,
            "launch": launch, "clock_to_output": clock_to_output,
            "cells": sum(row[1] for row in data if row[0]),
            "nets": sum(row[1] for row in data if not row[0]),
            "capture": capture,
            "crpr": adjust.get("clock reconvergence pessimism", 0.0),
            "check": adjust.get("library setup time", adjust.get("library hold time", 0.0)),
        }
    return parts


# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------

def table(title, header, rows, intro):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return [intro, "", ".. table:: " + title, "", rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def signed(value):
    return "%+.2f" % value


def short(name):
    return name.replace("$_DFF_P_", "").replace("$_DFFE_PP_", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    signoff_dir, sessions, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])

    checks = {}
    for check, corner, side, scene in (("setup", "SS", "max", "ss"), ("hold", "FF", "min", "ff")):
        runs = {"S": signoff_slacks(signoff_dir / "func" / corner / "sta.tsv", side)}
        for run in ("A", "E1", "E2", "B"):
            runs[run] = flow_slacks(sessions / run / ("%s_%s_slacks.txt" % (scene, check)))
        missing = [run for run in runs if set(runs[run]) != set(runs["S"])]
        if missing:
            sys.exit("flow_against_signoff.py: %s endpoints differ from the sign-off's (runs %s)"
                     % (check, ", ".join(missing)))
        checks[check] = runs

    text = [".. Generated by runs/flow_against_signoff.py from the sign-off's timing folder",
            "   and the runs of runs/flow_slacks.tcl; not edited by hand.", "",
            "=" * 52, "Run 010: endpoint tables, flow against sign-off", "=" * 52, ""]

    # Worst slack of each run
    rows = []
    for run in ("S", "A", "E1", "E2", "B"):
        rows.append([run, signed(min(slack for slack, _ in checks["setup"][run].values())),
                     signed(min(slack for slack, _ in checks["hold"][run].values()))])
    text += table("Worst slack of each run (ps)", ["Run", "Setup SS", "Hold FF"], rows,
                  "The worst func-mode slack of each run is given below in ps.")

    # Worst endpoints, split by cause
    summary = []
    for check, count in (("setup", SETUP_ROWS), ("hold", HOLD_ROWS)):
        runs = checks[check]
        worst = sorted(runs["S"], key=lambda end: runs["S"][end][0])[:count]
        rows, columns = [], {"A-S": [], "A-E2": [], "E2-B": [], "B-S": []}
        for rank, end in enumerate(worst, 1):
            signoff, flow = runs["S"][end][0], runs["A"][end][0]
            split = {"A-S": flow - signoff, "A-E2": flow - runs["E2"][end][0],
                     "E2-B": runs["E2"][end][0] - runs["B"][end][0], "B-S": runs["B"][end][0] - signoff}
            for key, value in split.items():
                columns[key].append(value)
            rows.append([rank, short(end), short(runs["S"][end][1]), signed(signoff), signed(flow)]
                        + [signed(split[key]) for key in ("A-S", "A-E2", "E2-B", "B-S")])
        text += table("Worst %d %s endpoints, flow against sign-off (ps)" % (count, check),
                      ["Rank", "Endpoint", "Start point", "S", "A", "A-S", "A-E2", "E2-B", "B-S"], rows,
                      "The %d endpoints of worst %s slack at sign-off are listed below, with the flow's "
                      "slack and its difference split into extractor (A-E2), via resistance (E2-B) "
                      "and timing session (B-S)." % (count, check))
        for key, values in columns.items():
            summary.append([check, count, key, signed(min(values)), signed(statistics.mean(values)),
                            signed(max(values))])
    text += table("Differences over the worst endpoints (ps)", ["Check", "Endpoints", "Difference", "Min.", "Mean", "Max."],
                  summary, "The differences over those endpoints are summarized below.")

    # Over-read by band of the flow's slack
    rows = []
    for check in ("setup", "hold"):
        runs = checks[check]
        for band in SLACK_BANDS:
            ends = [end for end in runs["A"] if band is None or runs["A"][end][0] < band]
            if not ends:
                rows.append([check, "under %d" % band, 0, "--", "--", "--", "--", "--"])
                continue
            worst = max(ends, key=lambda end: runs["A"][end][0] - runs["S"][end][0])
            session = min(ends, key=lambda end: runs["B"][end][0] - runs["S"][end][0])
            rows.append([check, "all" if band is None else "under %d" % band, len(ends),
                         signed(runs["A"][worst][0] - runs["S"][worst][0]), short(worst),
                         signed(max(runs["B"][end][0] - runs["S"][end][0] for end in ends)),
                         signed(runs["B"][session][0] - runs["S"][session][0]), short(session)])
    text += table("Largest over-read by the flow's slack (ps)",
                  ["Check", "Flow slack", "Endpoints", "A-S max.", "At", "B-S max.", "B-S min.", "At"], rows,
                  "The most that the flow reads an endpoint better than sign-off is given below for "
                  "the endpoints under each bound of the flow's own slack, with its own SPEF (A) and "
                  "with the sign-off's (B), and the most that it reads one worse with the sign-off's SPEF.")

    # Targets
    def over_read(check, run, band=None):
        runs = checks[check]
        ends = [end for end in runs["A"] if band is None or runs["A"][end][0] < band]
        return max(runs[run][end][0] - runs["S"][end][0] for end in ends)

    rows = []
    for run, label in (("A", "own extraction"), ("B", "sign-off's SPEF")):
        setup = over_read("setup", run)
        hold = over_read("hold", run, HOLD_BAND)
        rows.append(["setup", label, signed(SETUP_MARGIN), "%.2f" % setup, signed(SETUP_MARGIN + setup)])
        rows.append(["hold", label, signed(HOLD_MARGIN), "%.2f" % hold, signed(HOLD_MARGIN + hold)])
    text += table("Targets in the flow's own timing (ps)", ["Check", "Flow timing", "Sign-off margin", "Over-read", "Target"],
                  rows, "The targets below add the largest over-read (setup: every endpoint; hold: endpoints "
                  "with flow slack under %d ps) to the sign-off margin to keep." % HOLD_BAND)

    # Path parts of the worst setup endpoint
    end = min(checks["setup"]["S"], key=lambda end: checks["setup"]["S"][end][0])
    flow_paths = path_parts(sessions / "A" / "ss_setup_paths.rpt")
    signoff_paths = path_parts(sessions / "B" / "ss_setup_paths.rpt")
    if end not in flow_paths or end not in signoff_paths or flow_paths[end]["start"] != signoff_paths[end]["start"]:
        sys.exit("flow_against_signoff.py: no matching full path to %s in runs A and B" % end)
    rows = []
    for key, label in (("launch", "launch clock"), ("clock_to_output", "clock to output"),
                       ("cells", "data path cells"), ("nets", "data path nets"), ("capture", "capture clock"),
                       ("crpr", "reconvergence credit"), ("check", "setup time"), ("slack", "slack")):
        flow, other = flow_paths[end][key], signoff_paths[end][key]
        rows.append([label, "%.2f" % flow, "%.2f" % other, signed(flow - other)])
    text += table("Path to %s, own SPEF against the sign-off's (ps)" % short(end),
                  ["Part", "A", "B", "A-B"], rows,
                  "The worst setup path at sign-off (from %s) is split below into its parts, "
                  "as the flow's session reads it with each SPEF." % short(flow_paths[end]["start"]))

    out.write_text("\n".join(text))
    print("flow_against_signoff.py: wrote %s" % out)


if __name__ == "__main__":
    main()
