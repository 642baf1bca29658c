#!/usr/bin/env python3
import re
import sys

# the flow's final report stops when extraction finds shorts in the layout
# (RCX-0577); that stop passes as open only while signoff/pending lists the
# router's violations as LEVEL_route_drc, and any other stop fails


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_final.py LEVEL FINAL_REPORT_LOG PENDING")
    level, log_path, pending = sys.argv[1:]
    try:
        log = open(log_path).read()
        listed = any(line.split()[:1] == ["%s_route_drc" % level] for line in open(pending))
    except OSError as error:
        print("FAIL  %s: %s" % (level, error))
        return 1
    errors = re.findall(r"^\[ERROR (\S+)\]", log, re.MULTILINE)
    if errors != ["RCX-0577"]:
        print("FAIL  %s: the final report stopped with %s" % (level, ", ".join(errors) or "no error message"))
        return 1
    if not listed:
        print("FAIL  %s: extraction found shorts (RCX-0577), and %s does not list %s_route_drc"
              % (level, pending, level))
        return 1
    print("open  %s: extraction found shorts (RCX-0577), listed as %s_route_drc; no SPEF" % (level, level))
    return 0


if __name__ == "__main__":
    sys.exit(main())
