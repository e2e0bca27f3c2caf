"""python3 glitch_share.py NETLIST.v PLAIN.tsv GLITCH.tsv: per unit, the power of two power
tables of one layout (a run without glitches and one with them, in the sign-off's
instances.tsv form) and the share of the second that the glitches add, for all cells and for
the unit's other logic alone."""
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402
import unit_map  # noqa: E402


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    cells = unit_map.load(sys.argv[1])
    plain = unit_map.read_power(sys.argv[2])
    glitch = unit_map.read_power(sys.argv[3])
    sums = collections.Counter()
    for name, (cell, unit, group) in cells.items():
        for key in (unit, "total"):
            sums[key, "plain"] += plain[name] * 1e3
            sums[key, "glitch"] += glitch[name] * 1e3
            if group == "other logic":
                sums[key, "plain logic"] += plain[name] * 1e3
                sums[key, "glitch logic"] += glitch[name] * 1e3

    width = max(len(name) for name in power_units.NAMES.values())
    rule = "=" * width + "  ========  ========  =====  ========  ========  ====="
    print(rule)
    print("Unit".ljust(width) + "  no glitch    glitch  share  logic no    logic   share")
    print(rule)
    for unit in power_units.UNITS + ["total"]:
        values = []
        for suffix in ("", " logic"):
            low, high = sums[unit, "plain" + suffix], sums[unit, "glitch" + suffix]
            share = 100.0 * (high - low) / high if high else 0.0
            values.append("%8.3f  %8.3f  %4.1f%%" % (low, high, share))
        print(power_units.NAMES.get(unit, unit).ljust(width) + "  " + "  ".join(values))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
