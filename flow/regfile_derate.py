#!/usr/bin/env python3
import argparse
import decimal
import gzip
import os
import re
import sys

FAMILY_FILES = {
    "SEQ": "asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
    "INVBUF": "asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
    "SIMPLE": "asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
}
VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

# cell, family, output pin, related pin, timing type
ARCS = [
    ("DFFHQNx1", "SEQ", "QN", "CLK", "rising_edge"),
    ("SDFHx1", "SEQ", "QN", "CLK", "rising_edge"),
    ("BUFx4", "INVBUF", "Y", "A", "combinational"),
    ("INVx2", "INVBUF", "Y", "A", "combinational"),
    ("NAND2x1", "SIMPLE", "Y", "A", "combinational"),
]

# first point and the middle of the 7x7 tables
POINTS = [("first", 0, 0), ("middle", 3, 3)]

OCV_LATE = decimal.Decimal("1.05")
OCV_EARLY = decimal.Decimal("0.95")
REGFILE = "fakeregfile_128x64"
TIME_UNITS = {"1ps": 1.0, "1ns": 1000.0}


class LibertyError(Exception):
    pass


def group_body(text, open_brace):
    depth = 0
    for position in range(open_brace, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return text[open_brace + 1:position]
    raise LibertyError("unbalanced braces")


def groups(text, kind, name=None):
    pattern = r"\b%s\s*\(\s*\"?(%s)\"?\s*\)\s*\{" % (kind, re.escape(name) if name else r"[^)\"]*")
    found = []
    position = 0
    while True:
        match = re.compile(pattern).search(text, position)
        if not match:
            return found
        body = group_body(text, match.end() - 1)
        found.append((match.group(1), body))
        position = match.end() + len(body)


def attribute(text, name):
    match = re.search(r"\b%s\s*:\s*\"?([^;\"]+)\"?\s*;" % name, text)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def table(body, kind, where):
    found = [entry for entry in groups(body, kind)]
    if len(found) != 1:
        raise LibertyError("%s: %d %s tables" % (where, len(found), kind))
    content = found[0][1]
    index_1 = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", content)
    index_2 = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", content)
    values = re.search(r"values\s*\((.*?)\)", content, re.S)
    if not (index_1 and index_2 and values):
        raise LibertyError("%s: %s has no index or values" % (where, kind))
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", values.group(1))]
    slews = numbers(index_1.group(1))
    loads = numbers(index_2.group(1))
    if len(rows) != len(slews) or any(len(row) != len(loads) for row in rows):
        raise LibertyError("%s: %s is not %dx%d" % (where, kind, len(slews), len(loads)))
    return {"slews": slews, "loads": loads, "values": rows}


def read_library(path, cache={}):
    if path not in cache:
        if not os.path.isfile(path):
            raise LibertyError("no library %s" % path)
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        unit = attribute(text, "time_unit")
        if unit not in TIME_UNITS:
            raise LibertyError("%s: time unit %s" % (path, unit))
        cache[path] = (text, TIME_UNITS[unit])
    return cache[path]


def arc_tables(path, cell, output, related, timing_type, kind="pin"):
    text, scale = read_library(path)
    where = "%s in %s" % (cell, os.path.basename(path))
    cells = groups(text, "cell", cell)
    if len(cells) != 1:
        raise LibertyError("%s: cell found %d times" % (where, len(cells)))
    pins = groups(cells[0][1], kind, output)
    if len(pins) != 1:
        raise LibertyError("%s: pin %s found %d times" % (where, output, len(pins)))
    arcs = []
    for _, timing in groups(pins[0][1], "timing"):
        if attribute(timing, "related_pin") != related:
            continue
        if (attribute(timing, "timing_type") or "combinational") != timing_type:
            continue
        arcs.append(timing)
    if len(arcs) != 1:
        raise LibertyError("%s: %d %s arcs %s to %s" % (where, len(arcs), timing_type, related, output))
    arc_where = "%s %s to %s" % (where, related, output)
    tables = {}
    for edge in ("rise", "fall"):
        tables[edge] = table(arcs[0], "cell_" + edge, arc_where)
        tables[edge]["values"] = [[value * scale for value in row] for row in tables[edge]["values"]]
    return tables


def regfile_output(library_directory):
    path = os.path.join(library_directory, REGFILE + ".lib")
    tables = arc_tables(path, REGFILE, "rdata_out", "rclk", "rising_edge", kind="bus")
    return max(max(max(row) for row in tables[edge]["values"]) for edge in tables)


def measure(library_directory, vts):
    rows = []
    for cell, family, output, related, timing_type in ARCS:
        for vt in vts:
            name = "%s_ASAP7_75t_%s" % (cell, VT_SUFFIX[vt])
            tables = {}
            for corner in ("TT", "SS", "FF"):
                path = os.path.join(library_directory, FAMILY_FILES[family].format(vt=vt, corner=corner))
                tables[corner] = arc_tables(path, name, output, related, timing_type)
            for edge in ("rise", "fall"):
                typical = tables["TT"][edge]
                for corner in ("SS", "FF"):
                    other = tables[corner][edge]
                    if other["slews"] != typical["slews"] or other["loads"] != typical["loads"]:
                        raise LibertyError("%s %s: %s and TT tables have different indices" % (name, edge, corner))
                for point, slew, load in POINTS:
                    delays = {corner: tables[corner][edge]["values"][slew][load] for corner in tables}
                    if delays["TT"] <= 0:
                        raise LibertyError("%s %s: typical delay %g at %s point" % (name, edge, delays["TT"], point))
                    rows.append({
                        "cell": cell, "vt": vt, "edge": edge, "point": point,
                        "slew": typical["slews"][slew], "load": typical["loads"][load],
                        "tt": delays["TT"], "ss": delays["SS"], "ff": delays["FF"],
                        "slow_ratio": delays["SS"] / delays["TT"], "fast_ratio": delays["FF"] / delays["TT"],
                    })
    return rows


def rounded(value, direction):
    mode = decimal.ROUND_CEILING if direction == "up" else decimal.ROUND_FLOOR
    return decimal.Decimal(repr(value)).quantize(decimal.Decimal("0.01"), rounding=mode)


def main():
    parser = argparse.ArgumentParser()
    default_directory = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    parser.add_argument("--lib-dir", default=default_directory)
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT", "SLVT"], choices=sorted(VT_SUFFIX))
    arguments = parser.parse_args()

    try:
        rows = measure(arguments.lib_dir, arguments.vt)
        typical_output = regfile_output(arguments.lib_dir)
    except LibertyError as error:
        print("regfile_derate: FAIL %s" % error)
        return 1

    print("%-9s %-4s %-4s %-6s %6s %6s %7s %7s %7s %6s %6s" % (
        "cell", "vt", "edge", "point", "slew", "load", "TT_ps", "SS_ps", "FF_ps", "SS/TT", "FF/TT"))
    for row in rows:
        print("%-9s %-4s %-4s %-6s %6g %6g %7.1f %7.1f %7.1f %6.3f %6.3f" % (
            row["cell"], row["vt"], row["edge"], row["point"], row["slew"], row["load"],
            row["tt"], row["ss"], row["ff"], row["slow_ratio"], row["fast_ratio"]))

    slowest = max(rows, key=lambda row: row["slow_ratio"])
    fastest = min(rows, key=lambda row: row["fast_ratio"])
    late_exact = slowest["slow_ratio"] * float(OCV_LATE)
    early_exact = fastest["fast_ratio"] * float(OCV_EARLY)

    # a late derate rounds up and an early one down, both away from the
    # typical view, so the rounding never makes the file faster at SS or
    # slower at FF
    late = rounded(late_exact, "up")
    early = rounded(early_exact, "down")
    print("max_slow_ratio %.4f %s %s %s %s" % (
        slowest["slow_ratio"], slowest["cell"], slowest["vt"], slowest["edge"], slowest["point"]))
    print("min_fast_ratio %.4f %s %s %s %s" % (
        fastest["fast_ratio"], fastest["cell"], fastest["vt"], fastest["edge"], fastest["point"]))
    print("late_exact %.4f" % late_exact)
    print("early_exact %.4f" % early_exact)
    print("regfile_derate late %s early %s" % (late, early))
    print("regfile_output_ps typical %.1f slow %.1f fast %.1f" % (
        typical_output, typical_output * float(late), typical_output * float(early)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
