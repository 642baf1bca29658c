import re

IDENT = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
RANGE = r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.order = []

    def port_bits(self, name):
        left, right = self.widths.get(name, (None, None))
        if left is None:
            return [name]
        step = -1 if left >= right else 1
        return [f"{name}[{i}]" for i in range(left, right + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def split_top(text, separator=","):
    parts, depth, start, i = [], 0, 0, 0
    while i < len(text):
        c = text[i]
        if c == "\\":
            while i < len(text) and not text[i].isspace():
                i += 1
            continue
        if c in "({":
            depth += 1
        elif c in ")}":
            depth -= 1
        elif c == separator and depth == 0:
            parts.append(text[start:i])
            start = i + 1
        i += 1
    parts.append(text[start:])
    return [p.strip() for p in parts if p.strip()]


def expression_bits(text, module):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for item in split_top(text[1:-1]):
            bits.extend(expression_bits(item, module))
        return bits
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", text)
    if constant:
        width = int(constant.group(1))
        digits = constant.group(3).replace("_", "")
        if constant.group(2) == "h":
            value = "".join(f"{int(d, 16):04b}" if d not in "xXzZ" else d * 4 for d in digits)
        else:
            value = digits
        value = value.rjust(width, "0")[-width:]
        return [f"1'b{b.lower()}" for b in value]
    # escaped names keep their backslash, so that one never meets a bit of a bus
    if text.startswith("\\"):
        return [text.split()[0]]
    match = re.fullmatch(rf"({IDENT})\s*{RANGE}", text)
    if match:
        name, left, right = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if left >= right else 1
        return [f"{name}[{i}]" for i in range(left, right + step, step)]
    match = re.fullmatch(rf"({IDENT})\s*\[\s*(-?\d+)\s*\]", text)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    if text in module.widths and module.widths[text][0] is not None:
        return module.port_bits(text)
    return [text]


def statements(body):
    # no escaped name in these netlists holds a semicolon
    return body.split(";")


def read(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        for statement in statements(match.group(3)):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(rf"(input|output|inout|wire)\s*(?:{RANGE})?\s*(.*)$", statement, re.S)
            if head:
                kind = head.group(1)
                left = int(head.group(2)) if head.group(2) else None
                right = int(head.group(3)) if head.group(3) else None
                for name in split_top(head.group(4)):
                    module.widths[name] = (left, right)
                    if kind != "wire":
                        module.ports[name] = kind
                continue
            alias = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if alias:
                # an assign joins two nets, so it is read as a buffer
                left = expression_bits(alias.group(1), module)
                right = expression_bits(alias.group(2), module)
                if len(left) != len(right):
                    raise ValueError(f"{path}: assign of unequal widths: {statement[:80]}")
                for target, source in zip(left, right):
                    instance = Instance("BUF_assign", f"assign {target}")
                    instance.pins = {"A": source, "Y": target}
                    module.instances[instance.name] = instance
                continue
            cell = re.match(rf"({IDENT})\s+({IDENT})\s*\((.*)\)\s*$", statement, re.S)
            if not cell:
                raise ValueError(f"{path}: cannot read statement: {statement[:120]}")
            instance = Instance(cell.group(1), cell.group(2))
            for connection in split_top(cell.group(3)):
                pin = re.match(r"\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                if not pin:
                    raise ValueError(f"{path}: {instance.name}: cannot read pin {connection[:80]}")
                bits = expression_bits(pin.group(2), module)
                if len(bits) == 1:
                    instance.pins[pin.group(1)] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        instance.pins[f"{pin.group(1)}[{index}]"] = bit
            module.instances[instance.name] = instance
            module.order.append(instance.name)
        modules[module.name] = module
    return modules


def cell_outputs(model_path):
    outputs = {}
    text = open(model_path).read()
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        names = set()
        for declaration in re.finditer(r"\boutput\s+(?:reg\s+|logic\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", match.group(3)):
            for name in declaration.group(1).split(","):
                names.add(name.strip())
        header_outputs = re.findall(r"output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2))
        names.update(header_outputs)
        outputs[match.group(1)] = names
    return outputs


def is_output(outputs, cell, pin):
    if cell == "BUF_assign":
        return pin == "Y"
    base = pin.split("[")[0]
    return base in outputs.get(cell, ())


def drivers_and_loads(module, outputs):
    drivers, loads = {}, {}
    for name, kind in module.ports.items():
        if kind == "input":
            for bit in module.port_bits(name):
                drivers[bit] = ("port", name, bit)
    for instance in module.instances.values():
        for pin, net in instance.pins.items():
            if is_output(outputs, instance.cell, pin):
                if net in drivers:
                    raise ValueError(f"{module.name}: net {net} has two drivers")
                drivers[net] = ("pin", instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    return drivers, loads
