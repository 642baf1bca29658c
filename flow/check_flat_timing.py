#!/usr/bin/env python3
import argparse
import re
import sys

# a flat timing session passes only on extracted parasitics with propagated
# clocks, every driver annotated, a clean log, and no negative slack that
# signoff/pending does not list under inr_top_flat_MODE_CHECK

PROBLEM = re.compile(r"\[(WARNING|ERROR)|^Error|^Warning", re.IGNORECASE)


def pending_keys(path):
    keys = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def read_report(path):
    figures = {}
    for line in open(path):
        fields = line.split(None, 1)
        if len(fields) == 2:
            figures[fields[0]] = fields[1].strip()
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("pending")
    parser.add_argument("--expected", action="append", default=[],
                        help="a regular expression for a log warning that is expected")
    arguments = parser.parse_args()
    report, log, pending = arguments.report, arguments.log, arguments.pending
    expected = [re.compile(rule) for rule in arguments.expected]
    problems = []

    try:
        figures = read_report(report)
    except OSError:
        print("FAIL  %s: no report, so the session did not run" % report)
        return 1
    try:
        log_lines = open(log).read().splitlines()
    except OSError:
        log_lines = None
        problems.append("no log %s" % log)
    if figures.get("complete") != "1":
        problems.append("the session stopped before its end (see %s)" % log)

    mode = figures.get("mode", "?")
    check = figures.get("check", "?")
    corner = figures.get("corner", "?")
    label = "flat %s %s %s" % (mode, corner, check)

    # reading
    parasitics = figures.get("parasitics")
    if parasitics != "extracted":
        problems.append("parasitics are '%s': a development reading, never a pass" % parasitics)
    if figures.get("clocks") != "propagated":
        problems.append("clocks are '%s', not propagated" % figures.get("clocks"))
    if parasitics != "none":
        for name in ("unannotated_drivers", "partially_annotated_drivers"):
            value = figures.get(name)
            if value is None:
                problems.append("no %s figure" % name)
            elif value != "0":
                problems.append("%s %s" % (name, value))
        for name in ("unannotated", "partially_annotated"):
            if figures.get(name + "_examples"):
                problems.append("%s, for example %s" % (name.replace("_", " "), figures[name + "_examples"].split(",")[0]))

    # log
    if log_lines is not None:
        unexpected = [line for line in log_lines
                      if PROBLEM.search(line) and not any(rule.search(line) for rule in expected)]
        for line in unexpected[:10]:
            problems.append("log: %s" % line.strip())
        if len(unexpected) > 10:
            problems.append("log: %d more warnings or errors" % (len(unexpected) - 10))

    # slack
    key = "inr_top_flat_%s_%s" % (mode, check)
    keys = pending_keys(pending)
    wns = figures.get("wns_ps")
    try:
        slack = float(wns)
    except (TypeError, ValueError):
        problems.append("wns_ps is '%s'" % wns)
        slack = None
    if slack is not None:
        summary = "%s: WNS %.1f ps, TNS %s ps, %s violating endpoints" % (
            label, slack, figures.get("tns_ps", "?"), figures.get("violating_endpoints", "?"))
        if slack >= 0.0:
            print("met   %s" % summary)
            if key in keys:
                print("note  %s is listed in %s but nothing fails under it: remove the row" % (key, pending))
        elif key in keys:
            print("open  %s, listed as %s" % (summary, key))
        else:
            problems.append("%s, and %s does not list %s" % (summary.split(": ", 1)[1], pending, key))
        for group in ("slice", "slice_to_spine", "spine_to_slice", "spine", "slice_to_slice"):
            value = figures.get("group_%s_slack_ps" % group, "none")
            print("      %-16s %8s ps  %s" % (group, value, figures.get("group_%s_end" % group, "")))

    for problem in problems:
        print("FAIL  %s: %s" % (label, problem))
    if not problems:
        print("pass  %s" % label)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
