#!/usr/bin/env python3
import argparse
import os
import re
import sys

def read_groups(path):
    groups = []
    text = open(path).read()
    for direction, name in (("in", "input_groups"), ("out", "output_groups")):
        match = re.search(r"set %s \{(.*?)\n\}" % name, text, re.S)
        if not match:
            raise SystemExit("budgets_doc.py: %s holds no %s" % (path, name))
        for line in match.group(1).strip().splitlines():
            group, patterns = re.fullmatch(r"\s*(\w+)\s+\{(.*)\}\s*", line).groups()
            groups.append((group, direction, patterns.split()))
    return groups


def read_budget_report(path):
    rows = {}
    worst = {}
    contexts = []
    section = "rows"
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "instance" and "verdict" in fields:
            section = "rows"
        elif fields[0] == "group" and "context" in line:
            section = "worst"
        elif fields[0] == "instance" and "insertion" in fields:
            section = "contexts"
        elif section == "rows":
            rows[(fields[0], fields[2], fields[4])] = fields
        elif section == "worst":
            group, direction, check, figure, budget, margin, instance, orientation, pin = fields[:9]
            worst[(group, check)] = {
                "figure": float(figure), "budget": float(budget), "margin": float(margin),
                "instance": instance, "orientation": orientation, "pin": pin,
            }
        elif section == "contexts":
            instance, orientation, early, late, slew, insertion = fields
            contexts.append((instance, orientation, early, late, slew, insertion))
    if not worst or not contexts:
        raise SystemExit("budgets_doc.py: %s has no worst-context or clock table" % path)
    return rows, worst, contexts


def read_parasitics(log):
    for line in open(log):
        if line.startswith("parasitics:"):
            return line.split(":", 1)[1].strip()
    return "not stated"


def read_slice_timing(path):
    header = {}
    groups = {}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "group":
            values = dict(field.split("=", 1) for field in fields[4:])
            groups[(fields[1], fields[3])] = values
        elif len(fields) == 2:
            header[fields[0]] = fields[1]
    if header.get("complete") != "1":
        raise SystemExit("budgets_doc.py: %s is not complete" % path)
    return header, groups


def slice_number(instance):
    match = re.search(r"\[(\d+)\]", instance)
    return match.group(1) if match else instance


def slack_text(entry):
    if entry is None:
        return "not run"
    slack = entry.get("slack_ps", "none")
    return "no path" if slack == "none" else slack


def boundary_pin(entry, direction):
    if entry is None or "start" not in entry:
        return ""
    pin = entry["start"] if direction == "in" else entry["end"]
    return "``%s``" % pin


def table(title, groups, check, worst, slice_groups):
    lines = [
        ".. list-table:: %s" % title,
        "   :header-rows: 1",
        "   :widths: 14 6 10 12 10 20 12 16",
        "",
        "   * - Group",
        "     - Dir",
        "     - Budget (ps)",
        "     - Top, worst (ps)",
        "     - Top margin (ps)",
        "     - Worst context",
        "     - Slice slack (ps)",
        "     - Slice's worst pin",
    ]
    for group, direction, patterns in groups:
        entry = worst.get((group, check))
        inside = slice_groups.get((group, check))
        if entry is None:
            lines += ["   * - %s" % group, "     - %s" % direction, "     - ", "     - not run",
                      "     - ", "     - ", "     - %s" % slack_text(inside), "     - %s" % boundary_pin(inside, direction)]
            continue
        lines += [
            "   * - %s" % group,
            "     - %s" % direction,
            "     - %.0f" % entry["budget"],
            "     - %.1f" % entry["figure"],
            "     - %.1f" % entry["margin"],
            "     - slice %s (%s), ``%s``" % (slice_number(entry["instance"]), entry["orientation"],
                                              entry["pin"].split("/")[-1]),
            "     - %s" % slack_text(inside),
            "     - %s" % boundary_pin(inside, direction),
        ]
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", required=True)
    parser.add_argument("--top-slow", required=True, help="budget check report at SS")
    parser.add_argument("--top-fast", required=True, help="budget check report at FF")
    parser.add_argument("--slice-slow", required=True)
    parser.add_argument("--slice-fast", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    groups = read_groups(arguments.groups)
    slow_rows, slow_worst, slow_contexts = read_budget_report(arguments.top_slow)
    fast_rows, fast_worst, fast_contexts = read_budget_report(arguments.top_fast)
    slow_parasitics = read_parasitics(os.path.splitext(arguments.top_slow)[0] + ".log")
    slice_slow_header, slice_slow = read_slice_timing(arguments.slice_slow)
    slice_fast_header, slice_fast = read_slice_timing(arguments.slice_fast)

    slow_fails = sum(1 for row in slow_rows.values() if "FAIL" in row)
    fast_fails = sum(1 for row in fast_rows.values() if "FAIL" in row)
    lines = [
        ".. Generated by flow/budgets_doc.py (make release-docs) from the budget check of the routed top",
        "   (%s, %s) and the slice's own group timing (%s, %s);"
        % (os.path.basename(arguments.top_slow), os.path.basename(arguments.top_fast),
           os.path.basename(arguments.slice_slow), os.path.basename(arguments.slice_fast)),
        "   top parasitics %s, slice netlist %s with %s and %s." % (
            os.path.basename(slow_parasitics.split(",")[-1].strip()),
            os.path.basename(slice_slow_header.get("netlist", "?")),
            os.path.basename(slice_slow_header.get("spef", "?")),
            os.path.basename(slice_fast_header.get("spef", "?"))),
        "   Edits are lost when it runs again.",
        "",
        "The budget check timed %d group figures at SS (%d missed) and %d at FF (%d missed). The slice's"
        % (len(slow_rows), slow_fails, len(fast_rows), fast_fails),
        "own worst slack at its budgets is %s ps of setup at SS and %s ps of hold at FF."
        % (slice_slow_header.get("wns_ps", "?"), slice_fast_header.get("whs_ps", "?")),
        "",
    ]
    lines += table("Setup at SS: latest arrival after the reference (inputs) and time outside the slice (outputs)",
                   groups, "setup", slow_worst, slice_slow)
    lines += table("Hold at FF: earliest arrival (inputs) and shortest time outside the slice (outputs)",
                   groups, "hold", fast_worst, slice_fast)
    lines += table("Hold at SS", groups, "hold", slow_worst, slice_slow)
    lines += [
        ".. list-table:: Clock reference of each placed slice: the top's clock at the slice's ``clk`` pin "
        "(early and late), its slew, and the slice's insertion at that slew (ps)",
        "   :header-rows: 1",
        "   :widths: 10 12 13 13 13 13 13 13",
        "",
        "   * - Slice",
        "     - Orientation",
        "     - Early, SS",
        "     - Late, SS",
        "     - Insertion, SS",
        "     - Early, FF",
        "     - Late, FF",
        "     - Insertion, FF",
    ]
    fast_by_instance = {context[0]: context for context in fast_contexts}
    for instance, orientation, early, late, slew, insertion in slow_contexts:
        fast = fast_by_instance.get(instance, (instance, orientation, "", "", "", ""))
        lines += [
            "   * - %s" % slice_number(instance),
            "     - %s" % orientation,
            "     - %s" % early,
            "     - %s" % late,
            "     - %s" % insertion,
            "     - %s" % fast[2],
            "     - %s" % fast[3],
            "     - %s" % fast[5],
        ]
    lines.append("")
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
