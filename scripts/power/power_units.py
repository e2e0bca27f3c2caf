"""python3 power_units.py NETLIST.v INSTANCES.tsv [SCALE]: the sign-off's power per instance
(INSTANCES.tsv, from its power check) summed by unit of the tile and by group, in mW, times
SCALE (default 1; 1.1 puts a run at 1.0 GHz at 1.1 GHz).

A register or clock gate belongs to the unit in its name (u_taps, u_samples, ...); the hop
registers (e_rst_n, e_smp_*, e_tap_*, w_dec_*) and the tile's own decision lane (lane_*) are
units of their own. Every other cell belongs to the unit of the nearest register, clock gate
or output port that it feeds: a search backward from their input pins through the netlist,
breadth first, so that logic, hold cells and clock buffers go to the registers that read
them. Spare cells, which feed nothing, are a unit of their own; fill and taps are left out.
A cell of the power table that the netlist lacks, or the reverse, fails the run."""
import collections
import math
import re
import sys

UNITS = ["samples", "taps", "schedule", "field", "level", "energy", "acs", "hop", "lane", "spare", "rest"]
NAMES = {"samples": "samples", "taps": "taps", "schedule": "schedule", "field": "field sums",
         "level": "level", "energy": "energy", "acs": "add-compare-select", "hop": "hop registers",
         "lane": "own decision lane", "spare": "spare cells", "rest": "the rest (ports only)"}
GROUPS = ["clock network", "registers", "hold cells", "spare cells", "other logic"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")


def unit_of_name(name):
    if name.startswith("spare_g"):
        return "spare"
    match = re.match(r"u_(\w+?)\.", name)
    if match:
        return {"acs": "acs"}.get(match.group(1), match.group(1))
    if re.match(r"(e_rst_n|e_smp_|e_tap_|w_dec_)", name):
        return "hop"
    if name.startswith("lane_"):
        return "lane"
    return None


def group_of(name, cell):
    if name.startswith("spare_g"):
        return "spare cells"
    if name.startswith(("clkbuf_", "clkload")) or cell.startswith("ICG"):
        return "clock network"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    if name.startswith("hold"):
        return "hold cells"
    return "other logic"


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if not cell.endswith(("_R", "_L", "_SL")):
            continue
        name = name.lstrip("\\")
        cells[name] = (cell, PIN.findall(body))
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s+)?(\w+);", text, re.MULTILINE):
        outputs.add(match.group(2))
    return cells, outputs


def main():
    if len(sys.argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    scale = float(sys.argv[3]) if len(sys.argv) > 3 else 1.0
    cells, outputs = read_netlist(sys.argv[1])
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            if pin in OUTPUT_PINS and net:
                driver[net.lstrip("\\").strip()] = name

    unit = {}
    queue = collections.deque()
    for name, (cell, pins) in cells.items():
        if cell.startswith(PHYSICAL):
            continue
        named = unit_of_name(name)
        sequential = cell.startswith(("SDF", "DFF", "DHL", "DLL", "ICG"))
        if named and (sequential or named == "spare"):
            unit[name] = named
            queue.append(name)
    if not queue:
        print("power_units: no register in %s" % sys.argv[1], file=sys.stderr)
        return 1
    # output ports start the search last, so that logic shared with a register goes to it
    port_starts = []
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            base = re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip())
            if pin in OUTPUT_PINS and base in outputs and name not in unit:
                port_starts.append(name)
    while queue:
        name = queue.popleft()
        cell, pins = cells[name]
        for pin, net in pins:
            if pin in OUTPUT_PINS or not net:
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

    table = collections.defaultdict(float)
    counts = collections.Counter()
    seen = set()
    with open(sys.argv[2]) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print("power_units: %s has another header" % sys.argv[2], file=sys.stderr)
            return 1
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                print("power_units: %s:%d: cannot read the line" % (sys.argv[2], number), file=sys.stderr)
                return 1
            name, cell = fields[0].lstrip("\\"), fields[1]
            if cell.startswith(PHYSICAL):
                continue
            if name not in cells:
                print("power_units: %s is not in the netlist" % name, file=sys.stderr)
                return 1
            total = float(fields[5])
            if not math.isfinite(total):
                print("power_units: %s:%d: power is not a number" % (sys.argv[2], number), file=sys.stderr)
                return 1
            seen.add(name)
            owner = unit.get(name, "rest")
            group = group_of(name, cell)
            table[owner, group] += total * 1e3 * scale
            counts[owner] += 1
    missing = [name for name, (cell, _) in cells.items() if not cell.startswith(PHYSICAL) and name not in seen]
    if missing:
        print("power_units: %d cells of the netlist have no power, such as %s" % (len(missing), missing[0]),
              file=sys.stderr)
        return 1

    width = max(len(NAMES[u]) for u in UNITS)
    rule = "=" * width + "  " + "  ".join("=" * 13 for _ in GROUPS) + "  ======  ======"
    print(rule)
    print("Unit".ljust(width) + "  " + "  ".join(g.rjust(13) for g in GROUPS) + "   Total   Cells")
    print(rule)
    for u in UNITS:
        values = [table[u, g] for g in GROUPS]
        print(NAMES[u].ljust(width) + "  " + "  ".join("%13.3f" % v for v in values)
              + "  %6.3f  %6d" % (sum(values), counts[u]))
    totals = [sum(table[u, g] for u in UNITS) for g in GROUPS]
    print("total".ljust(width) + "  " + "  ".join("%13.3f" % v for v in totals)
          + "  %6.3f  %6d" % (sum(totals), sum(counts.values())))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
