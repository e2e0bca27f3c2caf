#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

from netlist import cell_outputs, is_constant, read_modules

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
TILE_LOG = re.compile(r"^scan: chain (\d+) (?:has|stitched again,) (\d+) flops")
TOP_LOG = re.compile(r"^stitch: chain (\d+) on \S+ has (\d+) flops")
WROTE = re.compile(r"^wrote (\S+) sha256=([0-9a-f]+)")
ENDING = re.compile(r", ending on (\S+)")


class ChainError(Exception):
    def __init__(self, index, text):
        super().__init__(f"chain {index} {text}")


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.length = 0
        self.inversions = 0
        self.buffers = 0
        self.inverters = 0
        self.tile = None


class Design:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.outputs = outputs
        self.blocks = blocks
        self.chains = {}
        self.alias = dict(module.aliases)
        self.drivers = {}
        for name, direction in module.ports.items():
            if direction == "input":
                self.drive(name, ("port", name))
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if self.is_output(instance.master, pin, pin_bit):
                        self.drive(net, (instance, pin_bit))

    def is_output(self, master, pin, pin_bit):
        if master in self.blocks:
            return self.blocks[master].module.ports.get(pin_bit) == "output"
        if master not in self.outputs:
            raise SystemExit(f"chains: no model of {master}, so its pins have no direction")
        return pin in self.outputs[master]

    def drive(self, net, driver):
        self.drivers.setdefault(self.root(net), []).append(driver)

    def root(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def pin_net(self, instance, pin_bit):
        pin, _, index = pin_bit.partition("[")
        bits = instance.pins.get(pin, [])
        if index:
            position = len(bits) - 1 - int(index.rstrip("]"))
            return bits[position] if 0 <= position < len(bits) else None
        return bits[0] if bits else None

    # the kit's scan flops drive the chain from QN, so each flop inverts, as does each
    # inverter on the way
    def trace(self, index):
        chain = Chain(index)
        net = self.root(f"scan_out[{index}]")
        seen = set()
        while True:
            if net is None or is_constant(net):
                raise ChainError(index, f"reaches the constant or open net {net}")
            if net in seen:
                raise ChainError(index, f"loops at net {net}")
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise ChainError(index, f"net {net} has {len(drivers)} drivers")
            driver, pin = drivers[0]
            if driver == "port":
                if pin != f"scan_in[{index}]":
                    raise ChainError(index, f"starts at port {pin}")
                return chain
            master = driver.master
            if FLOP.match(master) and pin == "QN":
                chain.flops.append(driver.name)
                chain.length += 1
                chain.inversions += 1
                net = self.root(self.pin_net(driver, "SI"))
            elif BUFFER.match(master):
                chain.buffers += 1
                net = self.root(self.pin_net(driver, "A"))
            elif INVERTER.match(master):
                chain.inverters += 1
                chain.inversions += 1
                net = self.root(self.pin_net(driver, "A"))
            elif master in self.blocks and pin.startswith("scan_out["):
                inner_index = int(pin[len("scan_out["):-1])
                inner = self.blocks[master].chains.get(inner_index)
                if inner is None:
                    raise ChainError(index, f"passes through the broken chain {inner_index} of {driver.name}")
                if chain.tile is not None:
                    raise ChainError(index, f"passes through both {chain.tile[0]} and {driver.name}")
                chain.tile = (driver.name, inner_index)
                chain.length += inner.length
                chain.inversions += inner.inversions
                net = self.root(self.pin_net(driver, f"scan_in[{inner_index}]"))
            else:
                raise ChainError(index, f"passes through {master} {driver.name} pin {pin}")

    def trace_all(self, count, problems):
        for index in range(count):
            try:
                self.chains[index] = self.trace(index)
            except ChainError as error:
                problems.append(f"{self.module.name}: {error}")

    # a spare flop (DFFHQNx1 with its clock and data tied low) is no scan flop and holds
    # no state of the design, so it is left out of the count
    def scan_flops(self):
        return [instance.name for instance in self.module.instances if FLOP.match(instance.master)]

    def check_coverage(self, count, problems):
        on_chains = [flop for chain in self.chains.values() for flop in chain.flops]
        if len(set(on_chains)) != len(on_chains):
            problems.append(f"{self.module.name}: a flop stands on two chains")
        missing = set(self.scan_flops()) - set(on_chains)
        if missing and len(self.chains) == count:
            problems.append(f"{self.module.name}: {len(missing)} scan flops are on no chain, "
                            f"such as {sorted(missing)[0]}")


def single_module(path):
    modules = read_modules(path)
    if len(modules) != 1:
        sys.exit(f"chains: {path} holds {len(modules)} modules, not one")
    return next(iter(modules.values()))


def file_hash(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# lengths that the stitch wrote in its log, the last line of a chain counting where the
# chains were stitched again after the clock tree; where the log also holds the hash of
# the netlist read here, the two must come from the same run
def stitch_counts(label, netlist, source, log, problems, lines, endings):
    counts = {}
    hashes = {}
    with open(log) as handle:
        for line in handle:
            match = TILE_LOG.match(line) or TOP_LOG.match(line)
            if match:
                counts[int(match.group(1))] = int(match.group(2))
                ending = ENDING.search(line)
                if ending:
                    endings[int(match.group(1))] = re.sub(r"\\(.)", r"\1", ending.group(1))
            match = WROTE.match(line)
            if match:
                hashes[os.path.basename(match.group(1))] = match.group(2)
    name = os.path.basename(source)
    if name not in hashes:
        lines.append(f"{label}: the stitch log holds no hash of {name}")
    elif hashes[name] == file_hash(netlist):
        lines.append(f"{label}: the stitch log holds the hash of {name}, which matches")
    else:
        problems.append(f"{label}: {source} is not the netlist that {log} wrote, so the stitch ran again in between")
    return counts


# the log names the flop next to scan_out, which ties it to this netlist where the lengths
# of two stitches agree and the log holds no hash
def check_endings(design, endings, problems):
    for index, chain in design.chains.items():
        if chain.tile is None and index in endings and chain.flops and chain.flops[0] != endings[index]:
            problems.append(f"{design.module.name}: chain {index} ends on {chain.flops[0]}, "
                            f"the stitch reported {endings[index]}")


def write_package(path, chains, count):
    lengths = ", ".join(str(chains[index].length) for index in range(count))
    inverts = ", ".join(f"1'b{chains[index].inversions % 2}" for index in range(count))
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        handle.write("package scan_chains;\n")
        handle.write(f"  localparam int COUNT = {count};\n")
        handle.write(f"  localparam int LONGEST = {max(chain.length for chain in chains.values())};\n")
        handle.write(f"  localparam int LENGTH [COUNT] = '{{{lengths}}};\n")
        handle.write(f"  localparam bit INVERTS [COUNT] = '{{{inverts}}};\n")
        handle.write("endpackage\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--source", help="the netlist's path in the layout build, as the log names it")
    parser.add_argument("--log", required=True, help="log of the scan stitch")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--tile-source")
    parser.add_argument("--tile-log")
    parser.add_argument("--tile-chains", type=int, default=2)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--package", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    inputs = [args.netlist, args.log]
    if args.tile_netlist:
        inputs += [args.tile_netlist, args.tile_log]
    for path in inputs:
        if path is None or not os.path.isfile(path):
            sys.exit(f"chains: missing input {path}")

    outputs = cell_outputs(args.models)
    problems = []
    lines = []

    # tile
    blocks = {}
    tile_counts = {}
    tile_flops = 0
    if args.tile_netlist:
        tile = Design(single_module(args.tile_netlist), outputs, {})
        tile.trace_all(args.tile_chains, problems)
        tile.check_coverage(args.tile_chains, problems)
        tile_endings = {}
        tile_counts = stitch_counts(tile.module.name, args.tile_netlist, args.tile_source or args.tile_netlist,
                                    args.tile_log, problems, lines, tile_endings)
        check_endings(tile, tile_endings, problems)
        tile_flops = len(tile.scan_flops())
        blocks[tile.module.name] = tile

    # this level
    design = Design(single_module(args.netlist), outputs, blocks)
    design.trace_all(args.chains, problems)
    design.check_coverage(args.chains, problems)
    endings = {}
    counts = stitch_counts(design.module.name, args.netlist, args.source or args.netlist, args.log,
                           problems, lines, endings)
    check_endings(design, endings, problems)

    # a chain through a tile is counted in the tile's log, with any flops of this level
    reported = {}
    for index, chain in design.chains.items():
        if chain.tile is None:
            if index in counts:
                reported[index] = counts[index]
            continue
        name, inner = chain.tile
        expected = (f"u_tile{index // args.tile_chains}", index % args.tile_chains)
        if chain.tile != expected:
            problems.append(f"{design.module.name}: chain {index} runs through {name} chain {inner}, "
                            f"not {expected[0]} chain {expected[1]}")
        if inner in tile_counts:
            reported[index] = tile_counts[inner] + len(chain.flops)

    # report
    lines += ["", "chain  flops  reported  buffers  inverters  inverts  through"]
    for index in range(args.chains):
        chain = design.chains.get(index)
        if chain is None:
            lines.append(f"{index:5d}  broken")
            continue
        if index not in reported:
            problems.append(f"{design.module.name}: no stitch log gives the length of chain {index}")
        elif reported[index] != chain.length:
            problems.append(f"{design.module.name}: chain {index} has {chain.length} flops, "
                            f"the stitch reported {reported[index]}")
        through = f"{chain.tile[0]} chain {chain.tile[1]}" if chain.tile else "-"
        inverts = "yes" if chain.inversions % 2 else "no"
        lines.append(f"{index:5d}  {chain.length:5d}  {reported.get(index, '-'):>8}  {chain.buffers:7d}  "
                     f"{chain.inverters:9d}  {inverts:>7}  {through}")
    tiles = sum(1 for instance in design.module.instances if instance.master in blocks)
    flops = len(design.scan_flops()) + tiles * tile_flops
    on_chains = sum(chain.length for chain in design.chains.values())
    lines += ["", f"scan flops in the netlist: {flops}, on chains: {on_chains}"]
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("chains: " + ("FAIL" if problems else "PASS"))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(1)

    write_package(args.package, design.chains, args.chains)


if __name__ == "__main__":
    main()
