#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bus_segments import (COMPONENT, OUTPUT_PINS, check_slices, cone, connectivity, fail,  # noqa: E402
                          open_input, parse_end, read_lef, read_segments, unescape)

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
GROUPS = [
    ("in0", "Broadcast bus 0 (``in0_bus``)"),
    ("in1", "Broadcast bus 1 (``in1_bus``)"),
    ("ctl", "Control, stop and grant (``ctl_timeout``, ``ctl_scan_enable``, ``ctl_res_stop``, ``ctl_abort_grant``)"),
    ("rst", "Core reset to the slices (``rst_n``)"),
    ("res", "Result bus (``res_bus``, ``ctl_res_free``)"),
    ("rsp", "Response returns (``rsp_valid``, ``rsp_record``)"),
    ("sts", "Status (``sts_result_waiting``, ``sts_idle_request``)"),
    ("scan_en", "Scan enable (``scan_en``, from its port)"),
]
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")

# M7 track n at 0.016 + 0.064 n um; every third track is the chip's
M7_OFFSET, M7_PITCH, M7_EVERY = 0.016, 0.064, 3

# a top-level wire that ends on a slice pin reaches this far into the
# slice's outline from its channel edge (the pins are 0.037 um deep)
PIN_BAND = 0.2

# lines of flow/check_tracks.py, with the exit status that make adds
TRACKS_LINE = re.compile(r"^(pass  |FAIL  |note  |      |reserved tracks: (PASS|FAIL)$|exit \d+$"
                         r"|M7 shapes +count +too close$|[a-z ]+? +\d+ +\d+$)")


def group_of(segment, bus):
    return "rst" if segment.startswith("reset_") else bus


def read_layout(path):
    scale = 1000.0
    die = None
    places = {}
    ports = {}
    pins = {}
    nets = {}
    section = None
    statement = []
    component = ""
    read = set()
    ended = False
    for line in open_input(path):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[0] / scale, numbers[1] / scale, numbers[2] / scale, numbers[3] / scale)
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("NETS "):
                section = "nets"
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END DESIGN"):
                ended = True
            continue
        if line.startswith("END "):
            if statement or component:
                fail("%s: %s ends inside a statement" % (path, section.upper()))
            read.add(section)
            section = None
            continue
        if section == "components":
            component = (component + " " + line.strip()).strip()
            if not component.endswith(";"):
                continue
            match = COMPONENT.match(component)
            if not match:
                fail("%s: component not placed or not read: %s" % (path, component))
            name, master, x, y, orient = match.groups()
            places[unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)
            component = ""
            continue
        statement += line.split()
        if statement and statement[-1] == ";" and statement[0] != "-":
            fail("%s: %s statement not read: %s" % (path, section.upper(), " ".join(statement)))
        if statement and statement[-1] == ";" and section == "pins":
            pins[statement[1]] = pin_record(statement, scale)
            if None in pins[statement[1]].values():
                fail("%s: pin %s has no direction, layer or placement" % (path, statement[1]))
            statement = []
        elif statement and statement[-1] == ";":
            name, record = net_record(statement, scale)
            nets[name] = record
            for instance, pin in record["pins"]:
                if instance == "PIN":
                    ports[pin] = name
            statement = []
    if die is None:
        raise SystemExit("bus_routes.py: %s has no DIEAREA" % path)
    missing = [name.upper() for name in ("components", "pins", "nets") if name not in read]
    if missing or not ended:
        fail("%s has no complete %s" % (path, ", ".join(missing) or "END DESIGN"))
    return die, places, ports, pins, nets


def pin_record(tokens, scale):
    direction = tokens[tokens.index("DIRECTION") + 1].lower() if "DIRECTION" in tokens else None
    record = {"direction": direction, "layer": None, "place": None}
    for i, word in enumerate(tokens):
        if word == "LAYER" and record["layer"] is None:
            record["layer"] = tokens[i + 1]
        elif word in ("PLACED", "FIXED"):
            record["place"] = (int(tokens[i + 2]) / scale, int(tokens[i + 3]) / scale)
    return record


