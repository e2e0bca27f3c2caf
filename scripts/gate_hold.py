"""python3 gate_hold.py DUMP.vcd SCOPE: the ring stages' clock gates of release 2.1, judged
on the simulator's dump of a bench run of the tile (Ring stage clock gates).

Values are taken just before each rising edge of SCOPE.clk. A stage's gate is open at an
edge if the stage's valid bit is 1 after that edge (the stage took a step), or rst or
scan_en was 1 before it; the survivor histories of add-compare-select are also open on
clear. At an edge where its gate is closed, the stage's gated clock must not rise and none
of its data registers may change. The gated clock shows a gate left open even where the
data that it lets through equals the value held. The check also fails if a stage never
held (no closed edge), if a named signal is missing from the dump, or if the dump has fewer
than two edges.

Prints one line per stage and a verdict; exits 0 on pass, 1 on a failure, 2 on bad usage."""
import sys

# stage: (valid bit, extra enables, gated clock, data registers)
STAGES = [
    ("u_field", "u_field.valid", [], "u_field.gated_clk", ["step", "position", "history", "metric", "partial", "base",
                                      "current_single", "current_triple", "shift"]),
    ("u_level", "u_level.valid", [], "u_level.gated_clk", ["step", "position", "history", "metric", "level", "sample"]),
    ("u_energy", "u_energy.valid", [], "u_energy.gated_clk", ["step", "position", "history", "metric", "residual",
                                        "difference"]),
    ("u_acs data", "u_acs.valid", [], "u_acs.gated_clk", ["step", "position", "metric", "decision"]),
    ("u_acs history", "u_acs.valid", ["u_acs.clear"], "u_acs.history_clk", ["history"]),
]


def wanted_names():
    names = {"clk", "rst", "scan_en"}
    for stage, valid, extra, gated, registers in STAGES:
        unit = stage.split()[0]
        names.add(valid)
        names.add(gated)
        names.update(extra)
        names.update("%s.%s" % (unit, register) for register in registers)
    return names


def read_dump(path, scope):
    wanted = wanted_names()
    codes = {}
    stack = []
    snapshots = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                full = ".".join(stack + [words[4]])
                if full.startswith(scope + "."):
                    name = full[len(scope) + 1:]
                    if name in wanted:
                        codes.setdefault(words[3], []).append(name)
            elif words[0] == "$enddefinitions":
                break
        found = {name for names in codes.values() for name in names}
        missing = sorted(wanted - found)
        if missing:
            return None, missing
        clock_codes = [code for code, names in codes.items() if "clk" in names]
        clock_code = clock_codes[0]
        gated = {stage[3] for stage in STAGES}
        current = {}
        clock_value = "x"
        time = 0
        edge_times = []
        rise_times = []
        for line in handle:
            line = line.strip()
            if not line or line[0] == "$":
                continue
            if line[0] == "#":
                time = int(line[1:])
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            if code not in codes:
                continue
            if code == clock_code:
                if clock_value == "0" and value == "1":
                    snapshots.append(dict(current))
                    edge_times.append(time)
                clock_value = value
            for name in codes[code]:
                if name in gated and current.get(name) == "0" and value == "1":
                    rise_times.append((time, name))
                current[name] = value
    # a rise of a gated clock belongs to the edge of clk at the same time; one at another
    # time is put on the next edge and named as such
    index = {time: edge for edge, time in enumerate(edge_times)}
    rises = {}
    for time, name in rise_times:
        if time in index:
            rises.setdefault(index[time], set()).add(name)
        else:
            following = next((edge for edge, edge_time in enumerate(edge_times) if edge_time > time), len(edge_times))
            rises.setdefault(following, set()).add(name + " (off the clock edge)")
    return (snapshots, rises), []


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    dump, missing = read_dump(sys.argv[1], sys.argv[2])
    if missing:
        print("FAIL gate hold: not in the dump: %s" % ", ".join(missing))
        return 1
    snapshots, rises = dump
    if len(snapshots) < 2:
        print("FAIL gate hold: %d clock edges in the dump" % len(snapshots))
        return 1
    failed = False
    for stage, valid, extra, gated, registers in STAGES:
        unit = stage.split()[0]
        held = 0
        loads = 0
        wrong = []
        for edge in range(len(snapshots) - 1):
            before, after = snapshots[edge], snapshots[edge + 1]
            if before.get("rst") != "0" or before.get("scan_en") != "0":
                continue
            opened = after.get(valid) == "1" or any(before.get(name) == "1" for name in extra)
            changed = [register for register in registers
                       if before.get("%s.%s" % (unit, register)) != after.get("%s.%s" % (unit, register))]
            changed += sorted(name for name in rises.get(edge, ()) if name.startswith(gated))
            if not opened:
                held += 1
                if changed:
                    wrong.append((edge, changed))
            elif changed:
                loads += 1
        edges = len(snapshots) - 1
        line = "%s: %d edges, %d closed, %d open with a clock pulse or a load" % (stage, edges, held, loads)
        if wrong:
            edge, changed = wrong[0]
            print("FAIL %s; %d closed with a clock pulse or a load, the first at edge %d (%s)" % (line, len(wrong), edge, ", ".join(changed)))
            failed = True
        elif held == 0:
            print("FAIL %s; the stage never held, so the check shows nothing" % line)
            failed = True
        else:
            print("pass %s" % line)
    print("%s gate hold" % ("FAIL" if failed else "pass"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
