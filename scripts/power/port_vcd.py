"""python3 port_vcd.py IN.vcd SCOPE NETLIST.v OUT.vcd: a copy of a VCD that keeps only the
variables of SCOPE (dotted, such as mlsd_tile_tb.dut) named after ports of the netlist's
module, under the same scope names."""
import re
import sys


def ports_of(path):
    text = open(path).read()
    return set(re.findall(r"^\s*(?:input|output|inout)\s+(?:wire\s+)?(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.MULTILINE))


def main():
    if len(sys.argv) != 5:
        print(__doc__, file=sys.stderr)
        return 2
    source, scope, netlist, target = sys.argv[1:]
    ports = ports_of(netlist)
    wanted = scope.split(".")
    stack = []
    kept = set()
    header = []
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:1] == ["$scope"]:
                stack.append(words[2])
            elif words[:1] == ["$upscope"]:
                stack.pop()
            elif words[:1] == ["$var"] and stack == wanted and words[4] in ports:
                kept.add(words[3])
                header.append(line)
            elif words[:1] == ["$enddefinitions"]:
                break
            elif words and words[0] in ("$date", "$version", "$timescale"):
                header.append(line)
        found = {line.split()[4] for line in header if line.startswith("$var")}
        if found != ports:
            print("port_vcd: ports without a variable: %s" % " ".join(sorted(ports - found)), file=sys.stderr)
            return 1
        out.writelines(line for line in header if not line.startswith("$var"))
        for name in wanted:
            out.write("$scope module %s $end\n" % name)
        out.writelines(line for line in header if line.startswith("$var"))
        out.write("$upscope $end\n" * len(wanted))
        out.write("$enddefinitions $end\n")

        # the $dumpvars block is flattened into ordinary changes at its time
        pending = None
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if text[0] == "#":
                pending = text
                continue
            if text.startswith("$"):
                continue
            if text[0] in "bBrR":
                code = text.split()[1]
            else:
                code = text[1:]
            if code not in kept:
                continue
            if pending:
                out.write(pending + "\n")
                pending = None
            out.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