def net_record(tokens, scale):
    name = unescape(tokens[1])
    pins = []
    wires = []
    use = "SIGNAL"
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        pins.append((unescape(tokens[i + 1]), tokens[i + 2]))
        i += 4
    layer = None
    previous = None
    while i < len(tokens):
        word = tokens[i]
        if word == "USE":
            use = tokens[i + 1]
            i += 2
        elif word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[i + 1]
            previous = None
            i += 2
        elif word == "(" and layer is not None:
            x = tokens[i + 1]
            y = tokens[i + 2]
            j = i + 3
            while tokens[j] != ")":
                j += 1
            point = (previous[0] if x == "*" else int(x) / scale, previous[1] if y == "*" else int(y) / scale)
            if previous is not None and point != previous:
                wires.append((layer, previous, point))
            previous = point
            i = j + 1
        elif word == "RECT":
            i += 6
        elif word in ("VIRTUAL", "MASK", "STYLE", "TAPERRULE", "SHAPE"):
            if word == "VIRTUAL":
                previous = (int(tokens[i + 2]) / scale, int(tokens[i + 3]) / scale)
                i += 5
            else:
                i += 2
        else:
            i += 1
    return name, {"pins": pins, "wires": wires, "use": use}


def netlist_from_layout(nets):
    instances = {}
    for name, record in nets.items():
        for instance, pin in record["pins"]:
            if instance == "PIN":
                continue
            instances.setdefault(instance, [None, {}])[1][pin] = name
    return instances


def wire_length(start, end):
    return abs(start[0] - end[0]) + abs(start[1] - end[1])


def slice_areas(places, width, height):
    areas = []
    for name, (master, x, y, orient) in sorted(places.items()):
        if master != "inr_slice":
            continue
        # the pin edge faces the channel: the bottom edge of an upright slice,
        # the top edge of a flipped one
        if orient in ("FS", "MX", "S"):
            area = (x, y, x + width, y + height - PIN_BAND)
        else:
            area = (x, y + PIN_BAND, x + width, y + height)
        areas.append((name, area))
    return areas


def inside(start, end, area):
    x1, y1, x2, y2 = area
    if start[1] == end[1]:
        if not y1 < start[1] < y2:
            return 0.0
        low, high = sorted((start[0], end[0]))
        return max(0.0, min(high, x2) - max(low, x1))
    if start[0] == end[0]:
        if not x1 < start[0] < x2:
            return 0.0
        low, high = sorted((start[1], end[1]))
        return max(0.0, min(high, y2) - max(low, y1))
    return 0.0


def forward_tree(net, instances, loads):
    # the port's net and every net behind the buffers and inverters it feeds
    found = {net}
    nets = [net]
    while nets:
        for name in loads.get(nets.pop(), []):
            cell, pins = instances[name]
            if not (BUFFER.match(cell) or INVERTER.match(cell)):
                continue
            for pin, out in pins.items():
                if pin.split("[")[0] in OUTPUT_PINS and out not in found:
                    found.add(out)
                    nets.append(out)
    return found


def port_of(net, nets, instances, driver, loads):
    # the top-level port that a net reaches through buffers and inverters
    seen = set()
    todo = [net]
    while todo:
        name = todo.pop()
        if name in seen or len(seen) > 50:
            continue
        seen.add(name)
        for instance, pin in nets[name]["pins"]:
            if instance == "PIN":
                return re.sub(r"\[\d+\]$", "", pin)
        cells = [driver.get(name)] + loads.get(name, [])
        for cell in cells:
            if cell is None or not (BUFFER.match(instances[cell][0]) or INVERTER.match(instances[cell][0])):
                continue
            todo += [out for pin, out in instances[cell][1].items()]
    return None


def edge_of(place, die):
    x, y = place
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def pin_table(pins, die):
    groups = {}
    for name, record in pins.items():
        base = re.sub(r"\[\d+\]$", "", name)
        edge = edge_of(record["place"], die)
        along = record["place"][1] if edge in ("west", "east") else record["place"][0]
        entry = groups.setdefault((base, edge), {"count": 0, "layers": set(), "along": [], "direction": set()})
        entry["count"] += 1
        entry["layers"].add(record["layer"])
        entry["along"].append(along)
        entry["direction"].add(record["direction"])
    order = {"west": 0, "north": 1, "south": 2, "east": 3}
    lines = [
        ".. list-table:: Pins of ``inr_top`` by edge, with their span along it (x from the west edge, y from the south edge)",
        "   :header-rows: 1",
        "   :widths: 28 10 10 10 10 32",
        "",
        "   * - Port",
        "     - Pins",
        "     - Dir",
        "     - Edge",
        "     - Layer",
        "     - Span (um)",
    ]
    for (base, edge), entry in sorted(groups.items(), key=lambda item: (order[item[0][1]], min(item[1]["along"]))):
        axis = "y" if edge in ("west", "east") else "x"
        lines += [
            "   * - ``%s``" % base,
            "     - %d" % entry["count"],
            "     - %s" % ", ".join(sorted(entry["direction"])),
            "     - %s" % edge,
            "     - %s" % ", ".join(sorted(entry["layers"])),
            "     - %s %.2f to %.2f" % (axis, min(entry["along"]), max(entry["along"])),
        ]
    lines.append("")
    return lines


