#!/usr/bin/env python3
import argparse
import re
import sys

from chains import BUFFER, FLOP, INVERTER, Design
from netlist import cell_outputs, read_modules


# start and end of the statement that declares instance NAME
def statement(text, name):
    written = re.escape("\\" + name) + r"\s" if re.search(r"[^\w]", name) else re.escape(name) + r"\b"
    match = re.search(r"(?m)^\s*\w+\s+" + written + r"\s*\(", text)
    if match is None:
        sys.exit(f"bad_netlist: no instance {name}")
    return match.start(), text.index(");", match.end()) + 2


def reconnect(text, name, pin, net):
    start, end = statement(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"bad_netlist: {name} has no pin {pin}")
    print(f"bad_netlist: {name} pin {pin} now on {net}")
    return text[:start] + body + text[end:]


def register_behind(design, port):
    net = design.root(port)
    while True:
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            sys.exit(f"bad_netlist: no single cell drives {net}")
        instance, pin = drivers[0]
        if FLOP.match(instance.master):
            return instance
        if not (BUFFER.match(instance.master) or INVERTER.match(instance.master)):
            sys.exit(f"bad_netlist: {port} comes from {instance.master}, not from a register")
        net = design.root(design.pin_net(instance, "A"))


def main():
    parser = argparse.ArgumentParser(description="copy of a layout netlist with one fault")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--models", nargs="*", default=[])
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-chain", type=int, metavar="CHAIN")
    fault.add_argument("--scan-gate-off", action="store_true")
    fault.add_argument("--unknown-output", metavar="PORT")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    blocks = {}
    if args.tile_netlist:
        for module in read_modules(args.tile_netlist).values():
            blocks[module.name] = Design(module, cell_outputs(), {})
    module = next(iter(read_modules(args.netlist).values()))
    design = Design(module, cell_outputs(args.models), blocks)

    if args.cut_chain is not None:
        flops = design.trace(args.cut_chain).flops
        text = reconnect(text, flops[len(flops) // 2], "SI", "1'b0")
    elif args.scan_gate_off:
        gates = sorted(instance.name for instance in module.instances if instance.master.startswith("ICG"))
        if not gates:
            sys.exit("bad_netlist: no clock gate")
        text = reconnect(text, gates[0], "SE", "1'b0")
    else:
        text = reconnect(text, register_behind(design, args.unknown_output).name, "D", "1'bx")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
