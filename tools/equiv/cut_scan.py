#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy a flat netlist with scan connections cut: output ports become inner wires, "
                "and pins of macro instances are left unconnected.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--output", action="append", default=[], help="output port to make an inner wire")
parser.add_argument("--box-pin", action="append", default=[], metavar="CELL.PIN",
                    help="pin to leave open on every instance of CELL")
args = parser.parse_args()


def opener(path):
    return gzip.open if path.endswith(".gz") else open


text = opener(args.netlist)(args.netlist, "rt").read()

# outputs
if args.output:
    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module header")
    ports = [name.strip() for name in header.group(1).split(",")]
    missing = [name for name in args.output if name not in ports]
    if missing:
        sys.exit(f"{args.netlist}: no port {' '.join(missing)}")
    kept = [name for name in ports if name not in args.output]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for name in args.output:
        declaration = re.compile(r"^(\s*)output(\s*\[[^\]]+\])?\s+" + re.escape(name) + r"\s*;", re.M)
        text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {name};", text, count=1)
        if count != 1:
            sys.exit(f"{args.netlist}: {name} is not declared as an output")

# macro pins
for spec in args.box_pin:
    cell, _, pin = spec.partition(".")
    instance = re.compile(r"^(\s*" + re.escape(cell) + r"\s+(?:\\\S+|\w+)\s*\()(.*?)(\);)", re.M | re.S)
    connection = re.compile(r"\." + re.escape(pin) + r"\s*\([^()]*\)")
    total = 0

    def cut(match):
        global total
        body, count = connection.subn(f".{pin}()", match.group(2))
        total += count
        return match.group(1) + body + match.group(3)

    text = instance.sub(cut, text)
    if total == 0:
        sys.exit(f"{args.netlist}: no instance of {cell} connects {pin}")
    print(f"{args.copy}: {pin} left open on {total} instances of {cell}")

opener(args.copy)(args.copy, "wt").write(text)
