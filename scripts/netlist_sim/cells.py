#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.MULTILINE | re.DOTALL)
PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")


def kit_models(folder):
    modules = {}
    primitives = {}
    for name in sorted(os.listdir(folder)):
        if not re.match(r"asap7sc7p5t_\w+_RVT_\w+\.v$", name):
            continue
        with open(os.path.join(folder, name)) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    args = parser.parse_args()

    modules, primitives = kit_models(args.kit)
    if not modules:
        sys.exit(f"cells: no RVT models in {args.kit}")

    used = set()
    for netlist in args.netlists:
        with open(netlist) as handle:
            used.update(CELL.findall(handle.read()))

    # the kit models its RVT cells only; an LVT or SLVT cell has the same function, so it
    # takes the RVT model under its own name, and a fill, decap or tap cell without a
    # model is an empty module
    lines = ["`timescale 1ns/10ps", ""]
    lines += [text + "\n" for text in primitives.values()]
    missing = []
    for base, flavour in sorted(used):
        if base in modules:
            text = modules[base].replace(f"module {base}_ASAP7_75t_R", f"module {base}_ASAP7_75t_{flavour}", 1)
            lines += ["`celldefine", text, "`endcelldefine", ""]
        elif PHYSICAL.match(base):
            lines += [f"module {base}_ASAP7_75t_{flavour};", "endmodule", ""]
        else:
            missing.append(f"{base}_ASAP7_75t_{flavour}")
    if missing:
        sys.exit(f"cells: no model for {', '.join(missing)}")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cells: {len(used)} cells from {len(args.netlists)} netlists in {args.output}")


if __name__ == "__main__":
    main()
