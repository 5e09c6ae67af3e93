#!/usr/bin/env python3
# ==========================================================================
# lost_cycles.py
# Lost lane-cycles of the workload run, from a trace
# ==========================================================================
"""Trace the workload run and give the cause of every lost lane-cycle.

Usage: lost_cycles.py [--rtl DIR] [--skip-build] [--skip-run] OUT_DIR

The testbench is built with Verilator from the RTL in DIR (default rtl/)
and a monitor module that is bound into it and written to OUT_DIR only.
The monitor dumps each lane's stage I state at every rising edge of clk,
labelled with the testbench's cycle number. The workload run then goes
as in the sign-off (+test=workload, seed 1, 0.68 ns). The first pass is
read back from the trace: its window, each lane's counted span and every
cycle in that span in which the lane did not issue.

Exit status 1 when the run prints no throughput figure, when the trace
does not give the same window or figure as the run, or when a lost cycle
has no cause.
"""

import argparse
import collections
import json
import re
import subprocess
import sys
from pathlib import Path

LANES = 4
PIPE_DELAY = 6
PLUSARGS = ["+verilator+seed+1", "+test=workload", "+period_ns=0.68"]
LANE_BITS = "issue iv il ib tok th tr oc br bg dv dl li nr ae".split()

MONITOR = r"""
module lost_monitor;

  integer file;
  string  path;

  initial begin
    if (!$value$plusargs("trace_file=%s", path)) path = "trace.txt";
    file = $fopen(path, "w");
  end

  final $fclose(file);

`define LANE_STATE(L) \
    $fwrite(file, " L%0d %b%b%b%b%b%b%b%b%b%b%b%b%b%b%b %0d %0d %0d %0d", L, \
      drawknife_tb.dut.g_lane[L].u_lane.issue, \
      drawknife_tb.dut.g_lane[L].u_lane.i_valid, \
      drawknife_tb.dut.g_lane[L].u_lane.i_last, \
      drawknife_tb.dut.g_lane[L].u_lane.i_base, \
      drawknife_tb.dut.g_lane[L].u_lane.token_ok, \
      drawknife_tb.dut.g_lane[L].u_lane.token_held, \
      drawknife_tb.dut.g_lane[L].u_lane.token_request, \
      drawknife_tb.dut.g_lane[L].u_lane.overlay_conflict, \
      drawknife_tb.dut.g_lane[L].u_lane.bank_request, \
      drawknife_tb.dut.g_lane[L].u_lane.bank_grant, \
      drawknife_tb.dut.g_lane[L].u_lane.d_valid, \
      drawknife_tb.dut.g_lane[L].u_lane.d_last, \
      drawknife_tb.dut.g_lane[L].u_lane.last_issue, \
      drawknife_tb.dut.g_lane[L].u_lane.i_needs_read, \
      drawknife_tb.dut.g_lane[L].u_lane.i_at_ev, \
      drawknife_tb.dut.g_lane[L].u_lane.fifo_free, \
      {drawknife_tb.dut.g_lane[L].u_lane.bank_request_av1, drawknife_tb.dut.g_lane[L].u_lane.bank_request_bank}, \
      drawknife_tb.dut.g_lane[L].u_lane.i_context, \
      drawknife_tb.dut.u_dispatch.lane_live[L])

  // Sampled before the edge takes effect
  always @(posedge drawknife_tb.clk) begin
    $fwrite(file, "C %0d G %b%b%b%b%b%b %0d %b %0d %0d", drawknife_tb.cycle,
      drawknife_tb.dut.desc_valid,
      drawknife_tb.dut.desc_ready,
      drawknife_tb.dut.u_merge.room_one,
      drawknife_tb.dut.u_merge.room_two,
      drawknife_tb.dut.res_valid,
      drawknife_tb.dut.res_ready,
      drawknife_tb.dut.res_data[34:32],
      drawknife_tb.dut.u_token.grant_enable,
      drawknife_tb.dut.u_merge.available,
      drawknife_tb.dut.res_data[61:46]);
    `LANE_STATE(0);
    `LANE_STATE(1);
    `LANE_STATE(2);
    `LANE_STATE(3);
    $fwrite(file, "\n");
  end

endmodule

bind drawknife_tb lost_monitor u_lost_monitor ();
"""


# --------------------------------------------------------------------------
# Build and run
# --------------------------------------------------------------------------

def build(root, rtl_dir, out):
    design = json.loads((root / "design.json").read_text())
    rtl = [str(rtl_dir / Path(name).name) for name in design["files"]]
    bench = [str(root / name) for name in design["bench"]["files"]]
    models = sorted(str(path) for path in (root / "tb" / "models").glob("*.sv"))
    monitor = out / "lost_monitor.sv"
    monitor.write_text("// lost_monitor.sv, written by runs/lost_cycles.py\n" + MONITOR)
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"]["timescale"],
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "-j", "4", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--top-module", design["bench"]["top"], "--Mdir", str(out / "obj"), "-o", "bench",
               *models, *rtl, *bench, str(monitor)]
    with open(out / "build.log", "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit("lost_cycles: bench build failed, see %s" % (out / "build.log"))


def run(root, out):
    command = [str(out / "obj" / "bench"), *PLUSARGS, "+trace_file=%s" % (out / "trace.txt")]
    with open(out / "workload.log", "w") as log:
        subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)


