#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_models.py  Kit cell models for gate-level simulation
# ------------------------------------------------------------------
"""Write Icarus models of every cell a netlist instantiates.

Each model is the function part of the kit's Verilog model of the RVT cell,
renamed to the flavour the netlist uses. The specify block is dropped, so
the delayed_* nets of the sequential cells are tied to their inputs, and
flop and latch outputs get a small delay (--clock-to-q) so that a flop
behind a deeper clock tree never samples its neighbour's new value in a
zero-delay simulation. Physical-only cells get empty modules. A cell with
no model stops the script with exit code 1.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule",
            "supply0", "supply1"}
KIT_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.M | re.S)
PRIMITIVE = re.compile(r"^primitive (\w+).*?^endprimitive\b", re.M | re.S)


def used_masters(netlist):
    masters = set()
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    return masters


def read_kit(kit_dir):
    modules = {}
    primitives = {}
    files = sorted(Path(kit_dir).glob("asap7sc7p5t_*.v"))
    if not files:
        sys.exit(f"cell_models: no kit models in {kit_dir}")
    for path in files:
        text = path.read_text()
        for match in MODULE.finditer(text):
            modules[match.group(1)] = match.group(0)
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


# Function part only, with the timing-check nets tied through
def simulation_model(text, base, flavour, clock_to_q):
    head, timing, _ = text.partition("\t// Timing")
    if not timing:
        sys.exit(f"cell_models: no timing section in the model of {base}")
    head = head.replace(f"module {base}_ASAP7_75t_R", f"module {base}_ASAP7_75t_{flavour}", 1)

    declaration = re.search(r"^\s*wire (delayed_\w+(?:, delayed_\w+)*);", head, re.M)
    delayed = re.findall(r"delayed_(\w+)", declaration.group(1)) if declaration else []
    ties = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
    head = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                  rf"buf #({clock_to_q}) (\1, \2);", head)
    return "`celldefine\n" + head.rstrip() + "\n" + ties + "endmodule\n`endcelldefine\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--kit", required=True, help="folder of the kit's stdcell Verilog")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-to-q", default="0.02", help="ns, flop and latch outputs")
    parser.add_argument("--extern", action="append", default=[],
                        help="master modelled elsewhere (a macro)")
    args = parser.parse_args()

    modules, primitives = read_kit(args.kit)
    masters = used_masters(args.netlist)
    if not masters:
        sys.exit(f"cell_models: no cell instances in {args.netlist}")

    # Models by master
    models = []
    missing = []
    sequential = 0
    for master in sorted(masters):
        if master in args.extern:
            continue
        if PHYSICAL.match(master):
            models.append(f"module {master};\nendmodule\n")
            continue
        match = KIT_NAME.match(master)
        if not match or match.group(1) not in modules:
            missing.append(master)
            continue
        text = modules[match.group(1)]
        if "delayed_" in text:
            sequential += 1
        models.append(simulation_model(text, match.group(1), match.group(2), args.clock_to_q))
    if missing:
        sys.exit("cell_models: no model for " + " ".join(missing))

    with open(args.out, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            out.write(text + "\n\n")
        out.write("\n".join(models))
    print(f"cell_models: {len(models)} models ({sequential} sequential) for "
          f"{len(masters)} masters in {args.out}")


if __name__ == "__main__":
    main()