def tracks_summary(path):
    if path is None:
        return ["the reserved-track check did not run"]
    read = [line.rstrip() for line in open_input(path) if line.strip()]
    for line in read:
        if not TRACKS_LINE.match(line):
            fail("%s cannot be read: %s" % (path, line))
    if not any(line.startswith("reserved tracks: ") for line in read):
        fail("%s has no verdict line of the reserved-track check" % path)
    if not re.fullmatch(r"exit \d+", read[-1]):
        fail("%s does not end with the check's exit status" % path)
    return [line for line in read if line.startswith(("pass", "FAIL", "note", "reserved tracks", "exit", "      "))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the slice's abstract")
    parser.add_argument("--segments", required=True, help="segment ends of a flat timing run")
    parser.add_argument("--tracks-log", help="output of flow/check_tracks.py on the same DEF")
    parser.add_argument("--output", required=True)
    parser.add_argument("--pins-output", required=True)
    arguments = parser.parse_args()

    die, places, ports, pins, nets = read_layout(arguments.def_path)
    _, slice_outputs, height = read_lef(arguments.lef, "inr_slice")
    width = None
    for line in open_input(arguments.lef):
        fields = line.split()
        if fields[:1] == ["SIZE"]:
            width = float(fields[1])
            break
    check_slices(arguments.def_path, {name for name, place in places.items() if place[0] == "inr_slice"})
    instances = netlist_from_layout(nets)
    for name in instances:
        if name not in places:
            raise SystemExit("bus_routes.py: %s is connected but not placed" % name)
        instances[name][0] = places[name][0]
    instances = {name: tuple(value) for name, value in instances.items()}
    check_slices("nets of " + arguments.def_path,
                 {name for name, (cell, pins) in instances.items() if cell == "inr_slice"})
    driver, loads = connectivity(instances, slice_outputs)
    _, segments, order = read_segments(arguments.segments)

    # nets of each bus: every net that leaves a segment's near end or a cell
    # between its ends, and enters such a cell or the far end
    members = {group: set() for group, _ in GROUPS}
    cells = {group: set() for group, _ in GROUPS}
    segment_nets = {}
    for segment in order:
        values = segments[segment]
        group = group_of(segment, values["bus"])
        between, sources, targets = cone(parse_end(values["from"]), parse_end(values["to"]),
                                         instances, driver, loads, slice_outputs)
        cells[group] |= between
        found = set()
        for net in list(targets) + [out for name in between for pin, out in instances[name][1].items()
                                    if pin.split("[")[0] in OUTPUT_PINS]:
            source = driver.get(net)
            if sources is None or net in sources or source in between:
                if net in targets or any(load in between for load in loads.get(net, [])):
                    found.add(net)
        if sources is None:
            for name in between:
                found |= {net for pin, net in instances[name][1].items()
                          if pin.split("[")[0] not in OUTPUT_PINS and net in driver}
        members[group] |= found
        segment_nets[segment] = found
    if "scan_en" not in ports:
        raise SystemExit("bus_routes.py: the layout has no scan_en port")
    members["scan_en"] = forward_tree(ports["scan_en"], instances, loads)
    cells["scan_en"] = {driver[net] for net in members["scan_en"] if net in driver}
    segment_nets["scan_en"] = members["scan_en"]

    # every segment of the plan, and the scan enable, must have routed wire
    routed = {name for name, record in nets.items()
              if record["use"] not in ("POWER", "GROUND") and any(wire[0] in LAYERS for wire in record["wires"])}
    unrouted = [segment for segment, found in segment_nets.items() if not found & routed]
    if unrouted:
        fail("%s has no routed wire on the segments %s" % (arguments.def_path, ", ".join(unrouted)))
    owner = {}
    for group, _ in GROUPS:
        for net in members[group]:
            owner.setdefault(net, group)

    # lengths by layer, and wire over the slices beyond their pin band
    areas = slice_areas(places, width, height)
    lengths = {group: dict.fromkeys(LAYERS, 0.0) for group, _ in GROUPS}
    over = []
    m7_tracks = set()
    m7_length = 0.0
    m7_over = 0.0
    off_track = 0
    for name, record in nets.items():
        if record["use"] in ("POWER", "GROUND"):
            continue
        group = owner.get(name)
        for layer, start, end in record["wires"]:
            length = wire_length(start, end)
            if group is not None and layer in lengths[group]:
                lengths[group][layer] += length
            for slice_name, area in areas:
                covered = inside(start, end, area)
                if covered > 0:
                    over.append((name, group, layer, slice_name, covered))
                    if layer == "M7":
                        m7_over += covered
            if layer == "M7":
                m7_length += length
                if start[0] == end[0]:
                    index = (start[0] - M7_OFFSET) / M7_PITCH
                    if abs(index - round(index)) > 1e-3:
                        off_track += 1
                    m7_tracks.add(round(index))

    track_count = int((die[2] - die[0] - M7_OFFSET) / M7_PITCH) + 1
    allowed = sum(1 for n in range(track_count) if n % M7_EVERY)
    on_chip_tracks = sorted(n for n in m7_tracks if n % M7_EVERY == 0)

    lines = [
        ".. Generated by flow/bus_routes.py (make release-docs) from %s, %s and the segment ends of"
        % (os.path.basename(arguments.def_path), os.path.basename(arguments.lef)),
        "   %s; reserved tracks from %s." % (os.path.basename(arguments.segments),
                                            os.path.basename(arguments.tracks_log or "no log")),
        "   Edits are lost when it runs again.",
        "",
        ".. layers",
        "",
        ".. list-table:: Routed wire of each bus by layer (um), with its nets and repeaters",
        "   :header-rows: 1",
        "   :widths: 30 7 7 7 %s" % " ".join(["7"] * (len(LAYERS) + 1)),
        "",
        "   * - Bus",
        "     - Nets",
        "     - Buffers",
        "     - Inverters",
    ] + ["     - %s" % layer for layer in LAYERS] + ["     - Total"]
    for group, title in GROUPS:
        buffers = sum(1 for name in cells[group] if BUFFER.match(instances[name][0]))
        inverters = sum(1 for name in cells[group] if INVERTER.match(instances[name][0]))
        lines += [
            "   * - %s" % title,
            "     - %d" % len(members[group]),
            "     - %d" % buffers,
            "     - %d" % inverters,
        ] + ["     - %.0f" % lengths[group][layer] for layer in LAYERS] + [
            "     - %.0f" % sum(lengths[group].values())]
    lines += ["", ".. feedthroughs", ""]
    by_group = {}
    for name, group, layer, slice_name, covered in over:
        if group is None:
            port = port_of(name, nets, instances, driver, loads)
            group = "port ``%s``" % port if port else "spine logic"
        key = (group, layer)
        total, names = by_group.get(key, (0.0, set()))
        by_group[key] = (total + covered, names | {name})
    if not over:
        lines += [
            "No signal wire of the top lies over a slice: %d routed nets were read, and none has a wire"
            % len(nets),
            "inside a slice's outline beyond the %.1f um band at its pin edge, on any layer." % PIN_BAND,
            "",
        ]
    else:
        lines += [
            ".. list-table:: Top-level signal wire over the slices, beyond the %.1f um band at the pin edge"
            % PIN_BAND,
            "   :header-rows: 1",
            "   :widths: 30 15 15 40",
            "",
            "   * - Bus",
            "     - Layer",
            "     - Length (um)",
            "     - Nets",
        ]
        for (group, layer), (total, names) in sorted(by_group.items()):
            shown = sorted(names)[:4]
            lines += [
                "   * - %s" % group,
                "     - %s" % layer,
                "     - %.1f" % total,
                "     - %d: %s%s" % (len(names), ", ".join("``%s``" % name for name in shown),
                                     ", ..." if len(names) > len(shown) else ""),
            ]
        lines.append("")
    lines += [
        ".. m7",
        "",
        ".. list-table:: M7 use by the top's signal wires",
        "   :header-rows: 1",
        "   :widths: 70 30",
        "",
        "   * - Figure",
        "     - Value",
        "   * - M7 tracks across the die",
        "     - %d" % track_count,
        "   * - tracks that the top may use (two in three)",
        "     - %d" % allowed,
        "   * - tracks that carry a signal wire of the top",
        "     - %d" % len(m7_tracks),
        "   * - of these, tracks of the chip",
        "     - %d" % len(on_chip_tracks),
        "   * - vertical M7 wires off the track grid",
        "     - %d" % off_track,
        "   * - M7 signal wire, all (um)",
        "     - %.1f" % m7_length,
        "   * - M7 signal wire over the slices (um)",
        "     - %.1f" % m7_over,
        "",
        "The reserved-track check on the same DEF printed:",
        "",
        "::",
        "",
    ] + ["    %s" % line for line in tracks_summary(arguments.tracks_log)] + [""]
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines))
    with open(arguments.pins_output, "w") as out:
        out.write("\n".join([
            ".. Generated by flow/bus_routes.py (make release-docs) from the PINS of %s."
            % os.path.basename(arguments.def_path),
            "   Edits are lost when it runs again.",
            "",
        ] + pin_table(pins, die)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
