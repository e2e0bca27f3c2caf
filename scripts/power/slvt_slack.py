"""python3 slvt_slack.py NETLIST.v INSTANCES.tsv SLACK.tsv [SCALE]: the SLVT cells (_SL) of a
layout by unit, with the count and summed power (mW, times SCALE) of those whose worst setup
slack (SLACK.tsv, from cell_slack.tcl) is above 30, 60 and 100 ps. Cells that no timed path
passes are counted apart and in none of the columns above."""
import collections
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402
import unit_map  # noqa: E402

LIMITS = [30, 60, 100]


def main():
    if len(sys.argv) < 4:
        print(__doc__, file=sys.stderr)
        return 2
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0
    cells = unit_map.load(sys.argv[1])
    power = unit_map.read_power(sys.argv[2])
    slack = {}
    with open(sys.argv[3]) as handle:
        handle.readline()
        for line in handle:
            name, cell, value = line.rstrip("\n").split("\t")
            slack[name] = float(value)

    count = collections.Counter()
    watts = collections.Counter()
    for name, (cell, unit, group) in cells.items():
        if not cell.endswith("_SL"):
            continue
        if name not in slack or name not in power:
            print("slvt_slack: %s has no slack or no power" % name, file=sys.stderr)
            return 1
        keys = ["all"]
        if math.isinf(slack[name]):
            keys.append("untimed")
        else:
            keys += [limit for limit in LIMITS if slack[name] > limit]
        for key in keys:
            count[unit, key] += 1
            count["total", key] += 1
            watts[unit, key] += power[name] * 1e3 * scale
            watts["total", key] += power[name] * 1e3 * scale

    columns = ["all"] + LIMITS + ["untimed"]
    titles = ["all SLVT", "> 30 ps", "> 60 ps", "> 100 ps", "untimed"]
    width = max(len(name) for name in power_units.NAMES.values())
    rule = "=" * width + "  " + "  ".join("=" * 15 for _ in columns)
    print(rule)
    print("Unit".ljust(width) + "  " + "  ".join(title.rjust(15) for title in titles))
    print("".ljust(width) + "  " + "  ".join("cells      mW".rjust(15) for _ in columns))
    print(rule)
    for unit in power_units.UNITS + ["total"]:
        label = power_units.NAMES.get(unit, unit)
        print(label.ljust(width) + "  " + "  ".join(
            "%6d %8.3f" % (count[unit, key], watts[unit, key]) for key in columns))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
