#!/usr/bin/env python3
# frame_region.py DEF REGION: the box, in DEF units, around the gates named eco_reset_*
# and the routing of every signal net on their pins, written as eco_drc.py reads a
# region: the corners on the first line, the nets on the second
import re
import sys

def_path, region_path = sys.argv[1], sys.argv[2]
text = open(def_path).read()


def section(name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        sys.exit(f"frame_region: no {name} section in {def_path}")
    return match.group(1)


# gates and their places
gates = {}
for name, x, y in re.findall(r"^\s*- (eco_reset_\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)",
                             section("COMPONENTS"), re.M):
    gates[name] = (int(x), int(y))
if len(gates) != 9:
    sys.exit(f"frame_region: {len(gates)} gates named eco_reset_* in {def_path}, not 9")

# routing points of the nets on the gates' pins
xs = [x for x, _ in gates.values()]
ys = [y for _, y in gates.values()]
nets = []
for block in re.split(r"\n\s*- ", section("NETS"))[1:]:
    name = block.split()[0]
    if not any(f"( {gate} " in block for gate in gates) or re.search(r"\+ USE (POWER|GROUND)", block):
        continue
    nets.append(name)
    tokens = block.replace("(", " ( ").replace(")", " ) ").split()
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT":
            index += 6
        elif token in ("NEW", "+", ";"):
            last = None
        elif token == "(" and index + 2 < len(tokens):
            first, second = tokens[index + 1], tokens[index + 2]
            numbers = [re.fullmatch(r"-?\d+", value) is not None for value in (first, second)]
            if all(numbers) or (last is not None and any(numbers) and "*" in (first, second)):
                last = (last[0] if first == "*" else int(first), last[1] if second == "*" else int(second))
                xs.append(last[0])
                ys.append(last[1])
        index += 1
if len(nets) < 18:
    sys.exit(f"frame_region: {len(nets)} nets on the gates' pins, fewer than 18")

with open(region_path, "w") as region:
    region.write(f"{min(xs)} {min(ys)} {max(xs)} {max(ys)}\n")
    region.write(" ".join(sorted(nets)) + "\n")
print(f"frame_region: {len(gates)} gates, {len(nets)} nets, box ({min(xs) / 1000:.3f}, {min(ys) / 1000:.3f}) "
      f"to ({max(xs) / 1000:.3f}, {max(ys) / 1000:.3f}) um")
