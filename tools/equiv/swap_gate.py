#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(
    description="Copy a flat netlist with the AND or OR gate that drives one register's D pin swapped for its dual.")
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("register", help="instance name of the register, as written in the netlist")
args = parser.parse_args()

text = open(args.netlist).read()
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")

drivers = {}
data_net = None
for match in instance.finditer(text):
    cell, name, body = match.groups()
    pins = dict(connection.findall(body))
    if name.lstrip("\\") == args.register.lstrip("\\"):
        data_net = pins.get("D")
    if "Y" in pins:
        drivers[pins["Y"]] = match

if data_net is None:
    sys.exit(f"{args.netlist}: no register {args.register} with a D pin")
if data_net not in drivers:
    sys.exit(f"{args.netlist}: {data_net} has no gate driver")

# the dual keeps the pin names, drive strength and threshold flavour
gate = drivers[data_net]
cell = gate.group(1)
dual = re.sub(r"^(AND|OR)(\d)", lambda m: ("OR" if m.group(1) == "AND" else "AND") + m.group(2), cell)
if dual == cell:
    sys.exit(f"{args.netlist}: {data_net} is driven by {cell}, not by an AND or OR gate")

print(f"{gate.group(2)}: {cell} -> {dual}, driving D of {args.register} ({data_net})")
open(args.output, "w").write(text[:gate.start(1)] + dual + text[gate.end(1):])