# --------------------------------------------------------------------------
# Trace
# --------------------------------------------------------------------------

def parse_trace(path):
    rows = {}
    for line in open(path):
        field = line.split()
        if len(field) != 8 + 6 * LANES or field[0] != "C":
            sys.exit("lost_cycles: unparsed trace line: %s" % line.strip())
        ports = field[3]
        row = {"desc_valid": ports[0] == "1", "desc_ready": ports[1] == "1",
               "room_one": ports[2] == "1", "room_two": ports[3] == "1",
               "res_valid": ports[4] == "1", "res_ready": ports[5] == "1",
               "res_lane": int(field[4]), "grant_enable": field[5] == "1",
               "available": int(field[6]), "count": int(field[7]), "lanes": []}
        for lane in range(LANES):
            at = 8 + 6 * lane
            if field[at] != "L%d" % lane:
                sys.exit("lost_cycles: unparsed trace line: %s" % line.strip())
            state = {name: field[at + 1][index] == "1" for index, name in enumerate(LANE_BITS)}
            state["free"] = int(field[at + 2])
            state["bank"] = int(field[at + 3])
            state["context"] = int(field[at + 4])
            state["live"] = int(field[at + 5])
            row["lanes"].append(state)
        rows[int(field[1])] = row
    return rows


def read_log(path):
    text = Path(path).read_text()
    figure = re.search(r"^FIGURE throughput (\S+)$", text, re.M)
    window = re.search(r"^INFO: throughput: \d+ descriptors, first beat in cycle (\d+), "
                       r"last result in cycle (\d+), window (\d+) to (\d+)$", text, re.M)
    rates = re.search(r"^INFO: throughput: lane rates (.*)$", text, re.M)
    counters = re.search(r"^INFO: throughput: BANK_CONFLICTS (\d+) OVERLAY_CONFLICTS (\d+)$", text, re.M)
    verdict = re.findall(r"^BENCH .*$", text, re.M)
    if not (figure and window and rates and counters):
        sys.exit("lost_cycles: %s has no complete throughput report" % path)
    return {"figure": figure.group(1), "first": int(window.group(1)), "last": int(window.group(2)),
            "opens": int(window.group(3)), "closes": int(window.group(4)),
            "rates": rates.group(1).split(), "bank": int(counters.group(1)),
            "overlay": int(counters.group(2)), "verdict": verdict[-1] if verdict else "none"}


# --------------------------------------------------------------------------
# Causes
# --------------------------------------------------------------------------

def holder_of(rows, cycle):
    held = [lane for lane in range(LANES) if rows[cycle]["lanes"][lane]["th"]]
    return held[0] if held else None


def cause(rows, cycle, lane):
    state = rows[cycle]["lanes"][lane]
    if not state["iv"]:
        head = "a descriptor" if state["dv"] else "nothing"
        return "stage I empty", "FIFO head holds %s, %d slots free" % (head, state["free"])
    if not state["tok"]:
        holder = holder_of(rows, cycle)
        if holder is None:
            return "end token", ("last descriptor in I, no holder, grant enable %d, room %d%d"
                                 % (rows[cycle]["grant_enable"], rows[cycle]["room_one"],
                                    rows[cycle]["room_two"]))
        granted = cycle - 1
        while rows[granted]["lanes"][holder]["th"]:
            granted -= 1
        asking = [str(other) for other in range(LANES) if rows[granted]["lanes"][other]["tr"]]
        return "end token", ("last descriptor in I, token with lane %d, granted in %d over requests of lanes %s"
                             % (holder, granted, " ".join(asking)))
    if state["oc"]:
        what = "read needed" if state["nr"] else "context in EV" if state["ae"] else "?"
        return "overlay", "AV1 hit on context %d (%s) while EV is forced out" % (state["context"], what)
    if state["ib"] and not state["bg"]:
        winners = [str(other) for other in range(LANES)
                   if other != lane and rows[cycle]["lanes"][other]["bg"]
                   and rows[cycle]["lanes"][other]["bank"] == state["bank"]]
        kind = "AV1" if state["bank"] & 8 else "HEVC"
        return "base bank", "%s bank %d granted to lane %s" % (kind, state["bank"] & 7, " ".join(winners) or "none")
    return "unexplained", "I valid and ready, no issue"


# --------------------------------------------------------------------------
# Pass analysis
# --------------------------------------------------------------------------

