#!/usr/bin/env python3
import sys

# a negative slack in a stage report fails unless signoff/pending lists it
# under LEVEL_STAGE_setup or LEVEL_STAGE_hold


def pending_keys(path):
    keys = set()
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_slack.py LEVEL STAGE_REPORT PENDING")
    level, report, pending = sys.argv[1:]
    figures = {}
    for line in open(report):
        fields = line.split()
        if len(fields) == 2:
            figures[fields[0]] = fields[1]
    stage = figures.get("stage")
    if stage is None:
        raise SystemExit("FAIL  %s: no stage line" % report)
    keys = pending_keys(pending)
    failed = False
    for check in ("setup", "hold"):
        name = "%s_wns_ps" % check
        if name not in figures:
            print("FAIL  %s: no %s figure" % (report, name))
            failed = True
            continue
        try:
            slack = float(figures[name])
        except ValueError:
            print("FAIL  %s: %s is '%s'" % (report, name, figures[name]))
            failed = True
            continue
        key = "%s_%s_%s" % (level, stage, check)
        if slack >= 0.0:
            print("pass  %s %s %.1f ps" % (level, check, slack))
            if key in keys:
                print("note  %s is listed in %s but nothing fails under it: remove the row" % (key, pending))
        elif key in keys:
            print("open  %s %s %.1f ps, listed as %s" % (level, check, slack, key))
        else:
            print("FAIL  %s %s %.1f ps, and %s does not list %s" % (level, check, slack, pending, key))
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
