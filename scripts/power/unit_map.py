"""python3 unit_map.py NETLIST.v: prints each cell of the netlist with its unit and group,
tab-separated, by the same rules as power_units.py (which it imports). Physical cells are
left out."""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402

SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG")


def attribute(cells, outputs):
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            if pin in power_units.OUTPUT_PINS and net:
                driver[net.lstrip("\\").strip()] = name

    unit = {}
    queue = collections.deque()
    for name, (cell, pins) in cells.items():
        if cell.startswith(power_units.PHYSICAL):
            continue
        named = power_units.unit_of_name(name)
        if named and (cell.startswith(SEQUENTIAL) or named == "spare"):
            unit[name] = named
            queue.append(name)

    # ports are seeded only once the registers' search has run dry, as power_units.py does
    port_starts = []
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            base = re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip())
            if pin in power_units.OUTPUT_PINS and base in outputs and name not in unit:
                port_starts.append(name)
    while queue:
        name = queue.popleft()
        for pin, net in cells[name][1]:
            if pin in power_units.OUTPUT_PINS or not net:
                continue
            source = driver.get(net.lstrip("\\").strip())
            if source and source not in unit:
                unit[source] = unit[name]
                queue.append(source)
        if not queue and port_starts:
            for start in port_starts:
                if start not in unit:
                    unit[start] = "rest"
                    queue.append(start)
            port_starts = []
    return unit


def load(path):
    cells, outputs = power_units.read_netlist(path)
    unit = attribute(cells, outputs)
    table = {}
    for name, (cell, _) in cells.items():
        if cell.startswith(power_units.PHYSICAL):
            continue
        table[name] = (cell, unit.get(name, "rest"), power_units.group_of(name, cell))
    return table


def read_power(path):
    power = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            power[fields[0].lstrip("\\")] = float(fields[5])
    return power


def main():
    if len(sys.argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    for name, (cell, unit, group) in sorted(load(sys.argv[1]).items()):
        print("%s\t%s\t%s\t%s" % (name, cell, unit, group))
    return 0


if __name__ == "__main__":
    sys.exit(main())
