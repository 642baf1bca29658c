#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

# limits, percent of the free row area
SLICE_UTILIZATION = (58.0, 68.0)
# the head and the spine channel hold the same cells on the same rows as a
# slice, and the channel also carries the buses over them, so neither may
# be filled beyond the slices' ceiling
SPINE_CEILING = 68.0

TAPS = re.compile(r"^TAPCELL")
FILLERS = re.compile(r"^(FILLER|DECAP)")


def read_lefs(paths):
    """Sizes and classes of the macros, and the row sites."""
    masters, sites = {}, {}
    for path in paths:
        kind = name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        masters[name] = {"size": None, "class": None}
                elif kind and words[0] == "END" and words[1:2] == [name]:
                    kind = name = None
                elif kind == "MACRO" and words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = words[1].rstrip(";")
                elif words[0] == "SIZE" and kind == "MACRO":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "SIZE" and kind == "SITE":
                    sites[name] = (float(words[1]), float(words[3]))
    return masters, sites


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M)
    if not units or not die:
        raise ValueError("%s: no UNITS or DIEAREA" % path)
    scale = float(units.group(1))
    die = tuple(float(v) / scale for v in die.groups())
    rows = []
    for site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(
            r"^ROW \S+ (\S+) (\S+) (\S+) (\S+) DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        if int(count_y) != 1:
            raise ValueError("%s: a row of %s by %s sites" % (path, count_x, count_y))
        rows.append((site, float(x) / scale, float(y) / scale, int(count_x), float(step_x) / scale))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError("%s: no COMPONENTS section" % path)
    components = []
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry)
        if place:
            components.append((head.group(1), head.group(2), float(place.group(2)) / scale,
                               float(place.group(3)) / scale, place.group(4)))
        else:
            components.append((head.group(1), head.group(2), None, None, None))
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry or "SOFT" in entry or "PARTIAL" in entry:
                continue
            for box in re.findall(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
                x1, y1, x2, y2 = (float(v) / scale for v in box)
                blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return die, rows, components, blockages


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return width * height if width > 0 and height > 0 else 0.0


def union_overlap(box, others):
    """Area of box covered by the union of others, by strips between their edges."""
    clipped = [(max(box[0], o[0]), max(box[1], o[1]), min(box[2], o[2]), min(box[3], o[3])) for o in others]
    clipped = [c for c in clipped if c[0] < c[2] and c[1] < c[3]]
    if not clipped:
        return 0.0
    edges = sorted({c[0] for c in clipped} | {c[2] for c in clipped})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((c[1], c[3]) for c in clipped if c[0] <= left and c[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("inr_slice", "inr_top"))
    parser.add_argument("def_path", metavar="DEF", help="placed DEF of the level")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF of a macro, read after the kit's cells and register file")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(LEF_DIR, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(LEF_DIR, "fakeregfile_128x64.lef"))
    lefs += args.lef
    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    try:
        masters, sites = read_lefs(lefs)
        die, rows, components, blockages = read_def(args.def_path)
    except (OSError, ValueError, IndexError) as error:
        print("FAIL  cannot read the layout: %s" % error)
        return 2

    unknown = sorted({c[1] for c in components if c[1] not in masters or masters[c[1]]["size"] is None})
    unplaced = [c[0] for c in components if c[2] is None]
    missing_sites = sorted({r[0] for r in rows if r[0] not in sites})
    check(not unknown, "every master has a LEF size (%s)" % (" ".join(unknown[:5]) or "all found"))
    check(not unplaced, "every instance placed (%d unplaced)" % len(unplaced))
    check(rows and not missing_sites, "rows on known sites (%d rows, %s)" % (len(rows), " ".join(missing_sites) or "all known"))
    if unknown or unplaced or missing_sites or not rows:
        print("%s utilization: FAIL" % args.level)
        return 1

    def box(component):
        width, height = masters[component[1]]["size"]
        if component[4] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component[2], component[3], component[2] + width, component[3] + height)

    macros = [c for c in components if masters[c[1]]["class"] == "BLOCK"]
    cells = [c for c in components if masters[c[1]]["class"] != "BLOCK"]
    keepouts = [box(m) for m in macros] + blockages
    row_boxes = [(x, y, x + count * step, y + sites[site][1]) for site, x, y, count, step in rows]

    def region_figures(region):
        rows_area = sum(overlap(row, region) for row in row_boxes)
        blocked = sum(union_overlap((max(row[0], region[0]), max(row[1], region[1]),
                                     min(row[2], region[2]), min(row[3], region[3])), keepouts)
                      for row in row_boxes if overlap(row, region) > 0)
        figures = {"rows": rows_area, "free": rows_area - blocked, "logic": 0.0, "taps": 0.0,
                   "fillers": 0.0, "cells": 0}
        return figures

    def account(figures, component):
        width, height = masters[component[1]]["size"]
        if TAPS.match(component[1]):
            figures["taps"] += width * height
        elif FILLERS.match(component[1]):
            figures["fillers"] += width * height
        else:
            figures["logic"] += width * height
            figures["cells"] += 1

    # regions
    regions = []
    if args.level == "inr_slice":
        regions.append(("slice", die, SLICE_UTILIZATION))
    else:
        slices = sorted((box(m) for m in macros if m[1] == "inr_slice"), key=lambda b: (b[1], b[0]))
        middle = (die[1] + die[3]) / 2
        north = sorted((b for b in slices if b[1] > middle), key=lambda b: b[0])
        south = sorted((b for b in slices if b[1] <= middle), key=lambda b: b[0])
        check(len(north) == 4 and len(south) == 4,
              "four slices north and four south (%d and %d)" % (len(north), len(south)))
        if not north or not south:
            print("%s utilization: FAIL" % args.level)
            return 1
        west = min(b[0] for b in slices)
        east = max(b[2] for b in slices)
        regions.append(("head", (die[0], die[1], west, die[3]), (0.0, SPINE_CEILING)))
        regions.append(("spine channel", (west, max(b[3] for b in south), die[2], min(b[1] for b in north)),
                        (0.0, SPINE_CEILING)))
        for side, row in (("north", north), ("south", south)):
            for index, (left, right) in enumerate(zip(row, row[1:])):
                regions.append(("%s channel %d-%d" % (side, index, index + 1),
                                (left[2], min(left[1], right[1]), right[0], max(left[3], right[3])),
                                (0.0, SPINE_CEILING)))
            regions.append(("%s east margin" % side,
                            (east, min(b[1] for b in row), die[2], max(b[3] for b in row)), (0.0, SPINE_CEILING)))

    figures = [region_figures(region) for _, region, _ in regions]
    stray = []
    for component in cells:
        x1, y1, x2, y2 = box(component)
        x, y = (x1 + x2) / 2, (y1 + y2) / 2
        for (_, region, _), region_figure in zip(regions, figures):
            if region[0] <= x < region[2] and region[1] <= y < region[3]:
                account(region_figure, component)
                break
        else:
            stray.append(component[0])

    # table
    print("%-20s %10s %10s %10s %8s %8s %7s %9s" % (
        "region", "rows um2", "free um2", "cells um2", "cells", "taps um2", "util %", "limit %"))
    for (name, _, (low, high)), region_figure in zip(regions, figures):
        free = region_figure["free"]
        logic = region_figure["logic"]
        if free > 0:
            utilization = 100.0 * logic / free
            shown = "%7.1f" % utilization
        else:
            utilization = None
            shown = "%7s" % "-"
        limit = "%.0f-%.0f" % (low, high) if low > 0 else "<= %.0f" % high
        print("%-20s %10.1f %10.1f %10.1f %8d %8.1f %s %9s" % (
            name, region_figure["rows"], free, logic, region_figure["cells"], region_figure["taps"], shown, limit))
        if utilization is None:
            check(region_figure["cells"] == 0, "%s has no rows and holds no cells (%d found)"
                  % (name, region_figure["cells"]))
        else:
            check(low <= utilization <= high, "%s utilization %.1f%% within %s%%" % (name, utilization, limit))
    check(not stray, "every cell in a region with rows, none over a macro (%d elsewhere%s)"
          % (len(stray), ": " + " ".join(stray[:4]) if stray else ""))

    print("%s utilization: %s" % (args.level, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
