#!/usr/bin/env python3
"""Wire-capacitance sensitivity of a routed layout's timing.

The layout's corner extraction (DEF and SPEF, as the flow writes them) is timed
again with every wire capacitance of the SPEF scaled by one factor on top of the
corner's own (the *C_UNIT of the header), by the flow's corner timing
(flow/corner_timing.tcl, one corner a session, as sign-off times it). The search
finds the uniform rise (setup, at the slow corner) or fall (hold, at the fast
corner) at which the worst slack reaches zero: it widens a bracket from 0 and
then narrows it by false position until the slack is within a picosecond of
zero or the bracket is under 0.2% wide.

usage: fill_sensitivity.py --stage final --corner slow_1p08V_125C --check setup
           --period 6.4 --out build/fillcheck/sens_final_setup [--build build/frer]
Prints one line a run and a last line "fill_sensitivity: ..."; writes runs.csv
and summary.txt in --out. Exits 1 if a run fails or a report can't be read.
"""
import argparse
import csv
import os
import re
import subprocess
import sys
import time

STEPS = [0.05, 0.10, 0.20, 0.35, 0.50]


def fail(message):
    print("fill_sensitivity: FAIL, " + message)
    sys.exit(1)


def scaled_spef(source, target, factor):
    replaced = 0
    with open(source) as inp, open(target, "w") as out:
        for number, line in enumerate(inp):
            if number < 200 and line.startswith("*C_UNIT"):
                parts = line.split()
                if len(parts) != 3:
                    fail("unreadable header line in %s: %s" % (source, line.strip()))
                line = "*C_UNIT %.9g %s\n" % (float(parts[1]) * factor, parts[2])
                replaced += 1
            out.write(line)
    if replaced != 1:
        fail("%d *C_UNIT lines in the header of %s, not 1" % (replaced, source))


def read_summary(path):
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                parts = line.split()
                if len(parts) == 2:
                    figures[parts[0]] = parts[1]
    except OSError as error:
        fail("no timing summary %s: %s" % (path, error))
    for key in ("setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing", "period"):
        if key not in figures:
            fail("%s has no %s" % (path, key))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/frer")
    parser.add_argument("--stage", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--check", choices=["setup", "hold"], required=True)
    parser.add_argument("--period", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--max-step", type=float, default=STEPS[-1])
    args = parser.parse_args()

    design = "frer"
    source_def = os.path.abspath(os.path.join(args.build, args.stage, design + ".def"))
    source_spef = os.path.abspath(os.path.join(args.build, args.stage, "%s.%s.spef" % (design, args.corner)))
    for path in (source_def, source_spef):
        if not os.path.isfile(path):
            fail("no file " + path)
    out = os.path.abspath(args.out)
    work = os.path.join(out, "work")
    os.makedirs(os.path.join(work, args.stage), exist_ok=True)
    link = os.path.join(work, args.stage, design + ".def")
    if os.path.lexists(link):
        os.remove(link)
    os.symlink(source_def, link)
    spef = os.path.join(work, "scaled.spef")
    sign = 1.0 if args.check == "setup" else -1.0
    key = args.check + "_wns"
    results = []

    def slack_at(change):
        factor = 1.0 + sign * change
        scaled_spef(source_spef, spef, factor)
        env = dict(os.environ, FLOW_BUILD=work, FLOW_THREADS=args.threads, CLK_PERIOD=args.period,
                   TIMING_STAGE=args.stage, TIMING_CORNER=args.corner, TIMING_SPEF=spef)
        log = os.path.join(out, "run_%02d.log" % len(results))
        start = time.time()
        with open(log, "w") as handle:
            status = subprocess.call(["openroad", "-exit", "-no_splash", "flow/corner_timing.tcl"],
                                     stdout=handle, stderr=subprocess.STDOUT, env=env)
        if status != 0:
            fail("timing run exit %d, log %s" % (status, log))
        period = "%g" % float(args.period)
        figures = read_summary(os.path.join(work, args.stage, "timing_" + period, args.corner, "summary.rpt"))
        if abs(float(figures["period"]) - float(args.period)) > 1e-6:
            fail("the run timed a period of %s, not %s" % (figures["period"], args.period))
        slack = float(figures[key])
        row = {"change_pct": "%.3f" % (100 * sign * change), "factor": "%.5f" % factor,
               "setup_wns_ns": figures["setup_wns"], "setup_tns_ns": figures["setup_tns"],
               "setup_failing": figures["setup_failing"], "hold_wns_ns": figures["hold_wns"],
               "hold_tns_ns": figures["hold_tns"], "hold_failing": figures["hold_failing"],
               "seconds": "%.0f" % (time.time() - start)}
        results.append(row)
        print("run %d: wire capacitance %+.2f%% beyond the corner's, %s %+.3f ns (%s s)" % (
            len(results) - 1, 100 * sign * change, key, slack, row["seconds"]), flush=True)
        return slack

    low, low_slack = 0.0, slack_at(0.0)
    if low_slack < 0:
        fail("%s is already negative (%+.3f ns) without a change" % (key, low_slack))
    high = high_slack = None
    for step in [s for s in STEPS if s <= args.max_step]:
        slack = slack_at(step)
        if slack <= 0:
            high, high_slack = step, slack
            break
        low, low_slack = step, slack
    if high is None:
        verdict = "%s stays %+.3f ns at %+.1f%% wire capacitance, the end of the search" % (
            key, low_slack, 100 * sign * low)
        crossing = None
    else:
        for _ in range(8):
            if high - low < 0.002 or min(abs(low_slack), abs(high_slack)) <= 0.001:
                break
            guess = low + (high - low) * low_slack / (low_slack - high_slack)
            guess = min(max(guess, low + 0.1 * (high - low)), high - 0.1 * (high - low))
            slack = slack_at(guess)
            if slack > 0:
                low, low_slack = guess, slack
            else:
                high, high_slack = guess, slack
        crossing = low + (high - low) * low_slack / (low_slack - high_slack) if low_slack != high_slack else high
        verdict = "%s reaches zero at %+.2f%% wire capacitance beyond the corner's (bracket %+.2f%% at %+.3f ns, %+.2f%% at %+.3f ns)" % (
            key, 100 * sign * crossing, 100 * sign * low, low_slack, 100 * sign * high, high_slack)

    with open(os.path.join(out, "runs.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(results[0].keys()))
        writer.writeheader()
        writer.writerows(results)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("stage %s, corner %s, period %s ns, check %s\n" % (args.stage, args.corner, args.period, args.check))
        for row in results:
            handle.write("%(change_pct)8s%%  factor %(factor)s  setup_wns %(setup_wns_ns)8s  setup_tns %(setup_tns_ns)8s"
                         "  failing %(setup_failing)5s  hold_wns %(hold_wns_ns)8s  hold_tns %(hold_tns_ns)8s"
                         "  failing %(hold_failing)5s  %(seconds)5s s\n" % row)
        handle.write("fill_sensitivity: " + verdict + "\n")
    print("fill_sensitivity: " + verdict)


if __name__ == "__main__":
    main()
