#!/usr/bin/env python3
import argparse
import os
import re
import sys

SLICES = ["g_slice[%d].u_slice" % number for number in range(8)]
SECTIONS = ["group table", "worst-context table", "clock table"]
SLICE_HEADER_KEYS = ["corner", "netlist", "spef", "sdc", "wns_ps", "whs_ps", "complete"]
NUMBER = r"-?\d+(\.\d+)?"
ROW = re.compile(r"^(\S+) +(\S+) +(\w+) +(in|out) +(setup|hold) +\d+ +\d+ +(%s|-) +%s +(%s|-)  (pass|FAIL .+)$"
                 % (NUMBER, NUMBER, NUMBER))
WORST = re.compile(r"^\w+ +(in|out) +(setup|hold) +%s +%s +%s  \S+ +\S+ +\S+$" % (NUMBER, NUMBER, NUMBER))
CONTEXT = re.compile(r"^\S+ +\S+ +%s +%s +%s +%s$" % (NUMBER, NUMBER, NUMBER, NUMBER))
GROUP = re.compile(r"^group \w+ (in|out) (setup|hold) ports=\d+ (slack_ps=none|slack_ps=%s start=\S+ end=\S+)$"
                   % NUMBER)


def fail(message):
    raise SystemExit("budgets_doc.py: %s" % message)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


def read_groups(path):
    groups = []
    text = open_input(path).read()
    for direction, name in (("in", "input_groups"), ("out", "output_groups")):
        match = re.search(r"set %s \{(.*?)\n\}" % name, text, re.S)
        if not match:
            raise SystemExit("budgets_doc.py: %s holds no %s" % (path, name))
        for line in match.group(1).strip().splitlines():
            parsed = re.fullmatch(r"\s*(\w+)\s+\{(.*)\}\s*", line)
            if not parsed:
                fail("%s: %s line cannot be read: %s" % (path, name, line.strip()))
            group, patterns = parsed.groups()
            groups.append((group, direction, patterns.split()))
    return groups


def read_budget_report(path, groups, checks):
    rows = {}
    worst = {}
    contexts = []
    section = None
    found = set()
    for number, line in enumerate(open_input(path), 1):
        fields = line.split()
        if not fields:
            continue
        text = line.rstrip()
        if fields[0] == "instance" and "verdict" in fields:
            section = "group table"
        elif fields[0] == "group" and "context" in line:
            section = "worst-context table"
        elif fields[0] == "instance" and "insertion" in fields:
            section = "clock table"
        elif section == "group table" and ROW.match(text):
            rows[(fields[0], fields[2], fields[4])] = fields
        elif section == "worst-context table" and WORST.match(text):
            group, direction, check, figure, budget, margin, instance, orientation, pin = fields[:9]
            worst[(group, check)] = {
                "figure": float(figure), "budget": float(budget), "margin": float(margin),
                "instance": instance, "orientation": orientation, "pin": pin,
            }
        elif section == "clock table" and CONTEXT.match(text):
            instance, orientation, early, late, slew, insertion = fields
            contexts.append((instance, orientation, early, late, slew, insertion))
        else:
            fail("%s line %d cannot be read: %s" % (path, number, text.strip()))
        found.add(section)
    missing = [name for name in SECTIONS if name not in found]
    if missing:
        fail("%s has no %s" % (path, " or ".join(missing)))

    # every group in every placed slice, and the worst context of each timed one
    for group, direction, patterns in groups:
        for check in checks:
            absent = [instance for instance in SLICES if (instance, group, check) not in rows]
            if absent:
                fail("%s has no %s figure of group %s in %s" % (path, check, group, ", ".join(absent)))
            timed = any(rows[(instance, group, check)][7] != "-" for instance in SLICES)
            if timed and (group, check) not in worst:
                fail("%s has no worst context of group %s (%s)" % (path, group, check))
    absent = [instance for instance in SLICES if instance not in [context[0] for context in contexts]]
    if absent:
        fail("%s has no clock reference of %s" % (path, ", ".join(absent)))
    return rows, worst, contexts


def read_parasitics(log):
    for line in open_input(log):
        if line.startswith("parasitics:"):
            return line.split(":", 1)[1].strip()
    fail("%s has no parasitics line" % log)


def read_slice_timing(path, groups, checks):
    header = {}
    found = {}
    for number, line in enumerate(open_input(path), 1):
        fields = line.split()
        if not fields:
            continue
        if GROUP.match(line.strip()):
            values = dict(field.split("=", 1) for field in fields[4:])
            found[(fields[1], fields[3])] = values
        elif len(fields) == 2 and fields[0] in SLICE_HEADER_KEYS:
            header[fields[0]] = fields[1]
        elif fields[0] == "earliest" and len(fields) >= 4 and fields[3].startswith("ps="):
            header.setdefault("earliest", []).append(
                (fields[1], fields[3][3:], dict(field.split("=", 1) for field in fields[4:])))
        else:
            fail("%s line %d cannot be read: %s" % (path, number, line.strip()))
    if header.get("complete") != "1":
        raise SystemExit("budgets_doc.py: %s is not complete" % path)
    missing = ["%s (%s)" % (group, check) for group, direction, patterns in groups for check in checks
               if (group, check) not in found]
    if missing:
        fail("%s has no slack of the groups %s" % (path, ", ".join(missing)))
    return header, found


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
    slow_rows, slow_worst, slow_contexts = read_budget_report(arguments.top_slow, groups, ["setup", "hold"])
    fast_rows, fast_worst, fast_contexts = read_budget_report(arguments.top_fast, groups, ["hold"])
    slow_parasitics = read_parasitics(os.path.splitext(arguments.top_slow)[0] + ".log")
    slice_slow_header, slice_slow = read_slice_timing(arguments.slice_slow, groups, ["setup", "hold"])
    slice_fast_header, slice_fast = read_slice_timing(arguments.slice_fast, groups, ["hold"])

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
    earliest = slice_fast_header.get("earliest", [])
    if earliest:
        lines += [
            "From its own registers the slice's outputs change at FF no earlier than %s after"
            % ", ".join("%s ps (%s)" % (value, group) for group, value, fields in earliest),
            "the reference (section Hold budgets).",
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
