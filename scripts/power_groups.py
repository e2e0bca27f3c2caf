"""python3 power_groups.py INSTANCES.tsv...: the sign-off's power per instance summed by group,
as a reStructuredText table in mW with the cell count of each group."""
import math
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["clock network", "registers", "hold buffers", "spare cells", "other logic", "fill and taps"]
TOLERANCE_W = 1e-9


# spare flops are taken as spares before registers, although the sign-off's sequential
# figure counts them
def group(instance, cell):
    if instance.startswith("spare_g"):
        return "spare cells"
    if instance.startswith(("clkbuf_", "clkload")) or cell.startswith("ICG"):
        return "clock network"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill and taps"
    return "other logic"


def read_power(path):
    power = dict.fromkeys(GROUPS, 0.0)
    count = dict.fromkeys(GROUPS, 0)
    total = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise ValueError("%s: the header is not %s" % (path, " ".join(COLUMNS)))
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not all(fields[:2]):
                    raise ValueError
                values = [float(value) for value in fields[2:]]
                if not all(math.isfinite(value) for value in values):
                    raise ValueError
            except ValueError:
                raise ValueError("%s:%d: cannot read '%s'" % (path, number, line.rstrip("\n")))
            name = group(fields[0], fields[1])
            power[name] += values[3]
            count[name] += 1
            total.append(values[3])
    if not total:
        raise ValueError("%s: holds no instance" % path)

    column_sum = math.fsum(total)
    group_sum = math.fsum(power.values())
    if abs(group_sum - column_sum) > TOLERANCE_W:
        raise ValueError("%s: the groups sum to %.12g W, the total_w column to %.12g W" % (path, group_sum, column_sum))
    return power, count, column_sum


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) if i == 0 else cell.rjust(width)
                               for i, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


if len(sys.argv) < 2:
    print("usage: power_groups.py INSTANCES.tsv...", file=sys.stderr)
    sys.exit(2)

results = []
try:
    for path in sys.argv[1:]:
        results.append(read_power(path))
except OSError as error:
    print("power_groups: cannot read %s: %s" % (error.filename, error.strerror), file=sys.stderr)
    sys.exit(1)
except ValueError as error:
    print("power_groups: %s" % error, file=sys.stderr)
    sys.exit(1)

labels = []
for path in sys.argv[1:]:
    parts = path.split("/")
    labels.append(parts[-3] if parts[-2:] == ["power", "instances.tsv"] and len(parts) > 2 else path)

shown = [name for name in GROUPS if name != "fill and taps" or any(result[0][name] for result in results)]
rows = [["group"] + [label + unit for label in labels for unit in (" mW", " cells")]]
for name in shown + ["total"]:
    row = [name]
    for power, count, total in results:
        if name == "total":
            row += ["%.3f" % (total * 1e3), "%d" % sum(count[kind] for kind in shown)]
        else:
            row += ["%.3f" % (power[name] * 1e3), "%d" % count[name]]
    rows.append(row)
print(table(rows))
