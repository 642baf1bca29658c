#!/usr/bin/env python3
import re
import sys

# the router's last count of violations in the detailed-route log must be
# zero, and its violation report empty, unless signoff/pending lists the
# miss as LEVEL_route_drc; a log without a count fails


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit("usage: check_route.py LEVEL ROUTE_LOG DRC_REPORT [PENDING]")
    level, log_path, report_path = sys.argv[1:4]
    listed = False
    if len(sys.argv) == 5:
        for line in open(sys.argv[4]):
            if line.split()[:1] == ["%s_route_drc" % level]:
                listed = True
    counts = []
    try:
        for line in open(log_path):
            match = re.search(r"Number of violations = (\d+)", line)
            if match:
                counts.append(int(match.group(1)))
        report = open(report_path).read()
    except OSError as error:
        print("FAIL  %s: %s" % (level, error))
        return 1
    if not counts:
        print("FAIL  %s: no violation count in %s" % (level, log_path))
        return 1
    markers = len(re.findall(r"^\s*violation type", report, re.MULTILINE | re.IGNORECASE))
    if counts[-1] != 0 or report.strip():
        verdict = "open" if listed else "FAIL"
        print("%s  %s: %d router violations at the end of %s, %d markers in %s%s"
              % (verdict, level, counts[-1], log_path, markers, report_path,
                 ", listed as %s_route_drc" % level if listed else ""))
        return 0 if listed else 1
    print("pass  %s: no router violation (%d counts read)" % (level, len(counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