def analyse(rows, log):
    cycles = [cycle for cycle in sorted(rows) if log["first"] <= cycle <= log["last"]]
    results = [[] for _ in range(LANES)]
    last_issues = [[] for _ in range(LANES)]
    issues = [[] for _ in range(LANES)]
    counts = [[] for _ in range(LANES)]
    for cycle in cycles:
        row = rows[cycle]
        if row["res_valid"] and row["res_ready"]:
            results[row["res_lane"]].append(cycle)
            counts[row["res_lane"]].append(row["count"])
        for lane in range(LANES):
            if row["lanes"][lane]["issue"]:
                issues[lane].append(cycle)
            if row["lanes"][lane]["li"]:
                last_issues[lane].append(cycle)

    failures = []
    for lane in range(LANES):
        offsets = {result - issue for result, issue in zip(results[lane], last_issues[lane])}
        if len(results[lane]) != len(last_issues[lane]) or offsets != {PIPE_DELAY}:
            failures.append("lane %d: results not %d cycles after their last issue" % (lane, PIPE_DELAY))

    opens = max(results[lane][0] for lane in range(LANES))
    closes = min(results[lane][-1] for lane in range(LANES))
    if (opens, closes) != (log["opens"], log["closes"]):
        failures.append("trace window %d to %d, run window %d to %d" % (opens, closes, log["opens"], log["closes"]))

    spans, lost, rates = [], [], []
    for lane in range(LANES):
        start = next(index for index, cycle in enumerate(results[lane]) if cycle >= opens)
        end = max(index for index, cycle in enumerate(results[lane]) if cycle <= closes)
        first, last = last_issues[lane][start] + 1, last_issues[lane][end]
        issued = sum(1 for cycle in issues[lane] if first <= cycle <= last)
        span = results[lane][end] - results[lane][start]
        idle = [cycle for cycle in range(first, last + 1) if not rows[cycle]["lanes"][lane]["issue"]]
        if span - issued != len(idle):
            failures.append("lane %d: span %d less %d issued is not %d idle cycles" % (lane, span, issued, len(idle)))
        spans.append((lane, results[lane][start], results[lane][end], first, last, span, issued, len(idle)))
        rates.append(issued / span)
        lost += [(cycle, lane) + cause(rows, cycle, lane) for cycle in idle]

    figure = "%.4f" % sum(rates)
    if figure != log["figure"]:
        failures.append("figure %s from the trace, %s printed by the run" % (figure, log["figure"]))
    if ["%.4f" % rate for rate in rates] != log["rates"]:
        failures.append("lane rates %s from the trace, %s printed" % (rates, log["rates"]))
    if any(entry[2] == "unexplained" for entry in lost):
        failures.append("lost cycles without a cause")

    # count field against the descriptors issued for each candidate
    fields = collections.Counter()
    for lane in range(LANES):
        previous = -1
        for issue, count in zip(last_issues[lane], counts[lane]):
            descriptors = sum(1 for cycle in issues[lane] if previous < cycle <= issue)
            fields["equal" if count == descriptors else "zero" if count == 0 else "other"] += 1
            previous = issue

    events = collections.Counter()
    for cycle in cycles:
        for state in rows[cycle]["lanes"]:
            events["overlay"] += state["iv"] and state["tok"] and state["oc"]
            events["bank"] += state["br"] and not state["bg"]
    if (events["overlay"], events["bank"]) != (log["overlay"], log["bank"]):
        failures.append("trace events %d overlay, %d bank; counters %d, %d"
                        % (events["overlay"], events["bank"], log["overlay"], log["bank"]))
    return spans, lost, figure, fields, events, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path)
    parser.add_argument("--rtl", type=Path, default=Path("rtl"))
    parser.add_argument("--skip-build", action="store_true")
    parser.add_argument("--skip-run", action="store_true")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    if not arguments.skip_build and not arguments.skip_run:
        build(root, (root / arguments.rtl).resolve(), out)
    if not arguments.skip_run:
        run(root, out)

    log = read_log(out / "workload.log")
    spans, lost, figure, fields, events, failures = analyse(parse_trace(out / "trace.txt"), log)

    lines = ["run: FIGURE throughput %s, window %d to %d, %s"
             % (log["figure"], log["opens"], log["closes"], log["verdict"]),
             "trace: FIGURE throughput %s" % figure,
             "lane  results from  to     issue from  to     span  issued  lost"]
    for lane, result_from, result_to, first, last, span, issued, idle in spans:
        lines.append("%-4d  %-12d  %-5d  %-10d  %-5d  %-4d  %-6d  %d"
                     % (lane, result_from, result_to, first, last, span, issued, idle))
    lines.append("cause          lane-cycles")
    for name, number in collections.Counter(entry[2] for entry in lost).most_common():
        lines.append("%-13s  %d" % (name, number))
    lines.append("total          %d" % len(lost))
    lines.append("pass events: overlay wait %d, bank wait %d" % (events["overlay"], events["bank"]))
    lines.append("count field of the pass's results: %d equal to the descriptors, %d zero, %d other"
                 % (fields["equal"], fields["zero"], fields["other"]))
    lines.append("cycle  lane  cause        condition")
    for cycle, lane, name, detail in sorted(lost):
        lines.append("%-5d  %-4d  %-11s  %s" % (cycle, lane, name, detail))
    for failure in failures:
        lines.append("FAIL: " + failure)
    lines.append("lost_cycles: %s" % ("FAIL" if failures else "PASS"))
    (out / "lost.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
