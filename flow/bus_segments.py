#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

BUSES = [
    ("in0", "Broadcast bus 0 (``in0_*``)"),
    ("in1", "Broadcast bus 1 (``in1_*``)"),
    ("ctl", "Control and core reset (``ctl_*``, ``rst_n``)"),
    ("res", "Result bus (``res_*``, ``ctl_res_free``)"),
    ("rsp", "Response returns (``rsp_*``)"),
    ("sts", "Status (``sts_*``)"),
]
READINGS = {
    "none": "placed netlists without parasitics and with ideal clocks, a development reading "
            "that the routed run replaces",
    "estimated": "placed netlists with each level's placement estimate as SPEF and ideal clocks, "
                 "a development reading that the routed run replaces",
    "extracted": "routed netlists with extracted SPEF and propagated clocks",
}
REPEATER = re.compile(r"^(BUF|INV|HB)")
INVERTER = re.compile(r"^INV")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|TIE|fakeregfile|inr_slice)")
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "H", "L", "GCLK"}
STATIONS = [
    ("launch registers, bus 0", r"^u_dispatch\.(g_bus\[0\]|release_launch)"),
    ("launch registers, bus 1", r"^u_dispatch\.g_bus\[1\]"),
    ("E1", r"^u_east1\."),
    ("E2", r"^u_east2\."),
    ("W2", r"^u_west2\."),
    ("W1", r"^u_west1\."),
    ("pair 0 status at the head", r"^head_(waiting|idle_request)"),
]
PIN_GROUPS = [
    ("``in0_bus``", ["in0_bus*"]),
    ("``in1_bus``", ["in1_bus*"]),
    ("``ctl_*``", ["ctl_*"]),
    ("``rst_n``", ["rst_n"]),
    ("``rsp_*``", ["rsp_*"]),
    ("``res_bus``", ["res_bus*"]),
    ("``sts_*``", ["sts_*"]),
]
LABELS = {"head": "head", "e1": "E1", "e2": "E2", "w1": "W1", "w2": "W2", "pairs23": "pairs 2 and 3"}
HEADER_KEYS = ["check", "mode", "corner", "parasitics", "clocks", "top_netlist", "slice_netlist",
               "top_spef", "slice_spef"]
SEGMENT_KEYS = ["bus", "slack_ps", "from", "to"]


def fail(message):
    raise SystemExit("%s: %s" % (os.path.basename(sys.argv[0]), message))


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error.strerror))


def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def expected_segments():
    # the segments that flow/flat_timing.tcl times, with their buses
    names = {}
    for bus in ("in0", "in1", "ctl"):
        for ends in ("head_pair0", "head_e1", "e1_pair1", "e1_e2", "e2_pair2", "e2_pair3"):
            names["%s_%s" % (bus, ends)] = bus
    for name in ("reset_head_pair0", "reset_e1_pair1", "reset_e2_pairs23"):
        names[name] = "ctl"
    for name in ("res_pair3_w2", "res_pair2_w2", "res_free_pairs23", "res_w2_w1", "res_pair1_w1",
                 "res_free_pair1", "res_w1_head", "res_pair0_head", "res_free_pair0"):
        names[name] = "res"
    for number in range(8):
        names["rsp_slice%d_%s" % (number, ("head", "w1", "w2", "w2")[number % 4])] = "rsp"
    for name in ("rsp_w2_w1", "rsp_w1_head"):
        names[name] = "rsp"
    for name in ("sts_pairs23_w2", "sts_w2_w1", "sts_pair1_w1", "sts_w1_head", "sts_pair0_head"):
        names[name] = "sts"
    return names


def label(token):
    if token in LABELS:
        return LABELS[token]
    match = re.fullmatch(r"(pair|slice)(\d)", token)
    if match:
        return "%s %s" % match.groups()
    return token


def ends_of(name):
    parts = name.split("_")[1:]
    if name.startswith("reset_"):
        return "core reset, %s" % label(parts[0]), label(parts[1])
    if parts[0] == "free":
        return "result bus", "``ctl_res_free``, %s" % label(parts[1])
    return label(parts[0]), label(parts[1])


