#!/usr/bin/env python3
import re
import sys

# the router's last count of violations in the detailed-route log must be
# zero, and its violation report empty; a log without a count fails


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_route.py LEVEL ROUTE_LOG DRC_REPORT")
    level, log_path, report_path = sys.argv[1:]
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
        print("FAIL  %s: %d router violations at the end of %s, %d markers in %s"
              % (level, counts[-1], log_path, markers, report_path))
        return 1
    print("pass  %s: no router violation (%d counts read)" % (level, len(counts)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
