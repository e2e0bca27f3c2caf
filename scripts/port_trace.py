"""python3 port_trace.py VCD SCOPE MODULE.sv OUT: the value of every port of the module
(read from its header in MODULE.sv) under SCOPE of a simulator's VCD, just before each rising
edge of clk, one line a cycle. python3 port_trace.py --compare A B: the first cycle in which
two traces differ, with the ports that differ; exit 1 on a difference, 2 on traces of unequal
length or without cycles."""
import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)\s*,?\s*$", re.MULTILINE)


def ports(path):
    text = open(path).read()
    header = text[:text.index(");")]
    names = [match.group(3) for match in PORT.finditer(header)]
    if "clk" not in names:
        sys.exit("port_trace: no clk among the ports of %s" % path)
    return names


def trace(vcd, scope, names, out):
    codes = {}
    stack = []
    with open(vcd) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and ".".join(stack) == scope and words[4] in names:
                codes.setdefault(words[3], []).append(words[4])
            elif words[0] == "$enddefinitions":
                break
        found = {name for group in codes.values() for name in group}
        missing = [name for name in names if name not in found]
        if missing:
            sys.exit("port_trace: %s has no %s under %s" % (vcd, ", ".join(missing), scope))
        clock = [code for code, group in codes.items() if "clk" in group][0]
        values = dict.fromkeys(names, "x")
        cycles = 0
        level = "x"
        with open(out, "w") as result:
            for line in handle:
                line = line.strip()
                if not line or line[0] in "$#":
                    continue
                if line[0] in "bB":
                    value, code = line[1:].split()
                else:
                    value, code = line[0], line[1:]
                if code not in codes:
                    continue
                if code == clock:
                    if level == "0" and value == "1":
                        result.write(" ".join("%s=%s" % (name, values[name]) for name in names if name != "clk") + "\n")
                        cycles += 1
                    level = value
                for name in codes[code]:
                    values[name] = value
    if cycles == 0:
        sys.exit("port_trace: no rising edge of clk in %s" % vcd)
    print("port_trace: %d cycles of %d ports from %s" % (cycles, len(names), vcd))


def compare(first, second):
    a = open(first).read().splitlines()
    b = open(second).read().splitlines()
    if not a or not b:
        print("port_trace: a trace without cycles")
        return 2
    for cycle, (left, right) in enumerate(zip(a, b)):
        if left != right:
            pairs = zip(left.split(), right.split())
            differ = [x.split("=")[0] for x, y in pairs if x != y]
            print("port_trace: cycle %d differs on %s" % (cycle, ", ".join(differ[:8])))
            return 1
    if len(a) != len(b):
        print("port_trace: %d against %d cycles" % (len(a), len(b)))
        return 2
    print("port_trace: %d cycles equal on every port" % len(a))
    return 0


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "--compare":
        sys.exit(compare(sys.argv[2], sys.argv[3]))
    if len(sys.argv) != 5:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    trace(sys.argv[1], sys.argv[2], ports(sys.argv[3]), sys.argv[4])
