"""python3 closure_diff.py OLD.v OLD.tsv OLD_SCALE NEW.v NEW.tsv [OLD_SYNTH.v NEW_SYNTH.v]: two
layouts of the tile compared by unit: cells, area (from the kit's LEF), drive and Vt mix, the
cells' origin by name and their summed power (mW; the old one's times OLD_SCALE). With the two
synthesis netlists, their cells and area by unit are shown too. A power table may be given as
a dash to leave power out."""
import collections
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402
import unit_map  # noqa: E402

LEFS = "/opt/orfs/flow/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"
ORIGINS = ["rebuffer", "hold", "clkbuf", "remap", "input", "output", "load"]


def read_areas():
    areas = {}
    for path in glob.glob(LEFS):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
                macro = None
    return areas


def vt_of(cell):
    return cell.rsplit("_", 1)[1]


def drive_of(cell):
    match = re.search(r"x(p?\d+)[a-z]*_ASAP7", cell)
    if not match:
        return "small"
    return "small" if match.group(1).startswith("p") or match.group(1) == "1" else "large"


def origin_of(name):
    for origin in ORIGINS:
        if name.startswith(origin):
            return origin
    return "synthesis"


def summarize(netlist, power_path, scale, areas):
    cells = unit_map.load(netlist)
    power = unit_map.read_power(power_path) if power_path != "-" else {}
    stats = collections.defaultdict(float)
    for name, (cell, unit, group) in cells.items():
        if cell not in areas:
            raise SystemExit("closure_diff: %s has no LEF area" % cell)
        for key in (unit, "total"):
            stats[key, "cells"] += 1
            stats[key, "area"] += areas[cell]
            stats[key, drive_of(cell)] += 1
            stats[key, vt_of(cell)] += 1
            stats[key, origin_of(name)] += 1
            if power:
                watts = power[name] * 1e3 * scale
                stats[key, "mW"] += watts
                stats[key, group] += watts
    return stats


def table(title, columns, rows):
    width = max(len(power_units.NAMES.get(unit, unit)) for unit in power_units.UNITS + ["total"])
    widths = [max(9, len(column)) for column, _ in columns]
    rule = "=" * width + "  " + "  ".join("=" * size for size in widths)
    print(title)
    print()
    print(rule)
    print("Unit".ljust(width) + "  " + "  ".join(column.rjust(size) for (column, _), size in zip(columns, widths)))
    print(rule)
    for unit in rows:
        values = [render(unit) for _, render in columns]
        print(power_units.NAMES.get(unit, unit).ljust(width) + "  "
              + "  ".join(value.rjust(size) for value, size in zip(values, widths)))
    print(rule)
    print()


def main():
    if len(sys.argv) not in (6, 8):
        print(__doc__, file=sys.stderr)
        return 2
    areas = read_areas()
    old = summarize(sys.argv[1], sys.argv[2], float(sys.argv[3]), areas)
    new = summarize(sys.argv[4], sys.argv[5], 1.0, areas)
    rows = power_units.UNITS + ["total"]

    def pair(key, form="%d"):
        return [("old " + key, lambda unit: form % old[unit, key]),
                ("new " + key, lambda unit: form % new[unit, key]),
                ("delta " + key, lambda unit: ("%+" + form[1:]) % (new[unit, key] - old[unit, key]))]

    table("Cells and area (um2) of the final netlists", pair("cells") + pair("area", "%.2f"), rows)

    mix = []
    for key in ["small", "large", "R", "L", "SL"]:
        mix += [("old " + key, lambda unit, key=key: "%d" % old[unit, key]),
                ("new " + key, lambda unit, key=key: "%d" % new[unit, key])]
    table("Drive (small: x1 and xp..) and Vt mix", mix, rows)

    origin = []
    for key in ["synthesis"] + ORIGINS:
        origin.append((key, lambda unit, key=key: "%+d" % (new[unit, key] - old[unit, key])))
    table("Change of cell count by origin (name prefix)", origin, rows)

    if old["total", "mW"] and new["total", "mW"]:
        table("Power (mW, TT)", pair("mW", "%.3f") + pair("other logic", "%.3f")
              + pair("registers", "%.3f") + pair("clock network", "%.3f") + pair("hold cells", "%.3f"), rows)

    if len(sys.argv) == 8:
        old = summarize(sys.argv[6], "-", 1.0, areas)
        new = summarize(sys.argv[7], "-", 1.0, areas)
        mix = []
        for key in ["small", "large", "R", "L", "SL"]:
            mix.append((key + " delta", lambda unit, key=key: "%+d" % (new[unit, key] - old[unit, key])))
        table("Synthesis netlists", pair("cells") + pair("area", "%.2f") + mix, rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