def read_segments(path):
    header = {}
    segments = {}
    order = []
    expected = expected_segments()
    for number, line in enumerate(open_input(path), 1):
        fields = line.split()
        if not fields:
            continue
        where = "%s line %d" % (path, number)
        if fields[0] == "segment" and len(fields) > 2 and all("=" in field for field in fields[2:]):
            values = dict(field.split("=", 1) for field in fields[2:])
            name = fields[1]
            if sorted(values) != sorted(SEGMENT_KEYS):
                fail("%s: segment %s has the fields %s, not %s"
                     % (where, name, " ".join(values), " ".join(SEGMENT_KEYS)))
            if name not in expected or expected[name] != values["bus"]:
                fail("%s: segment %s on bus %s is not in the bus plan" % (where, name, values["bus"]))
            if name in segments:
                fail("%s: segment %s is given twice" % (where, name))
            if values["slack_ps"] != "none" and not is_number(values["slack_ps"]):
                fail("%s: segment %s has the slack '%s'" % (where, name, values["slack_ps"]))
            segments[name] = values
            order.append(name)
        elif fields[0] == "path" and len(fields) == 4 and fields[1] in segments:
            segments[fields[1]]["start"] = fields[2]
            segments[fields[1]]["end"] = fields[3]
        elif len(fields) == 2 and fields[0] in HEADER_KEYS:
            header[fields[0]] = fields[1]
        else:
            fail("%s cannot be read: %s" % (where, line.strip()))

    missing = [key for key in HEADER_KEYS[:7] if key not in header]
    if missing:
        fail("%s has no %s line" % (path, ", ".join(missing)))
    missing = [name for name in expected if name not in segments]
    if missing:
        fail("%s has no slack line for the segments %s" % (path, ", ".join(missing)))
    return header, segments, order


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    scale = 1000.0
    places = {}
    in_components = False
    statement = ""
    for line in open_input(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            statement = (statement + " " + line.strip()).strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                fail("%s: component not placed or not read: %s" % (path, statement))
            name, master, x, y, orient = match.groups()
            places[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)
            statement = ""
    else:
        fail("%s has no complete COMPONENTS section" % path)
    return places


def check_slices(path, names):
    missing = [slice_name(number) for number in range(8) if slice_name(number) not in names]
    if missing:
        fail("%s: the slice instances %s are missing" % (path, ", ".join(missing)))


def read_lef(path, macro):
    pins = {}
    outputs = set()
    height = None
    inside = False
    pin = None
    for line in open_input(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            inside = fields[1] == macro
        elif not inside:
            continue
        elif fields[0] == "SIZE":
            height = float(fields[3])
        elif fields[0] == "PIN":
            pin = fields[1]
        elif fields[0] == "DIRECTION" and pin is not None and fields[1] == "OUTPUT":
            outputs.add(pin)
        elif fields[0] == "RECT" and pin is not None and pin not in pins:
            x1, y1, x2, y2 = map(float, fields[1:5])
            pins[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
        elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
            pin = None
    if height is None or not pins:
        fail("%s has no macro %s with a size and pins" % (path, macro))
    return pins, outputs, height


def read_netlist(path):
    text = open_input(path).read()
    modules = text.split("endmodule")
    top = modules[0]
    instances = {}
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    for match in instance.finditer(top):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin, index)] = bit
            else:
                pins[pin] = net.strip()
        instances[name.strip().lstrip("\\")] = (cell, pins)
    return instances


def connectivity(instances, slice_outputs):
    driver = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if cell == "inr_slice":
                output = pin in slice_outputs
            else:
                output = base in OUTPUT_PINS or base.startswith("rdata_out")
            if output:
                driver[net] = name
            else:
                loads.setdefault(net, []).append(name)
    return driver, loads


def is_logic(cell):
    return not SEQUENTIAL.match(cell)


def parse_end(description):
    if description == "any":
        return ("any",)
    kind, rest = description.split(":", 1)
    if kind == "cells":
        return ("cells", re.compile(rest))
    numbers, globs = rest.split(":", 1)
    return ("slices", [int(number) for number in numbers.split(",")], globs.split(","))


def slice_name(number):
    return "g_slice[%d].u_slice" % number


def centroid(points):
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def slice_pin_points(places, lef_pins, height, number, globs):
    master, x, y, orient = places[slice_name(number)]
    points = []
    for pin, (px, py) in lef_pins.items():
        if any(fnmatch.fnmatchcase(pin, glob) for glob in globs):
            points.append((x + px, y + height - py) if orient in ("MX", "FS") else (x + px, y + py))
    return points


def end_points(end, places, lef_pins, height, names):
    if end[0] == "any":
        return []
    if end[0] == "cells":
        points = [(places[name][1], places[name][2]) for name in names if end[1].search(name)]
        return [centroid(points)] if points else []
    return [centroid(slice_pin_points(places, lef_pins, height, number, end[2])) for number in end[1]]


def middle_share(values):
    values = sorted(values)
    cut = len(values) // 20
    return values[cut:len(values) - cut]


def length(source, target):
    pairs = [(a, b) for a in source for b in target if a and b]
    if not pairs:
        return None
    return max(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in pairs)


def output_nets(instances, name, slice_outputs):
    cell, pins = instances[name]
    if cell == "inr_slice":
        return [net for pin, net in pins.items() if pin in slice_outputs]
    return [net for pin, net in pins.items() if pin.split("[")[0] in OUTPUT_PINS]


def input_nets(instances, name):
    cell, pins = instances[name]
    return [net for pin, net in pins.items() if pin.split("[")[0] not in OUTPUT_PINS]


def cone(end_from, end_to, instances, driver, loads, slice_outputs):
    # the logic on any path between the ends: the logic reached forward from
    # the near end, met with the logic reached back from the far end;
    # sequential cells and the slices end both searches. Returns the cells
    # with the nets that leave the near end and the nets that enter the far end.
    if end_to[0] == "slices":
        targets = []
        for number in end_to[1]:
            cell, pins = instances[slice_name(number)]
            targets += [net for pin, net in pins.items() if any(fnmatch.fnmatchcase(pin, glob) for glob in end_to[2])]
    else:
        targets = []
        for name, (cell, pins) in instances.items():
            if not is_logic(cell) and cell != "inr_slice" and end_to[1].search(name):
                targets += [net for pin, net in pins.items()
                            if pin.split("[")[0] not in OUTPUT_PINS and pin not in ("CLK", "SI", "SE")]
    backward = set()
    nets = list(targets)
    while nets:
        name = driver.get(nets.pop())
        if name is None or name in backward or not is_logic(instances[name][0]):
            continue
        backward.add(name)
        nets += input_nets(instances, name)
    if end_from[0] == "any":
        return backward, None, set(targets)
    if end_from[0] == "slices":
        sources = [slice_name(number) for number in end_from[1]]
        nets = []
        for name in sources:
            cell, pins = instances[name]
            nets += [net for pin, net in pins.items() if any(fnmatch.fnmatchcase(pin, glob) for glob in end_from[2])]
    else:
        nets = []
        for name, (cell, pins) in instances.items():
            if not is_logic(cell) and cell != "inr_slice" and end_from[1].search(name):
                nets += output_nets(instances, name, slice_outputs)
    sources = set(nets)
    forward = set()
    while nets:
        for name in loads.get(nets.pop(), []):
            if name in forward or name not in backward:
                continue
            forward.add(name)
            nets += output_nets(instances, name, slice_outputs)
    return forward, sources, set(targets)


def repeaters(end_from, end_to, instances, driver, loads, slice_outputs):
    cells = cone(end_from, end_to, instances, driver, loads, slice_outputs)[0]
    return {name for name in cells if REPEATER.match(instances[name][0])}


def slack_text(values):
    if values is None:
        return "not run"
    slack = values.get("slack_ps", "none")
    return "no path" if slack == "none" else slack


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--shift-slow", help="setup run of the shift mode")
    parser.add_argument("--shift-fast", help="hold run of the shift mode")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    slow_header, slow, order = read_segments(arguments.slow)
    fast_header, fast, _ = read_segments(arguments.fast)
    if slow_header.get("check") != "setup" or fast_header.get("check") != "hold":
        raise SystemExit("bus_segments.py: --slow must hold a setup run and --fast a hold run")
    reading = slow_header.get("parasitics")
    if fast_header.get("parasitics") != reading or fast_header.get("mode") != slow_header.get("mode"):
        raise SystemExit("bus_segments.py: the two runs differ in reading or mode")

    shift_slow, shift_fast = {}, {}
    if bool(arguments.shift_slow) != bool(arguments.shift_fast):
        fail("--shift-slow and --shift-fast are given together or not at all")
    if arguments.shift_slow:
        shift_slow_header, shift_slow, _ = read_segments(arguments.shift_slow)
        shift_fast_header, shift_fast, _ = read_segments(arguments.shift_fast)
        for header, check in ((shift_slow_header, "setup"), (shift_fast_header, "hold")):
            if header.get("mode") != "shift" or header.get("check") != check or header.get("parasitics") != reading:
                raise SystemExit("bus_segments.py: the shift runs must be shift setup and hold of the same reading")

    places = read_def(arguments.def_path)
    lef_pins, slice_outputs, height = read_lef(arguments.lef, "inr_slice")
    instances = read_netlist(arguments.netlist)
    check_slices(arguments.def_path, {name for name, place in places.items() if place[0] == "inr_slice"})
    check_slices(arguments.netlist, {name for name, (cell, pins) in instances.items() if cell == "inr_slice"})
    driver, loads = connectivity(instances, slice_outputs)
    names = [name for name, place in places.items() if place[0] != "inr_slice"]

    inputs = [slow_header.get(key) for key in ("top_netlist", "slice_netlist", "top_spef", "slice_spef")]
    lines = [
        ".. Generated by flow/bus_segments.py (make bus-segments) from the flat timing run of",
        "   mode %s%s, setup at the %s corner and hold at the %s corner, parasitics %s, clocks %s,"
        % (slow_header.get("mode"), " and shift" if shift_slow else "", slow_header.get("corner"),
           fast_header.get("corner"), reading, slow_header.get("clocks")),
        "   on %s; lengths from %s and repeaters from %s."
        % (", ".join(name for name in inputs if name), arguments.def_path.split("/")[-1],
           arguments.netlist.split("/")[-1]),
        "   Edits are lost when it runs again.",
        "",
    ]
    lines += [
        ".. list-table:: Placed stations and launch registers (x and y span the middle 90% of each group)",
        "   :header-rows: 1",
        "   :widths: 40 15 15 15 15",
        "",
        "   * - Registers",
        "     - Count",
        "     - x (um)",
        "     - y (um)",
        "     - Centre (um)",
    ]
    for title, pattern in STATIONS:
        rule = re.compile(pattern)
        points = [(place[1], place[2]) for name, place in places.items()
                  if rule.search(name) and SEQUENTIAL.match(place[0])]
        if not points:
            fail("%s has no placed registers of %s" % (arguments.def_path, title))
        xs = middle_share(point[0] for point in points)
        ys = middle_share(point[1] for point in points)
        lines += [
            "   * - %s" % title,
            "     - %d" % len(points),
            "     - %.1f to %.1f" % (xs[0], xs[-1]),
            "     - %.1f to %.1f" % (ys[0], ys[-1]),
            "     - %.1f, %.1f" % centroid(points),
        ]
    lines += [
        "",
        ".. list-table:: Pin groups on the slice's channel edge, from its west corner",
        "   :header-rows: 1",
        "   :widths: 40 20 40",
        "",
        "   * - Pins",
        "     - Count",
        "     - Along the edge (um)",
    ]
    for title, globs in PIN_GROUPS:
        xs = [x for pin, (x, y) in lef_pins.items() if any(fnmatch.fnmatchcase(pin, glob) for glob in globs)]
        if not xs:
            fail("%s has no %s pins" % (arguments.lef, title.strip("`")))
        lines += ["   * - %s" % title, "     - %d" % len(xs), "     - %.1f to %.1f" % (min(xs), max(xs))]
    found = {}
    def inverters(cells):
        return sum(1 for cell in cells if INVERTER.match(instances[cell][0]))

    for name in order:
        found[name] = repeaters(parse_end(slow[name]["from"]), parse_end(slow[name]["to"]),
                                instances, driver, loads, slice_outputs)
    lines += ["", ".. segments", ""]
    for bus, title in BUSES:
        rows = [name for name in order if slow[name]["bus"] == bus]
        if not rows:
            continue
        lines += [
            ".. list-table:: %s, worst flat slack from %s" % (title, READINGS.get(reading, reading)),
            "   :header-rows: 1",
            "   :widths: %s" % ("16 18 10 12 11 11 11 11" if shift_slow else "22 22 14 14 14 14"),
            "",
            "   * - From",
            "     - To",
            "     - Length (um)",
            "     - Buffers / inverters",
        ]
        if shift_slow:
            lines += [
                "     - Setup, SS, func (ps)",
                "     - Setup, SS, shift (ps)",
                "     - Hold, FF, func (ps)",
                "     - Hold, FF, shift (ps)",
            ]
        else:
            lines += ["     - Setup, SS (ps)", "     - Hold, FF (ps)"]
        for name in rows:
            start = parse_end(slow[name]["from"])
            end = parse_end(slow[name]["to"])
            source, target = ends_of(name)
            distance = length(end_points(start, places, lef_pins, height, names),
                              end_points(end, places, lef_pins, height, names))
            lines += [
                "   * - %s" % source,
                "     - %s" % target,
                "     - %s" % ("%.0f" % distance if distance is not None else "within the pair"),
                "     - %d / %d" % (len(found[name]) - inverters(found[name]), inverters(found[name])),
                "     - %s" % slack_text(slow.get(name)),
            ]
            if shift_slow:
                lines.append("     - %s" % slack_text(shift_slow.get(name)))
            lines.append("     - %s" % slack_text(fast.get(name)))
            if shift_slow:
                lines.append("     - %s" % slack_text(shift_fast.get(name)))
        lines.append("")
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
