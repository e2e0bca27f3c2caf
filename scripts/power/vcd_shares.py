"""python3 vcd_shares.py DUMP.vcd SCOPE [CLOCK]: for every variable under SCOPE in a VCD of
the simulator, the share of rising edges of CLOCK (default SCOPE.clk) after which its value
differs from the one before (for a register: the share of cycles on which it loads a new
value), and its bit toggles per cycle. Values are taken as they stand just before each
rising edge. Prints tab-separated lines: name, width, changed share, toggles per bit and
cycle. A variable that never changes prints a share of 0; a dump without the clock fails."""
import sys


def read_vcd(path, scope):
    codes = {}
    stack = []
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
                width, code, name = int(words[2]), words[3], words[4]
                full = ".".join(stack + [name])
                if full.startswith(scope + "."):
                    codes.setdefault(code, []).append((full[len(scope) + 1:], width))
            elif words[0] == "$enddefinitions":
                break
        time = 0
        for line in handle:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                time = int(line[1:])
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:]
            if code in codes:
                yield time, code, value
    return codes


def main():
    if len(sys.argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    path, scope = sys.argv[1], sys.argv[2]
    clock = sys.argv[3] if len(sys.argv) > 3 else "clk"
    codes = {}
    stack = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "$scope":
                stack.append(words[2])
            elif words and words[0] == "$upscope":
                stack.pop()
            elif words and words[0] == "$var":
                full = ".".join(stack + [words[4]])
                if full.startswith(scope + "."):
                    codes.setdefault(words[3], []).append((full[len(scope) + 1:], int(words[2])))
            elif words and words[0] == "$enddefinitions":
                break
    clock_code = [code for code, names in codes.items() if any(name == clock for name, _ in names)]
    if not clock_code:
        print("vcd_shares: no clock %s under %s" % (clock, scope), file=sys.stderr)
        return 1
    clock_code = clock_code[0]
    current = {}
    before_edge = {}
    last_sampled = {}
    changed = dict.fromkeys(codes, 0)
    toggles = dict.fromkeys(codes, 0)
    edges = 0
    clock_value = "x"
    pending_time = None

    def sample():
        nonlocal edges
        edges += 1
        for code, value in before_edge.items():
            old = last_sampled.get(code)
            if old is not None and old != value:
                changed[code] += 1
                if len(old) == len(value):
                    toggles[code] += sum(a != b for a, b in zip(old, value))
                else:
                    width = max(len(old), len(value))
                    toggles[code] += sum(a != b for a, b in zip(old.zfill(width), value.zfill(width)))
            last_sampled[code] = value

    with open(path) as handle:
        for line in handle:
            if line.startswith("$enddefinitions"):
                break
        time = 0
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
            if code == clock_code:
                if clock_value == "0" and value == "1":
                    # values before the edge are those current now
                    before_edge.clear()
                    before_edge.update(current)
                    sample()
                clock_value = value
            if code in codes:
                current[code] = value
    if edges < 2:
        print("vcd_shares: fewer than two rising edges of %s" % clock, file=sys.stderr)
        return 1
    for code, names in sorted(codes.items(), key=lambda item: item[1][0][0]):
        for name, width in names:
            print("%s\t%d\t%.4f\t%.4f" % (name, width, changed[code] / (edges - 1),
                                          toggles[code] / (edges - 1) / width))
    return 0


if __name__ == "__main__":
    sys.exit(main())
