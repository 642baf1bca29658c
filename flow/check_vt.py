#!/usr/bin/env python3
import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def count(def_path):
    text = open(def_path).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit("%s: no COMPONENTS section" % def_path)
    flavours = {"SL": 0, "L": 0, "R": 0}
    blocks = {}
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M):
        match = FLAVOUR.search(master)
        if match:
            if not master.startswith("TAPCELL"):
                flavours[match.group(1)] += 1
        else:
            blocks[master] = blocks.get(master, 0) + 1
    return flavours, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="placed DEF of the top level")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=DEF",
                        help="placed DEF of a hardened block, counted once for each copy")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share, percent")
    args = parser.parse_args()

    top, instances = count(args.top)
    totals = dict(top)
    failed = False
    rows = [("top", top)]
    for entry in args.block:
        name, path = entry.split("=", 1)
        copies = instances.get(name, 0)
        if copies == 0:
            print("FAIL  block %s is not placed in the top" % name)
            failed = True
            continue
        block, _ = count(path)
        rows.append(("%s (x%d)" % (name, copies), block))
        for key in totals:
            totals[key] += copies * block[key]
    rows.append(("engine", totals))

    for name, flavours in rows:
        cells = sum(flavours.values())
        if cells == 0:
            print("FAIL  %s: no standard cells" % name)
            failed = True
            continue
        share = 100.0 * flavours["SL"] / cells
        verdict = "pass" if share <= args.limit else "FAIL"
        failed = failed or share > args.limit
        print("%s  %s: %d cells, SLVT %.1f%%, LVT %.1f%%, RVT %.1f%% (limit %.0f%%)" % (
            verdict, name, cells, share, 100.0 * flavours["L"] / cells,
            100.0 * flavours["R"] / cells, args.limit))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
