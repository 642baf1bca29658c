#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef", "asap7_tech_1x_201209.lef")

# the chip's tracks: M7 track n at 0.016 + 0.064 n um, every n divisible by 3,
# kept 0.048 um clear of any top-level shape on either side of its centre.
# No shape is exempt: the grid's M7 stubs are 0.032 um wide on track 3g + 1,
# so their edges lie exactly at the clearance and pass.
LAYER = "M7"
OFFSET, PITCH, EVERY, CLEARANCE = 0.016, 0.064, 3, 0.048

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class ParseError(Exception):
    pass


def transform(rect, orientation):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in corners:
        if orientation == "N":
            moved.append((x, y))
        elif orientation == "S":
            moved.append((-x, -y))
        elif orientation == "W":
            moved.append((-y, x))
        elif orientation == "E":
            moved.append((y, -x))
        elif orientation == "FN":
            moved.append((-x, y))
        elif orientation == "FS":
            moved.append((x, -y))
        elif orientation == "FW":
            moved.append((-y, -x))
        elif orientation == "FE":
            moved.append((y, x))
        else:
            raise ParseError("orientation %s" % orientation)
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def bounding(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (min(xs), min(ys), max(xs), max(ys))


def generated_via(parameters):
    """Metal rectangles of a via given by its rule's parameters, in one unit."""
    cut_x, cut_y = parameters["CUTSIZE"]
    space_x, space_y = parameters["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = parameters["ENCLOSURE"]
    rows, columns = parameters.get("ROWCOL", (1, 1))
    origin_x, origin_y = parameters.get("ORIGIN", (0, 0))
    bottom_dx, bottom_dy, top_dx, top_dy = parameters.get("OFFSET", (0, 0, 0, 0))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    bottom, _, top = parameters["LAYERS"]
    shapes = []
    for layer, ex, ey, dx, dy in ((bottom, bottom_x, bottom_y, bottom_dx, bottom_dy),
                                  (top, top_x, top_y, top_dx, top_dy)):
        shapes.append((layer, (origin_x + dx - width / 2 - ex, origin_y + dy - height / 2 - ey,
                               origin_x + dx + width / 2 + ex, origin_y + dy + height / 2 + ey)))
    return shapes


class Tech:
    def __init__(self):
        self.routing = {}      # layer -> (width, wire extension) in microns
        self.vias = {}         # via -> [(layer, rect in microns)]
        self.macros_on_layer = set()

    def read_lef(self, path):
        text = "".join(line.split("#", 1)[0] + "\n" for line in open(path))
        # quoted property texts hold keywords of their own
        text = re.sub(r'"[^"]*"', " ", text)
        words = text.replace(";", " ; ").split()
        i = 0
        while i < len(words):
            word = words[i]
            if word == "LAYER" and i + 1 < len(words) and words[i + 1] != ";":
                i = self._layer(words, i + 1)
            elif word == "VIA" and i + 1 < len(words):
                i = self._via(words, i + 1)
            elif word in ("VIARULE", "NONDEFAULTRULE", "SITE"):
                i = self._skip_block(words, i + 1)
            elif word == "MACRO":
                i = self._macro(words, i + 1)
            elif word == "PROPERTYDEFINITIONS":
                i = words.index("END", i) + 2
            else:
                i += 1

    def _skip_block(self, words, i):
        name = words[i]
        if name == ";":
            return i + 1
        while i < len(words) and not (words[i] == "END" and words[i + 1] == name):
            i += 1
        return i + 2

    def _layer(self, words, i):
        name = words[i]
        kind, width, extension = None, None, None
        i += 1
        while not (words[i] == "END" and words[i + 1] == name):
            statement = words[i - 1] == ";" or words[i - 1] == name
            if statement and words[i] == "TYPE":
                kind = words[i + 1]
            elif statement and words[i] == "WIDTH":
                width = float(words[i + 1])
            elif statement and words[i] == "WIREEXTENSION":
                extension = float(words[i + 1])
            i += 1
        if kind == "ROUTING":
            self.routing[name] = (width, extension)
        return i + 2

    def _via(self, words, i):
        name = words[i]
        shapes, parameters, layer = [], {}, None
        i += 1
        while not (words[i] == "END" and words[i + 1] == name):
            word = words[i]
            if word == "LAYER":
                layer = words[i + 1]
                i += 2
            elif word == "RECT":
                if words[i + 1] == "MASK":
                    i += 2
                values = [float(v) for v in words[i + 1:i + 5]]
                shapes.append((layer, bounding([values[0:2], values[2:4]])))
                i += 5
            elif word == "POLYGON":
                j = i + 1
                while words[j] != ";":
                    j += 1
                values = [float(v) for v in words[i + 1:j]]
                shapes.append((layer, bounding(list(zip(values[0::2], values[1::2])))))
                i = j
            elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                convert = int if word == "ROWCOL" else float
                parameters[word] = (convert(words[i + 1]), convert(words[i + 2]))
                i += 3
            elif word in ("ENCLOSURE", "OFFSET"):
                parameters[word] = tuple(float(v) for v in words[i + 1:i + 5])
                i += 5
            elif word == "LAYERS":
                parameters[word] = tuple(words[i + 1:i + 4])
                i += 4
            else:
                i += 1
        if parameters:
            shapes = generated_via(parameters)
        self.vias[name] = shapes
        return i + 2

    def _macro(self, words, i):
        name = words[i]
        i += 1
        while not (words[i] == "END" and words[i + 1] == name):
            if words[i] == "LAYER" and words[i + 1] == LAYER:
                self.macros_on_layer.add(name)
            i += 1
        return i + 2


class Tokens:
    """Words of one DEF statement, with the line each starts on."""

    def __init__(self, words, lines, path):
        self.words = words
        self.lines = lines
        self.path = path
        self.i = 0

    def peek(self, ahead=0):
        j = self.i + ahead
        return self.words[j] if j < len(self.words) else ";"

    def take(self):
        word = self.peek()
        self.i += 1
        return word

    def expect(self, word):
        got = self.take()
        if got != word:
            self.fail("'%s' where '%s' was expected" % (got, word))

    def number(self):
        word = self.take()
        try:
            return float(word)
        except ValueError:
            self.fail("'%s' where a number was expected" % word)

    def fail(self, text):
        line = self.lines[min(self.i, len(self.lines) - 1)] if self.lines else 0
        raise ParseError("%s:%d: %s" % (self.path, line, text))


def statements(path):
    """Yield (section, words, lines) for every statement of the sections read."""
    wanted = {"VIAS", "NONDEFAULTRULES", "PINS", "SPECIALNETS", "NETS", "FILLS", "COMPONENTS"}
    section = None
    words, lines = [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("#"):
                continue
            parts = line.split()
            if not parts:
                continue
            if section is None:
                if parts[0] in ("UNITS", "DIEAREA", "TRACKS"):
                    yield "HEADER", parts, [number] * len(parts)
                elif parts[0] in wanted:
                    section = parts[0]
                elif parts[0] == "END" and parts[1:2] == ["DESIGN"]:
                    return
                continue
            if parts[0] == "END" and parts[1:2] == [section]:
                if words:
                    raise ParseError("%s:%d: statement without ';' before END %s" % (path, number, section))
                section = None
                continue
            for part in parts:
                if part.endswith(";") and part != ";":
                    words.append(part[:-1])
                    lines.append(number)
                    part = ";"
                if part == ";":
                    yield section, words, lines
                    words, lines = [], []
                else:
                    words.append(part)
                    lines.append(number)
    if section is not None:
        raise ParseError("%s: section %s has no END" % (path, section))


class Design:
    def __init__(self, tech, path):
        self.tech = tech
        self.path = path
        self.scale = None
        self.die = None
        self.tracks = []
        self.vias = {}
        self.rules = {}
        self.shapes = []       # (kind, owner, rect) on LAYER, in database units
        self.counts = {}
        self.components = {}

    def unit(self, value):
        return value * self.scale

    def via_shapes(self, name, tokens):
        if name in self.vias:
            return self.vias[name]
        if name in self.tech.vias:
            shapes = [(layer, tuple(self.unit(v) for v in rect)) for layer, rect in self.tech.vias[name]]
            self.vias[name] = shapes
            return shapes
        tokens.fail("via %s is defined neither in the DEF nor in the LEF" % name)

    def add(self, kind, owner, layer, rect):
        self.counts[kind] = self.counts.get(kind, 0) + (layer == LAYER)
        if layer == LAYER:
            self.shapes.append((kind, owner, rect))

    def place_via(self, kind, owner, name, x, y, orientation, tokens):
        layers = []
        for layer, rect in self.via_shapes(name, tokens):
            x1, y1, x2, y2 = transform(rect, orientation)
            self.add(kind, owner, layer, (x + x1, y + y1, x + x2, y + y2))
            if layer in self.tech.routing:
                layers.append(layer)
        return layers

    def read(self):
        for section, words, lines in statements(self.path):
            tokens = Tokens(words, lines, self.path)
            if section == "HEADER":
                self.header(tokens)
            elif self.scale is None:
                tokens.fail("no UNITS DISTANCE MICRONS before the sections")
            elif section == "VIAS":
                self.read_via(tokens)
            elif section == "NONDEFAULTRULES":
                self.read_rule(tokens)
            elif section == "PINS":
                self.read_pin(tokens)
            elif section == "SPECIALNETS":
                self.read_net(tokens, special=True)
            elif section == "NETS":
                self.read_net(tokens, special=False)
            elif section == "FILLS":
                self.read_fill(tokens)
            elif section == "COMPONENTS":
                tokens.expect("-")
                name, master = tokens.take(), tokens.take()
                self.components[name] = master
        if self.scale is None:
            raise ParseError("%s: no UNITS DISTANCE MICRONS" % self.path)

    def header(self, tokens):
        first = tokens.take()
        if first == "UNITS":
            tokens.expect("DISTANCE")
            tokens.expect("MICRONS")
            self.scale = tokens.number()
        elif first == "DIEAREA":
            values = []
            while tokens.peek() != ";":
                word = tokens.take()
                if word not in ("(", ")"):
                    values.append(float(word))
            self.die = bounding(list(zip(values[0::2], values[1::2])))
        elif first == "TRACKS":
            axis = tokens.take()
            start = tokens.number()
            tokens.expect("DO")
            count = int(tokens.number())
            tokens.expect("STEP")
            step = tokens.number()
            if tokens.peek() == "MASK":
                tokens.take()
                tokens.take()
                if tokens.peek() == "SAMEMASK":
                    tokens.take()
            tokens.expect("LAYER")
            for layer in [w for w in tokens.words[tokens.i:] if w != ";"]:
                self.tracks.append((layer, axis, start, count, step))

    def point(self, tokens, previous):
        tokens.expect("(")
        values = []
        while tokens.peek() != ")":
            values.append(tokens.take())
        tokens.take()
        if len(values) not in (2, 3):
            tokens.fail("a point of %d values" % len(values))
        coordinates = []
        for index, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    tokens.fail("'*' in the first point of a path")
                coordinates.append(previous[index])
            else:
                try:
                    coordinates.append(float(value))
                except ValueError:
                    tokens.fail("'%s' in a point" % value)
        extension = None
        if len(values) == 3:
            try:
                extension = float(values[2])
            except ValueError:
                tokens.fail("extension '%s'" % values[2])
        return coordinates[0], coordinates[1], extension

    def segment(self, kind, owner, layer, width, start, end):
        (x1, y1, e1), (x2, y2, e2) = start, end
        half = width / 2
        if x1 != x2 and y1 != y2:
            raise ParseError("%s: diagonal segment of %s on %s" % (self.path, owner, layer))
        if x1 == x2 and y1 == y2:
            reach = max(e1, e2, half)
            self.add(kind, owner, layer, (x1 - reach, y1 - reach, x1 + reach, y1 + reach))
        elif y1 == y2:
            (left, el), (right, er) = sorted(((x1, e1), (x2, e2)))
            self.add(kind, owner, layer, (left - el, y1 - half, right + er, y1 + half))
        else:
            (low, el), (high, eh) = sorted(((y1, e1), (y2, e2)))
            self.add(kind, owner, layer, (x1 - half, low - el, x1 + half, high + eh))

    def style(self, layer, rule):
        """Width and end extension of a regular wire on a layer."""
        width, extension = self.tech.routing[layer]
        width = self.unit(width)
        extension = None if extension is None else self.unit(extension)
        if rule is not None:
            rule_width, rule_extension = self.rules[rule].get(layer, (None, None))
            width = rule_width if rule_width is not None else width
            extension = rule_extension if rule_extension is not None else extension
        return width, width / 2 if extension is None else extension

    def wiring(self, tokens, owner, special, rule):
        """One ROUTED, FIXED, COVER, NOSHIELD or SHIELD statement and its NEW paths."""
        wire_kind = "special wire" if special else "wire"
        via_kind = "special via" if special else "via"
        if rule is not None and rule not in self.rules:
            tokens.fail("non-default rule %s is not defined" % rule)
        while True:
            layer = tokens.take()
            if layer not in self.tech.routing:
                tokens.fail("'%s' where a routing layer was expected" % layer)
            path_rule = rule
            if special:
                # special wires end flush at their points, as the router's
                # database writes its straps
                width, extension = tokens.number(), 0.0
                while tokens.peek() == "+" and tokens.peek(1) in ("SHAPE", "MASK", "STYLE"):
                    tokens.take()
                    if tokens.take() == "STYLE":
                        tokens.fail("STYLE wires are not read")
                    tokens.take()
            else:
                if tokens.peek() == "TAPER":
                    tokens.take()
                    path_rule = None
                elif tokens.peek() == "TAPERRULE":
                    tokens.take()
                    path_rule = tokens.take()
                    if path_rule not in self.rules:
                        tokens.fail("non-default rule %s is not defined" % path_rule)
                if tokens.peek() == "STYLE":
                    tokens.fail("STYLE wires are not read")
                width, extension = self.style(layer, path_rule)

            current = None
            while True:
                word = tokens.peek()
                if word == "(":
                    x, y, given = self.point(tokens, current)
                    here = (x, y, extension if given is None else given)
                    if current is not None:
                        self.segment(wire_kind, owner, layer, width, current, here)
                    current = here
                elif word == "MASK":
                    tokens.take()
                    tokens.take()
                elif word == "RECT":
                    tokens.take()
                    if current is None:
                        tokens.fail("RECT before the first point")
                    tokens.expect("(")
                    dx1, dy1, dx2, dy2 = (tokens.number() for _ in range(4))
                    tokens.expect(")")
                    x, y = current[0], current[1]
                    self.add(wire_kind, owner, layer,
                             (x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2)))
                elif word == "VIRTUAL":
                    tokens.take()
                    x, y, _ = self.point(tokens, current)
                    current = (x, y, extension)
                elif word == "NEW":
                    tokens.take()
                    break
                elif word in ("+", ";") or (not special and word in ("ROUTED", "FIXED", "COVER", "NOSHIELD")):
                    return
                else:
                    name = tokens.take()
                    if current is None:
                        tokens.fail("via %s before the first point" % name)
                    orientation = "N"
                    if tokens.peek() in ORIENTATIONS:
                        orientation = tokens.take()
                    places = [(current[0], current[1])]
                    if special and tokens.peek() == "DO":
                        tokens.take()
                        columns = int(tokens.number())
                        tokens.expect("BY")
                        rows = int(tokens.number())
                        tokens.expect("STEP")
                        step_x, step_y = tokens.number(), tokens.number()
                        places = [(current[0] + c * step_x, current[1] + r * step_y)
                                  for c in range(columns) for r in range(rows)]
                    for x, y in places:
                        layers = self.place_via(via_kind, owner, name, x, y, orientation, tokens)
                    others = [other for other in layers if other != layer]
                    if layer not in layers or len(others) != 1:
                        tokens.fail("via %s does not join %s to one other layer" % (name, layer))

                    # the path goes on from the via on its other layer
                    layer = others[0]
                    if not special:
                        width, extension = self.style(layer, path_rule)
                    current = (current[0], current[1], extension)

    def read_via(self, tokens):
        tokens.expect("-")
        name = tokens.take()
        shapes, parameters = [], {}
        while tokens.peek() != ";":
            tokens.expect("+")
            keyword = tokens.take()
            if keyword == "RECT":
                layer = tokens.take()
                if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                    tokens.i += 3
                corners = [self.point(tokens, None)[:2] for _ in range(2)]
                shapes.append((layer, bounding(corners)))
            elif keyword == "POLYGON":
                layer = tokens.take()
                if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                    tokens.i += 3
                corners = []
                while tokens.peek() == "(":
                    corners.append(self.point(tokens, corners[-1] if corners else None)[:2])
                shapes.append((layer, bounding(corners)))
            elif keyword == "VIARULE":
                parameters["VIARULE"] = tokens.take()
            elif keyword in ("CUTSIZE", "CUTSPACING", "ORIGIN"):
                parameters[keyword] = (tokens.number(), tokens.number())
            elif keyword == "ROWCOL":
                parameters[keyword] = (int(tokens.number()), int(tokens.number()))
            elif keyword in ("ENCLOSURE", "OFFSET"):
                parameters[keyword] = tuple(tokens.number() for _ in range(4))
            elif keyword == "LAYERS":
                parameters[keyword] = (tokens.take(), tokens.take(), tokens.take())
            elif keyword == "PATTERN":
                tokens.take()
            else:
                tokens.fail("via keyword %s" % keyword)
        if parameters:
            missing = [k for k in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "LAYERS") if k not in parameters]
            if missing:
                tokens.fail("via %s lacks %s" % (name, " ".join(missing)))
            shapes = generated_via(parameters)
        self.vias[name] = shapes

    def read_rule(self, tokens):
        tokens.expect("-")
        name = tokens.take()
        layers = {}
        while tokens.peek() != ";":
            tokens.expect("+")
            keyword = tokens.take()
            if keyword == "LAYER":
                layer = tokens.take()
                width, extension = None, None
                while tokens.peek() not in ("+", ";"):
                    word = tokens.take()
                    if word == "WIDTH":
                        width = tokens.number()
                    elif word == "WIREEXT":
                        extension = tokens.number()
                    else:
                        tokens.number()
                layers[layer] = (width, extension)
            else:
                while tokens.peek() not in ("+", ";"):
                    tokens.take()
        self.rules[name] = layers

    def read_pin(self, tokens):
        tokens.expect("-")
        name = tokens.take()
        pending = []
        while tokens.peek() != ";":
            tokens.expect("+")
            keyword = tokens.take()
            if keyword == "LAYER":
                layer = tokens.take()
                while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    tokens.take()
                    tokens.take()
                corners = [self.point(tokens, None)[:2] for _ in range(2)]
                pending.append(("pin", layer, bounding(corners), None))
            elif keyword == "POLYGON":
                layer = tokens.take()
                while tokens.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    tokens.take()
                    tokens.take()
                corners = []
                while tokens.peek() == "(":
                    corners.append(self.point(tokens, corners[-1] if corners else None)[:2])
                pending.append(("pin", layer, bounding(corners), None))
            elif keyword == "VIA":
                via = tokens.take()
                if tokens.peek() == "MASK":
                    tokens.take()
                    tokens.take()
                x, y, _ = self.point(tokens, None)
                pending.append(("pin via", None, (x, y), via))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                x, y, _ = self.point(tokens, None)
                orientation = tokens.take()
                for kind, layer, shape, via in pending:
                    if via is None:
                        x1, y1, x2, y2 = transform(shape, orientation)
                        self.add(kind, name, layer, (x + x1, y + y1, x + x2, y + y2))
                    else:
                        dx, dy = transform((shape[0], shape[1], shape[0], shape[1]), orientation)[:2]
                        self.place_via(kind, name, via, x + dx, y + dy, orientation, tokens)
                pending = []
            elif keyword in ("NET", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                tokens.take()
            elif keyword in ("SPECIAL", "PORT"):
                pass
            elif keyword in ("ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                             "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
                             "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                             "ANTENNAPINMAXCUTCAR"):
                while tokens.peek() not in ("+", ";"):
                    tokens.take()
            else:
                tokens.fail("pin keyword %s" % keyword)
        if pending:
            tokens.fail("pin %s has shapes but no placement" % name)

    def read_net(self, tokens, special):
        tokens.expect("-")
        name = tokens.take()
        rule = None
        if "NONDEFAULTRULE" in tokens.words:
            rule = tokens.words[tokens.words.index("NONDEFAULTRULE") + 1]
        while tokens.peek() == "(":
            while tokens.take() != ")":
                pass
        while tokens.peek() != ";":
            tokens.expect("+")
            keyword = tokens.take()
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                self.wiring(tokens, name, special, rule)
            elif keyword == "SHIELD" and special:
                tokens.take()
                self.wiring(tokens, name, special, rule)
            elif keyword == "SUBNET" and not special:
                tokens.take()
                while tokens.peek() == "(":
                    while tokens.take() != ")":
                        pass
                subnet_rule = rule
                if tokens.peek() == "NONDEFAULTRULE":
                    tokens.take()
                    subnet_rule = tokens.take()
                while tokens.peek() in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    tokens.take()
                    self.wiring(tokens, name, special, subnet_rule)
            elif keyword == "RECT" and special:
                layer = tokens.take()
                if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                    tokens.i += 3
                corners = [self.point(tokens, None)[:2] for _ in range(2)]
                self.add("special rect", name, layer, bounding(corners))
            elif keyword == "POLYGON" and special:
                layer = tokens.take()
                if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                    tokens.i += 3
                corners = []
                while tokens.peek() == "(":
                    corners.append(self.point(tokens, corners[-1] if corners else None)[:2])
                self.add("special rect", name, layer, bounding(corners))
            elif keyword == "VIA" and special:
                via = tokens.take()
                if tokens.peek() == "+" and tokens.peek(1) == "MASK":
                    tokens.i += 3
                orientation = tokens.take() if tokens.peek() in ORIENTATIONS else "N"
                previous = None
                while tokens.peek() == "(":
                    x, y, _ = self.point(tokens, previous)
                    previous = (x, y)
                    self.place_via("special via", name, via, x, y, orientation, tokens)
            elif keyword in ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "XTALK",
                             "SHIELDNET", "NONDEFAULTRULE", "FREQUENCY", "VOLTAGE", "FIXEDBUMP"):
                while tokens.peek() not in ("+", ";"):
                    tokens.take()
            elif keyword == "PROPERTY":
                while tokens.peek() not in ("+", ";"):
                    tokens.take()
            elif keyword == "VPIN" and not special:
                # virtual pins hold no metal
                while tokens.peek() not in ("+", ";"):
                    tokens.take()
            else:
                tokens.fail("net keyword %s in %s" % (keyword, name))

    def read_fill(self, tokens):
        tokens.expect("-")
        keyword = tokens.take()
        if keyword == "LAYER":
            layer = tokens.take()
            while tokens.peek() == "+":
                tokens.take()
                if tokens.take() == "MASK":
                    tokens.take()
            while tokens.peek() in ("RECT", "POLYGON"):
                shape = tokens.take()
                corners = []
                while tokens.peek() == "(":
                    corners.append(self.point(tokens, corners[-1] if corners else None)[:2])
                if shape == "RECT" and len(corners) != 2:
                    tokens.fail("fill RECT of %d points" % len(corners))
                self.add("fill", "fill", layer, bounding(corners))
        elif keyword == "VIA":
            via = tokens.take()
            while tokens.peek() == "+":
                tokens.take()
                if tokens.take() == "MASK":
                    tokens.take()
            previous = None
            while tokens.peek() == "(":
                x, y, _ = self.point(tokens, previous)
                previous = (x, y)
                self.place_via("fill", "fill", via, x, y, "N", tokens)
        else:
            tokens.fail("fill keyword %s" % keyword)
        if tokens.peek() != ";":
            tokens.fail("'%s' after a fill" % tokens.peek())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", metavar="DEF", help="top-level DEF, placed or routed")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF read after the kit's technology LEF (macros, vias)")
    parser.add_argument("--tech-lef", default=TECH_LEF)
    parser.add_argument("--limit", type=int, default=20, help="violations listed")
    args = parser.parse_args()

    tech = Tech()
    try:
        for path in [args.tech_lef] + args.lef:
            tech.read_lef(path)
        if LAYER not in tech.routing:
            raise ParseError("%s: no routing layer %s" % (args.tech_lef, LAYER))
        design = Design(tech, args.def_path)
        design.read()
    except (OSError, ParseError, ValueError, IndexError) as error:
        print("FAIL  cannot read the layout: %s" % error)
        return 2

    scale = design.scale
    offset, pitch, clearance = (round(v * scale) for v in (OFFSET, PITCH, CLEARANCE))
    if any(abs(v * scale - round(v * scale)) > 1e-6 for v in (OFFSET, PITCH, CLEARANCE)):
        print("FAIL  the track figures are not whole database units at %g a micron" % scale)
        return 2
    period = EVERY * pitch
    failures = []

    def check(ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            failures.append(text)

    # routing tracks
    on_chip = 0
    m7_tracks = [t for t in design.tracks if t[0] == LAYER and t[1] == "X"]
    for _, _, start, count, step in m7_tracks:
        for n in range(count):
            if (start + n * step - offset) % period == 0:
                on_chip += 1
    check(bool(m7_tracks) and on_chip == 0,
          "%s routing tracks of the top avoid the chip's tracks (%d found on them)" % (LAYER, on_chip))

    # macros with shapes of their own on the layer
    macros = sorted({m for m in design.components.values() if m in tech.macros_on_layer})
    check(not macros, "no placed macro has %s geometry (%s)" % (LAYER, " ".join(macros) or "none"))

    # shapes against the chip's tracks
    violations = []
    closest = None
    for kind, owner, (x1, y1, x2, y2) in design.shapes:
        first = (x1 - clearance - offset) // period + 1
        track = offset + first * period
        if track - clearance < x2 and x1 < track + clearance:
            distance = max(0.0, max(x1 - track, track - x2))
            violations.append((kind, owner, (x1, y1, x2, y2), int(first * EVERY), distance))
        else:
            below = offset + ((x1 - offset) // period) * period
            distance = min(x1 - below, below + period - x2)
        closest = distance if closest is None else min(closest, distance)

    kinds = ["wire", "via", "special wire", "special via", "special rect", "pin", "pin via", "fill"]
    print("%-14s %8s %10s" % ("%s shapes" % LAYER, "count", "too close"))
    for kind in kinds:
        print("%-14s %8d %10d" % (kind, design.counts.get(kind, 0), sum(1 for v in violations if v[0] == kind)))
    print("%-14s %8d %10d" % ("total", len(design.shapes), len(violations)))
    for kind, owner, rect, track, distance in violations[:args.limit]:
        print("      %s of %s at x %.3f-%.3f um, y %.3f-%.3f um: %.3f um from track %d" % (
            kind, owner, rect[0] / scale, rect[2] / scale, rect[1] / scale, rect[3] / scale,
            distance / scale, track))
    if closest is not None:
        print("note  closest %s shape edge %.3f um from a chip track's centre" % (LAYER, closest / scale))
    check(not violations, "no %s shape within %.3f um of a chip track's centre (%d found)"
          % (LAYER, CLEARANCE, len(violations)))

    print("reserved tracks: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
