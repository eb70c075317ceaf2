#!/usr/bin/python3
"""Slack of a level timed with its own metal fill as grounded metal.

usage: fill_slack.py LABEL SLOW/summary.rpt FAST/summary.rpt

Reads the two corner summaries that flow/corner_timing.tcl writes for a copy
of the level whose fill is drawn as VSS wiring (make fill-timing-check), and
passes only if setup slack at the slow corner and hold slack at the fast
corner are both at least zero. A missing file, a summary of another corner
or a line that does not parse fails as well (exit 2); negative slack exits 1.
"""
import sys

KEYS = ("corner", "period", "setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_tns", "hold_failing")


def read(path, corner):
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except OSError as error:
        print("fill_slack: FAIL, cannot read %s: %s" % (path, error))
        sys.exit(2)
    values = {}
    for fields in lines:
        if len(fields) != 2 or fields[0] not in KEYS:
            print("fill_slack: FAIL, unparsed line in %s: %s" % (path, " ".join(fields)))
            sys.exit(2)
        values[fields[0]] = fields[1]
    missing = [key for key in KEYS if key not in values]
    if missing:
        print("fill_slack: FAIL, %s lacks %s" % (path, ", ".join(missing)))
        sys.exit(2)
    if values["corner"] != corner:
        print("fill_slack: FAIL, %s is the %s corner, not %s" % (path, values["corner"], corner))
        sys.exit(2)
    try:
        return {key: (values[key] if key == "corner" else float(values[key])) for key in KEYS}
    except ValueError:
        print("fill_slack: FAIL, a figure in %s does not parse" % path)
        sys.exit(2)


def main():
    if len(sys.argv) != 4:
        print("usage: fill_slack.py LABEL SLOW/summary.rpt FAST/summary.rpt")
        sys.exit(2)
    label, slow_path, fast_path = sys.argv[1:]
    slow = read(slow_path, "slow_1p08V_125C")
    fast = read(fast_path, "fast_1p32V_m40C")
    if slow["period"] != fast["period"]:
        print("fill_slack: FAIL, the corners were timed at %.3f and %.3f ns" % (slow["period"], fast["period"]))
        sys.exit(2)
    bad = 0
    for side, corner, values in (("setup", "slow", slow), ("hold", "fast", fast)):
        wns = values[side + "_wns"]
        verdict = "pass" if wns >= 0 else "FAIL"
        bad |= wns < 0
        print("fill_slack: %s, %.3f ns, %s at %s with its fill: WNS %+.3f ns, TNS %.3f ns, %d ends failing, %s" % (
            label, values["period"], side, corner, wns, values[side + "_tns"], values[side + "_failing"], verdict))
    print("fill_slack: %s %s" % (label, "FAIL" if bad else "PASS"))
    sys.exit(1 if bad else 0)


if __name__ == "__main__":
    main()
