#!/usr/bin/env python3
import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("kit", type=pathlib.Path, help="folder of the kit's cell Verilog")
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--suffix", action="append", default=None,
                    help="library suffixes to write (default R, L and SL)")
arguments = parser.parse_args()

suffixes = arguments.suffix or ["R", "L", "SL"]
sources = sorted(arguments.kit.glob("asap7sc7p5t_*_RVT_*.v")) + [arguments.kit / "empty.v"]
if len(sources) < 2:
    raise SystemExit(f"no cell models in {arguments.kit}")

# The kit models its regular-Vt cells only. The low and super-low Vt cells
# have the same logic, so they get the same text under their own suffix.
text = []
for source in sources:
    body = source.read_text()
    for suffix in suffixes:
        text.append(f"// {source.name}, cells _{suffix}\n")
        text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", body))
        text.append("\n`resetall\n")

arguments.output.parent.mkdir(parents=True, exist_ok=True)
arguments.output.write_text("".join(text))
print(f"{arguments.output}: {len(sources)} files, suffixes {' '.join(suffixes)}")
