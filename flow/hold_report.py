#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from size_report import LEVELS, STDCELL, classify

SLICE = LEVELS[0]
REGFILE = "fakeregfile"
PORT = ""
TOP_MODULE = "(top module)"
MODULE_DEPTH = 8
NO_FLOP = "(no flop within %d gates)" % MODULE_DEPTH
MODULE_ROWS = 15

# these prefixes are exactly the cells of the kit whose Liberty function is a buffer or an
# inverter, so the delay cells (HB) are traced through like any other repeater
REPEATER = re.compile(r"(BUF|INV|CKINV|CLKBUF|HB)")

CLASSES = [
    ("scan", "scan path", []),
    ("regfile", "register file pins", []),
    ("slice_outputs", "slice outputs", [
        ("res_bus", "slice outputs on res_bus"),
        ("rsp", "slice outputs on rsp_* pins"),
        ("sts", "slice outputs on sts_* pins"),
        ("other", "slice outputs on other pins"),
    ]),
    ("slice_inputs", "slice inputs", []),
    ("input_ports", "input ports", []),
    ("output_ports", "output ports", []),
    ("crossings", "clock-domain crossings", []),
    ("registers", "register to register", [
        ("flops", "flop to flop through buffers only"),
        ("logic", "register to register through logic"),
    ]),
]
MODULE_COLUMNS = [
    ("registers.flops", "Flop to flop"),
    ("registers.logic", "Through logic"),
    ("slice_outputs", "Slice outputs"),
]
LEAVES = [
    ("same_leaf", "between flops on one clock leaf net"),
    ("different_leaf", "between flops on different clock leaf nets"),
    ("other_end", "at a port, a slice pin or logic other than a flop"),
]
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<mark>[()\[\]{},.;:=])
""", re.X | re.S)


class NetlistError(Exception):
    pass


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = macros.setdefault(words[1], {})
                pin = None
            elif words[0] == "PIN" and macro is not None and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro[pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def pin_widths(pins):
    buses = defaultdict(list)
    for pin in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
    return {base: sorted(indices, reverse=True) for base, indices in buses.items()}


class Netlist:
    def __init__(self, path, macros):
        self.path = Path(path)
        self.macros = macros
        self.buses = {}
        self.text = self.path.read_text()
        self.tokens = []
        self.position = 0
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.tokenize()
        self.parse()

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def fail(self, message, offset=None):
        if offset is None:
            offset = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        raise NetlistError("%s:%d: %s" % (self.path, self.line(offset), message))

    def fail_file(self, message):
        raise NetlistError("%s: %s" % (self.path, message))

    def fail_at(self, name, message):
        self.fail(message, self.instances[name][2])

    def tokenize(self):
        offset = 0
        for match in TOKEN.finditer(self.text):
            if match.start() != offset:
                self.fail("unreadable text %r" % self.text[offset:offset + 20], offset)
            offset = match.end()
            if match.lastgroup != "space":
                self.tokens.append((match.lastgroup, match.group(), match.start()))
        if offset != len(self.text):
            self.fail("unreadable text %r" % self.text[offset:offset + 20], offset)

    def peek(self):
        if self.position >= len(self.tokens):
            self.fail("netlist ends inside a statement", len(self.text))
        return self.tokens[self.position]

    def take(self, *kinds, value=None):
        kind, text, _ = self.peek()
        if kind not in kinds or (value is not None and text != value):
            self.fail("expected %s, found %r" % (value or " or ".join(kinds), text))
        self.position += 1
        return text

    def accept(self, value):
        if self.position < len(self.tokens) and self.tokens[self.position][1] == value:
            self.position += 1
            return True
        return False

    def identifier(self):
        return self.take("name", "escaped")

    def parse(self):
        # module header
        self.take("name", value="module")
        self.module = self.identifier()
        self.take("mark", value="(")
        if not self.accept(")"):
            while True:
                self.identifier()
                if self.accept(")"):
                    break
                self.take("mark", value=",")
        self.take("mark", value=";")

        # body
        while True:
            if self.position >= len(self.tokens):
                self.fail("netlist ends before endmodule", len(self.text))
            kind, text, offset = self.peek()
            if text == "endmodule":
                self.position += 1
                break
            if text in ("input", "output", "inout", "wire"):
                self.declaration()
            elif kind in ("name", "escaped") and text not in ("assign", "module", "reg"):
                self.instance()
            else:
                self.fail("statement %r is not understood" % text)
        if self.position != len(self.tokens):
            self.fail("text after endmodule")

    def bit_range(self):
        msb = int(self.take("number"))
        lsb = msb
        if self.accept(":"):
            lsb = int(self.take("number"))
        self.take("mark", value="]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def declaration(self):
        direction = self.take("name")
        indices = self.bit_range() if self.accept("[") else None
        while True:
            name = self.identifier()
            if indices is not None:
                self.vectors[name] = indices
            if direction != "wire":
                self.ports[name] = direction
            if self.accept(";"):
                return
            self.take("mark", value=",")

    def expression(self):
        if self.accept("{"):
            bits = []
            while True:
                bits.extend(self.expression())
                if self.accept("}"):
                    return bits
                self.take("mark", value=",")
        kind, text, _ = self.peek()
        if kind == "constant":
            self.position += 1
            width = re.match(r"\d*", text).group() or "32"
            return [None] * int(width)
        name = self.identifier()
        if self.accept("["):
            return ["%s[%d]" % (name, index) for index in self.bit_range()]
        if name in self.vectors:
            return ["%s[%d]" % (name, index) for index in self.vectors[name]]
        return [name]

    def instance(self):
        _, master, offset = self.peek()
        self.position += 1
        name = self.identifier()
        pins = self.macros.get(master)
        if pins is None:
            self.fail("instance %s of %s, a master found in no LEF" % (name, master), offset)
        if master not in self.buses:
            self.buses[master] = pin_widths(pins)
        connections = []
        self.take("mark", value="(")
        if not self.accept(")"):
            while True:
                self.take("mark", value=".")
                pin = self.identifier()
                self.take("mark", value="(")
                bits = [] if self.peek()[1] == ")" else self.expression()
                self.take("mark", value=")")
                connections.extend(self.bind(name, master, pin, bits, offset))
                if self.accept(")"):
                    break
                self.take("mark", value=",")
        self.take("mark", value=";")
        if name in self.instances:
            self.fail("instance %s appears twice" % name, offset)
        self.instances[name] = (master, connections, offset)

    def bind(self, name, master, pin, bits, offset):
        pins = self.macros[master]
        if pin in pins:
            indices = [None]
        elif pin in self.buses[master]:
            indices = self.buses[master][pin]
        else:
            self.fail("%s has no pin %s on %s" % (master, pin, name), offset)
        if bits and len(bits) != len(indices):
            self.fail("%s pin %s of %s takes %d bits, given %d"
                      % (name, pin, master, len(indices), len(bits)), offset)
        bound = []
        for index, net in zip(indices, bits):
            full = pin if index is None else "%s[%d]" % (pin, index)
            if net is not None:
                bound.append((full, pins[full], net))
        return bound


def plain(name):
    return name.replace("\\", "")


def base(pin):
    return pin.split("[")[0]


class Level:
    def __init__(self, netlist):
        self.netlist = netlist
        self.instances = netlist.instances
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(dict)

        # nets from ports and pins
        for port, direction in netlist.ports.items():
            bits = ["%s[%d]" % (port, index) for index in netlist.vectors.get(port, [])] or [port]
            for bit in bits:
                if direction == "input":
                    self.drive(bit, (PORT, bit))
                elif direction == "output":
                    self.loads[bit].append((PORT, bit))
                else:
                    netlist.fail_file("inout port %s is not handled" % port)
        for name, (master, connections, _) in self.instances.items():
            for pin, direction, net in connections:
                if direction == "input":
                    self.loads[net].append((name, pin))
                    self.inputs[name][pin] = net
                elif direction == "output":
                    self.drive(net, (name, pin))
                    self.outputs[name][pin] = net
                else:
                    netlist.fail_at(name, "%s pin %s of %s is %s on a signal net"
                                    % (plain(name), pin, master, direction))

        self.hold = {name for name, (master, _, _) in self.instances.items()
                     if STDCELL.search(master) and classify(plain(name), master, None) == "hold"}
        for name in sorted(self.hold):
            if not self.outputs[name]:
                netlist.fail_at(name, "hold cell %s drives no load" % plain(name))
            if len(self.inputs[name]) != 1 or len(self.outputs[name]) != 1:
                netlist.fail_at(name, "hold cell %s (%s) is not a single-input buffer"
                                % (plain(name), self.instances[name][0]))
        self.clock_roots = {}

    def drive(self, net, source):
        if net in self.driver:
            message = "net %s has two drivers" % plain(net)
            if source[0] == PORT:
                self.netlist.fail_file(message)
            self.netlist.fail_at(source[0], message)
        self.driver[net] = source

    def master(self, name):
        return self.instances[name][0]

    def is_flop(self, name):
        if name == PORT or not STDCELL.search(self.master(name)):
            return False
        return "CLK" in self.inputs[name] and bool({"Q", "QN"} & set(self.outputs[name]))

    def is_repeater(self, name):
        return name != PORT and bool(REPEATER.match(self.master(name))) \
            and len(self.inputs[name]) == 1

    def passes(self, name):
        return name in self.hold or self.is_repeater(name)

    def is_slice(self, name):
        return name != PORT and self.master(name) == SLICE

    def is_regfile(self, name):
        return name != PORT and self.master(name).startswith(REGFILE)

    def clock_root(self, net):
        seen = []
        while net not in self.clock_roots:
            seen.append(net)
            source = self.driver.get(net)
            if source is None:
                root = "undriven " + plain(net)
                break
            name, pin = source
            if name == PORT:
                root = base(pin)
                break
            if self.is_repeater(name):
                net = next(iter(self.inputs[name].values()))
            elif self.master(name).startswith("ICG") and pin == "GCLK":
                net = self.inputs[name]["CLK"]
            else:
                root = "%s/%s" % (plain(name), pin)
                break
            if net in seen:
                root = "loop at " + plain(net)
                break
        else:
            root = self.clock_roots[net]
        for visited in seen:
            self.clock_roots[visited] = root
        return root

    def launch(self, name):
        head = cell = name
        seen = {name}
        while True:
            net = next(iter(self.inputs[cell].values()))
            source = self.driver.get(net)
            if source is None:
                if cell == name:
                    self.netlist.fail_at(name, "hold cell %s sits on undriven net %s"
                                         % (plain(name), plain(net)))
                self.netlist.fail_at(cell, "hold cell %s is fed through buffers from undriven net %s"
                                     % (plain(name), plain(net)))
            if not self.passes(source[0]):
                return head, source
            cell = source[0]
            if cell in seen:
                self.netlist.fail_at(cell, "buffers and hold cells form a loop at %s" % plain(cell))
            seen.add(cell)
            if cell in self.hold:
                head = cell

    def captures(self, name):
        # the repeaters fed from one net form a tree, so every cell's loads past its buffers
        # are kept for the hold cells further up
        stack = [name]
        active = set()
        while stack:
            cell = stack[-1]
            if cell in self.ends:
                stack.pop()
                continue
            loads = [load for net in self.outputs[cell].values() for load in self.loads[net]]
            if cell not in active:
                active.add(cell)
                pending = [load for load, _ in loads if self.passes(load) and load not in self.ends]
                for load in pending:
                    if load in active:
                        self.netlist.fail_at(load, "buffers and hold cells form a loop at %s"
                                             % plain(load))
                if pending:
                    stack.extend(pending)
                    continue
            ends = []
            for load in loads:
                ends.extend(self.ends[load[0]] if self.passes(load[0]) else [load])
            self.ends[cell] = ends
            active.discard(cell)
            stack.pop()
        if not self.ends[name]:
            self.netlist.fail_at(name, "hold cell %s drives no load" % plain(name))
        return self.ends[name]

    def clock_of(self, name):
        return self.clock_root(self.inputs[name]["CLK"])

    def kind(self, source, ends):
        name, pin = source
        if any(load == PORT and base(end) == "scan_out" for load, end in ends) \
                or (name == PORT and base(pin) == "scan_in") \
                or any(self.is_flop(load) and end == "SI" for load, end in ends) \
                or (self.is_slice(name) and base(pin) == "scan_out") \
                or any(self.is_slice(load) and base(end) == "scan_in" for load, end in ends):
            return "scan", None
        if self.is_regfile(name) or any(self.is_regfile(load) for load, _ in ends):
            return "regfile", None
        if self.is_slice(name):
            bus = base(pin)
            if bus == "res_bus":
                return "slice_outputs", "res_bus"
            for prefix in ("rsp", "sts"):
                if bus.startswith(prefix + "_"):
                    return "slice_outputs", prefix
            return "slice_outputs", "other"
        if any(self.is_slice(load) for load, _ in ends):
            return "slice_inputs", None
        if name == PORT:
            return "input_ports", None
        if any(load == PORT for load, _ in ends):
            return "output_ports", None
        if not self.is_flop(name):
            return "registers", "logic"
        root = self.clock_of(name)
        if any(self.is_flop(load) and self.clock_of(load) != root for load, _ in ends):
            return "crossings", None
        if all(self.is_flop(load) for load, _ in ends):
            return "registers", "flops"
        return "registers", "logic"

    def leaf(self, source, ends):
        scan_loads = [load for load, end in ends if end == "SI" and self.is_flop(load)]
        if not self.is_flop(source[0]) or not scan_loads:
            return "other_end"
        leaf = self.inputs[source[0]]["CLK"]
        if all(self.inputs[load]["CLK"] == leaf for load in scan_loads):
            return "same_leaf"
        return "different_leaf"

    def module(self, ends):
        # most loads past a hold cell are the mux gates ahead of a flop, and the synthesized gates
        # carry no hierarchy, so the breakdown looks a few gates further for the capturing flops
        prefixes = Counter()
        loads = ends
        seen = set()
        for _ in range(MODULE_DEPTH):
            following = []
            for load, _ in loads:
                if load in seen or load == PORT:
                    continue
                seen.add(load)
                if self.is_flop(load):
                    name = plain(load)
                    prefixes[name.split(".")[0] if "." in name else TOP_MODULE] += 1
                elif not (self.is_slice(load) or self.is_regfile(load)):
                    for net in self.outputs[load].values():
                        following.extend(self.loads[net])
            if prefixes or not following:
                break
            loads = following
        if not prefixes:
            return NO_FLOP
        return min(prefixes, key=lambda prefix: (-prefixes[prefix], prefix))

    def account(self):
        counts = Counter()
        leaves = dict.fromkeys((key for key, _ in LEAVES), 0)
        leaf_cells = dict.fromkeys((key for key, _ in LEAVES), 0)
        modules = defaultdict(Counter)
        heads = {}
        self.ends = {}
        for name in sorted(self.hold):
            head, source = self.launch(name)
            ends = self.captures(name)
            kind, part = self.kind(source, ends)
            counts[kind] += 1
            column = kind if part is None else "%s.%s" % (kind, part)
            if part is not None:
                counts[column] += 1
            if kind in ("registers", "slice_outputs"):
                modules[self.module(ends)][kind if kind == "slice_outputs" else column] += 1
            if kind == "scan":
                leaf_cells[self.leaf(source, ends)] += 1
                if head == name:
                    heads[head] = source

        # a load tapped partway along a chain ends it for the cells before the tap only, so a
        # chain is counted once, from the hold cell nearest its launch, which sees every load
        for head, source in sorted(heads.items()):
            leaves[self.leaf(source, self.captures(head))] += 1

        classes = sum(counts[key] for key, _, _ in CLASSES)
        if classes != len(self.hold):
            self.netlist.fail_file("classes add up to %d, not the %d hold cells"
                                   % (classes, len(self.hold)))
        for key, label, parts in CLASSES:
            if parts and sum(counts["%s.%s" % (key, part)] for part, _ in parts) != counts[key]:
                self.netlist.fail_file("the rows under %s add up to %d, not %d" % (
                    label, sum(counts["%s.%s" % (key, part)] for part, _ in parts), counts[key]))
        if sum(leaf_cells.values()) != counts["scan"]:
            self.netlist.fail_file("scan leaves add up to %d cells, not the %d in the scan class"
                                   % (sum(leaf_cells.values()), counts["scan"]))
        for column, _ in MODULE_COLUMNS:
            if sum(row[column] for row in modules.values()) != counts[column]:
                self.netlist.fail_file("capturing modules add up to %d cells, not the %d in %s"
                                       % (sum(row[column] for row in modules.values()),
                                          counts[column], column))
        counts["total"] = len(self.hold)
        return counts, leaves, leaf_cells, modules


def rows():
    for key, label, parts in CLASSES:
        yield key, label
        for part, part_label in parts:
            yield "%s.%s" % (key, part), part_label


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", default="build/inr_slice/6_final.v", help="routed slice netlist")
    parser.add_argument("--top", default="build/inr_top/6_final.v", help="routed top netlist")
    parser.add_argument("--lef", nargs="+", default=None,
                        help="kit, register file and slice LEFs (default: the platform's lef/*.lef "
                             "and build/inr_slice/views/inr_slice.lef)")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--run", help="name of the run, for the caption")
    parser.add_argument("--csv", action="store_true", help="print level,class,count")
    parser.add_argument("--by-module", action="store_true",
                        help="break the spine's register to register and slice output rows down "
                             "by the capturing flop's first name component")
    args = parser.parse_args()
    if not args.csv and not args.run:
        parser.error("--run is needed for the table")

    lefs = args.lef or sorted(Path(args.platform, "lef").glob("*.lef")) + \
        [Path("build/inr_slice/views/inr_slice.lef")]
    for lef in lefs:
        if not Path(lef).is_file():
            sys.exit("no LEF %s" % lef)
    macros = read_lef(lefs)

    results = {}
    copies = 0
    try:
        for level, path in ((SLICE, args.slice), (LEVELS[1], args.top)):
            netlist = Netlist(path, macros)
            if netlist.module != level:
                netlist.fail_file("module is %s, not %s" % (netlist.module, level))
            results[level] = Level(netlist).account()
            if level == LEVELS[1]:
                copies = sum(1 for master, _, _ in netlist.instances.values() if master == SLICE)
    except NetlistError as error:
        sys.exit(str(error))
    if copies == 0:
        sys.exit("%s: no copy of %s" % (LEVELS[1], SLICE))

    if args.csv:
        print("level,class,count")
        for level, (counts, leaves, _, _) in results.items():
            for key in [key for key, _ in rows()] + ["total"]:
                print("%s,%s,%d" % (level, key, counts[key]))
            for key, _ in LEAVES:
                print("%s,scan_chains_%s,%d" % (level, key, leaves[key]))
        if args.by_module:
            modules = results[LEVELS[1]][3]
            for prefix in sorted(modules):
                for column, _ in MODULE_COLUMNS:
                    if modules[prefix][column]:
                        print("%s,%s by %s,%d" % (LEVELS[1], column, prefix, modules[prefix][column]))
        return

    slice_counts, slice_leaves, slice_cells, _ = results[SLICE]
    top_counts, top_leaves, top_cells, top_modules = results[LEVELS[1]]
    print(".. generated by flow/hold_report.py from %s" % args.run)
    print()
    print(".. list-table:: Hold buffers and delay cells by the ends of their chains (%s)" % args.run)
    print("   :header-rows: 1")
    print("   :widths: 46 14 14 13 13")
    print()
    print("   * - Chain ends")
    print("     - Slice")
    print("     - %d slices" % copies)
    print("     - Spine")
    print("     - Engine")
    for key, label in list(rows()) + [("total", "hold buffers and delay cells")]:
        one = slice_counts[key]
        spine = top_counts[key]
        print("   * - %s" % label)
        print("     - {:,}".format(one))
        print("     - {:,}".format(copies * one))
        print("     - {:,}".format(spine))
        print("     - {:,}".format(copies * one + spine))
    print()
    print(".. list-table:: Scan hold chains by clock leaf (%s)" % args.run)
    print("   :header-rows: 1")
    print("   :widths: 46 27 27")
    print()
    print("   * - Chain ends")
    print("     - Slice chains (cells)")
    print("     - Spine chains (cells)")
    for key, label in LEAVES:
        print("   * - %s" % label)
        print("     - {:,} ({:,})".format(slice_leaves[key], slice_cells[key]))
        print("     - {:,} ({:,})".format(top_leaves[key], top_cells[key]))
    if args.by_module:
        print_modules(top_modules, args.run)


def print_modules(modules, run):
    columns = [column for column, _ in MODULE_COLUMNS]
    ranked = sorted(modules, key=lambda prefix: (-sum(modules[prefix].values()), prefix))
    rest = Counter()
    for prefix in ranked[MODULE_ROWS:]:
        rest.update(modules[prefix])
    table = [(prefix if prefix in (TOP_MODULE, NO_FLOP) else "``%s``" % prefix, modules[prefix])
             for prefix in ranked[:MODULE_ROWS]]
    if rest:
        table.append(("%d other prefixes" % (len(ranked) - MODULE_ROWS), rest))
    total = Counter()
    for row in modules.values():
        total.update(row)
    table.append(("all spine hold cells in these rows", total))

    print()
    print(".. list-table:: Spine hold cells by the capturing flop's module (%s)" % run)
    print("   :header-rows: 1")
    print("   :widths: 40 15 15 15 15")
    print()
    print("   * - Capturing flop")
    for _, label in MODULE_COLUMNS:
        print("     - %s" % label)
    print("     - Total")
    for label, row in table:
        print("   * - %s" % label)
        for column in columns:
            print("     - {:,}".format(row[column]))
        print("     - {:,}".format(sum(row[column] for column in columns)))


if __name__ == "__main__":
    main()
