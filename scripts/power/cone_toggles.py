"""python3 cone_toggles.py NETLIST.v ACTIVITY.tcl PERIOD_NS: for the field sums, energy and
add-compare-select results (u_field.partial*, u_energy.residual*, u_acs.metric*) and the level
(u_level.level*), the mean toggles per cycle of the registers' outputs against those of the nets
in their logic cones. A cone is every cell that reaches the registers' data pins without
passing another register, so cones that share logic count it in each. ACTIVITY.tcl is the
sign-off's per-pin activity (toggles per second and duty)."""
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_units  # noqa: E402

RESULTS = [("field sums", r"u_field\.partial\["), ("energy", r"u_energy\.residual\["),
           ("add-compare-select", r"u_acs\.metric\["), ("level", r"u_level\.level\[")]
SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG")
CLOCKS = {"CLK", "SE", "SI", "ENA", "SE_N"}
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    density = {}
    for line in open(path):
        match = ACTIVITY.match(line.strip())
        if match:
            density[match.group(1).replace("\\", "")] = float(match.group(2))
    return density


def output_rate(name, pins, density, period):
    rates = [density[name + "." + pin] * period for pin, net in pins
             if pin in power_units.OUTPUT_PINS and net and name + "." + pin in density]
    return max(rates) if rates else None


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    cells, _ = power_units.read_netlist(sys.argv[1])
    density = read_activity(sys.argv[2])
    period = float(sys.argv[3]) * 1e-9
    driver = {}
    for name, (cell, pins) in cells.items():
        for pin, net in pins:
            if pin in power_units.OUTPUT_PINS and net:
                driver[net.lstrip("\\").strip()] = name

    rows = []
    for label, pattern in RESULTS:
        registers = [name for name, (cell, _) in cells.items()
                     if re.match(pattern, name) and cell.startswith(SEQUENTIAL[:-1])]
        cone = set()
        queue = collections.deque(registers)
        while queue:
            name = queue.popleft()
            cell, pins = cells[name]
            for pin, net in pins:
                if pin in power_units.OUTPUT_PINS or not net:
                    continue
                if name in registers and pin in CLOCKS:
                    continue
                source = driver.get(net.lstrip("\\").strip())
                if not source or source in cone or source in registers:
                    continue
                if cells[source][0].startswith(SEQUENTIAL) or source.startswith(("clkbuf_", "clkload")):
                    continue
                cone.add(source)
                queue.append(source)

        register_rates = [output_rate(name, cells[name][1], density, period) for name in registers]
        cone_rates = [output_rate(name, cells[name][1], density, period) for name in cone]
        missing = register_rates.count(None) + cone_rates.count(None)
        register_rates = [rate for rate in register_rates if rate is not None]
        cone_rates = [rate for rate in cone_rates if rate is not None]
        register_mean = sum(register_rates) / len(register_rates)
        cone_mean = sum(cone_rates) / len(cone_rates)
        rows.append((label, len(register_rates), register_mean, len(cone_rates), cone_mean,
                     cone_mean / register_mean, sum(cone_rates) / sum(register_rates), missing))

    rule = "==================  =========  =========  ======  =========  =====  ===========  ======="
    print(rule)
    print("Result              registers  toggles/c   nets   toggles/c  ratio  per change   no data")
    print(rule)
    for row in rows:
        print("%-18s  %9d  %9.4f  %6d  %9.4f  %5.2f  %11.1f  %7d" % row)
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
