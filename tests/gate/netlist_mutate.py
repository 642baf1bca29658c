#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--top", required=True)
parser.add_argument("--models", required=True, help="cell models, for the pin directions")
parser.add_argument("--macro", action="append", default=[])
fault = parser.add_mutually_exclusive_group(required=True)
fault.add_argument("--invert-si", type=int, metavar="N", help="an inverter ahead of scan flop N's SI")
fault.add_argument("--swap-si", metavar="N,M", help="scan flops N and M take each other's SI")
fault.add_argument("--hold-output", metavar="PORT",
                   help="the scan flop nearest PORT holds its value, so no reset reaches it")
arguments = parser.parse_args()

text = pathlib.Path(arguments.netlist).read_text()
module = netlist.read(arguments.netlist)[arguments.top]
# scan flops are counted in file order, so a fault stays on one flop while the netlist stays
flops = [module.instances[name] for name in module.order if module.instances[name].cell.startswith("SDFH")]
INVERTER = "INVx1_ASAP7_75t_R"


def statement_span(instance):
    match = re.search(rf"^\s*{re.escape(instance.cell)}\s+{re.escape(instance.name)}\s*\(", text, re.M)
    if not match:
        raise SystemExit(f"instance {instance.name} not found in the text")
    return match.start(), text.index(";", match.end())


def reconnect(source, instance, pin, net):
    start, end = statement_span(instance)
    statement = source[start:end]
    pattern = rf"\.{pin}\(\s*{re.escape(instance.pins[pin])}\s*\)"
    changed, count = re.subn(pattern, f".{pin}({net})", statement)
    if count != 1:
        raise SystemExit(f"pin {pin} of {instance.name} not found")
    return source[:start] + changed + source[end:]


def add_cells(source, lines):
    position = source.rindex("endmodule")
    return source[:position] + "".join(lines) + source[position:]


if arguments.invert_si is not None:
    flop = flops[arguments.invert_si]
    text = reconnect(text, flop, "SI", "mutation_si")
    text = add_cells(text, [" wire mutation_si;\n",
                            f" {INVERTER} mutation_inverter (.A({flop.pins['SI']}),\n    .Y(mutation_si));\n"])
    print(f"inverter ahead of the SI of {flop.name}")

elif arguments.swap_si is not None:
    first, second = (flops[int(index)] for index in arguments.swap_si.split(","))
    first_net, second_net = first.pins["SI"], second.pins["SI"]
    if first_net == second_net:
        raise SystemExit("the two flops share one SI net")
    text = reconnect(text, first, "SI", second_net)
    text = reconnect(text, second, "SI", first_net)
    print(f"SI of {first.name} and {second.name} swapped")

else:
    outputs = netlist.cell_outputs(arguments.models)
    for path in arguments.macro:
        outputs.update(netlist.cell_outputs(path))
    drivers, _ = netlist.drivers_and_loads(module, outputs)
    start = arguments.hold_output
    queue = collections.deque([start])
    seen = {start}
    found = None
    while queue and found is None:
        net = queue.popleft()
        driver = drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        instance = driver[1]
        if instance.cell.startswith("SDFH"):
            found = instance
            break
        for pin, source in instance.pins.items():
            if not netlist.is_output(outputs, instance.cell, pin) and source not in seen:
                seen.add(source)
                queue.append(source)
    if found is None:
        raise SystemExit(f"no scan flop drives {start}")
    text = reconnect(text, found, "D", "mutation_hold")
    text = add_cells(text, [" wire mutation_hold;\n",
                            f" {INVERTER} mutation_hold_inverter (.A({found.pins['QN']}),\n    .Y(mutation_hold));\n"])
    print(f"{found.name} holds its value, nearest scan flop behind {start}")

pathlib.Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(arguments.output).write_text(text)
