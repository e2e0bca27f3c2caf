#!/usr/bin/env python3
"""Metal-only changes on a routed DEF."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_eco: {message}")


VIA_SHAPES = {}


def layer_widths(tech_lef):
    VIA_SHAPES.update(via_shapes(tech_lef))
    widths = {}
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and len(words) >= 3 and words[0] == "WIDTH" and words[2] == ";" and layer not in widths:
            widths[layer] = float(words[1])
    return widths


def via_shapes(tech_lef):
    """Metal rectangles of each fixed via, in microns, by layer."""
    shapes = {}
    via = None
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "VIA":
            via = words[1]
            shapes[via] = {}
        elif via and len(words) >= 2 and words[0] == "END" and words[1] == via:
            via = None
        elif via and len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif via and words and words[0] == "RECT" and layer.startswith("M"):
            shapes[via][layer] = tuple(float(value) for value in words[1:5])
    return shapes


def via_layers(name):
    match = re.fullmatch(r"VIA(\d)(\d)", name)
    if not match:
        fail(f"via {name} is not a plain stacked via")
    return ("M" + match.group(1), "M" + match.group(2))


class Def:
    """A DEF as lines, with its nets as statements that can be read and replaced."""

    def __init__(self, path):
        self.path = path
        self.lines = open(path).read().split("\n")
        self.units = None
        for line in self.lines:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                self.units = int(match.group(1))
                break
        self.start = self.index("NETS ")
        self.end = self.index("END NETS")
        self.nets = {}
        self.order = []
        statement = []
        for line in self.lines[self.start + 1:self.end]:
            statement.append(line)
            if line.rstrip().endswith(";"):
                name = statement[0].split()[1]
                self.nets[name] = statement
                self.order.append(name)
                statement = []
        if statement:
            fail(f"{path}: a net statement does not end")

    def index(self, prefix):
        for number, line in enumerate(self.lines):
            if line.startswith(prefix):
                return number
        fail(f"{self.path}: no section {prefix.strip()}")

    def write(self, path, nets=None, order=None, special=None, blockages=None):
        nets = nets if nets is not None else self.nets
        order = order if order is not None else self.order
        head = self.lines[:self.start]
        if special is not None:
            head = self.with_special(head, special)
        if blockages:
            head = self.with_blockages(head, blockages)
        body = [f"NETS {len(order)} ;"]
        for name in order:
            body.extend(nets[name])
        with open(path, "w") as out:
            out.write("\n".join(head + body + self.lines[self.end:]))

    def with_blockages(self, head, extra):
        begin = next(i for i, line in enumerate(head) if line.startswith("BLOCKAGES "))
        end = next(i for i, line in enumerate(head) if line.startswith("END BLOCKAGES"))
        count = int(head[begin].split()[1]) + len(extra)
        return head[:begin] + [f"BLOCKAGES {count} ;"] + head[begin + 1:end] + extra + head[end:]

    def with_special(self, head, extra):
        begin = next(i for i, line in enumerate(head) if line.startswith("SPECIALNETS "))
        end = next(i for i, line in enumerate(head) if line.startswith("END SPECIALNETS"))
        count = int(head[begin].split()[1]) + len(extra)
        lines = [f"SPECIALNETS {count} ;"] + head[begin + 1:end]
        for statement in extra:
            lines.extend(statement)
        return head[:begin] + lines + head[end:]


def parse_net(statement):
    """Name, connections, the text between them and the wiring, and the wiring's elements."""
    tokens = " ".join(statement).split()
    if tokens[0] != "-":
        fail(f"net statement starts with {tokens[0]}")
    name = tokens[1]
    position = 2
    connections = []
    while tokens[position] == "(":
        connections.append((tokens[position + 1], tokens[position + 2]))
        position += 4
    properties = []
    routing = None
    while position < len(tokens) and tokens[position] != ";":
        if tokens[position] != "+":
            fail(f"{name}: unexpected {tokens[position]}")
        if tokens[position + 1] == "ROUTED":
            routing = position + 2
            break
        properties.append(tokens[position + 1:position + 3])
        position += 3
    elements = []
    if routing is not None:
        elements = parse_wiring(name, tokens[routing:])
    return name, connections, properties, elements


def parse_wiring(name, tokens):
    elements = []
    position = 0
    layer = tokens[0]
    position = 1
    point = None
    while position < len(tokens):
        token = tokens[position]
        if token == ";":
            break
        if token == "NEW":
            layer = tokens[position + 1]
            point = None
            position += 2
        elif token == "(":
            x, y = tokens[position + 1], tokens[position + 2]
            if tokens[position + 3] != ")":
                fail(f"{name}: point with an extension")
            x = point[0] if x == "*" else int(x)
            y = point[1] if y == "*" else int(y)
            if point is not None:
                elements.append({"kind": "wire", "layer": layer, "from": point, "to": (x, y)})
            point = (x, y)
            position += 4
        elif token == "RECT":
            offsets = [int(value) for value in tokens[position + 2:position + 6]]
            elements.append({"kind": "rect", "layer": layer, "at": point, "offsets": offsets})
            position += 7
        elif token == "MASK" or token == "+" or token == "VIRTUAL":
            fail(f"{name}: wiring keyword {token} is not handled")
        else:
            lower, upper = via_layers(token)
            elements.append({"kind": "via", "name": token, "at": point, "layers": (lower, upper)})
            layer = upper if layer == lower else lower
            position += 1
    return elements


def element_boxes(element, widths, units):
    """Boxes by layer, in database units."""
    if element["kind"] == "via":
        x, y = element["at"]
        shapes = VIA_SHAPES[element["name"]]
        return [(layer, (x + round(shapes[layer][0] * units), y + round(shapes[layer][1] * units),
                         x + round(shapes[layer][2] * units), y + round(shapes[layer][3] * units)))
                for layer in element["layers"]]
    layer = element["layer"]
    if element["kind"] == "rect":
        x, y = element["at"]
        dx0, dy0, dx1, dy1 = element["offsets"]
        return [(layer, (x + dx0, y + dy0, x + dx1, y + dy1))]
    half = round(widths[layer] * units / 2)
    (x0, y0), (x1, y1) = element["from"], element["to"]
    return [(layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))]


def inside_overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def element_text(element, first):
    lead = "+ ROUTED" if first else "NEW"
    if element["kind"] == "via":
        x, y = element["at"]
        return f"{lead} {element['layers'][0]} ( {x} {y} ) {element['name']}"
    if element["kind"] == "rect":
        x, y = element["at"]
        offsets = " ".join(str(value) for value in element["offsets"])
        return f"{lead} {element['layer']} ( {x} {y} ) RECT ( {offsets} )"
    (x0, y0), (x1, y1) = element["from"], element["to"]
    second_x = "*" if x1 == x0 else str(x1)
    second_y = "*" if y1 == y0 else str(y1)
    return f"{lead} {element['layer']} ( {x0} {y0} ) ( {second_x} {second_y} )"


def net_text(name, connections, properties, elements):
    pins = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
    extra = " ".join(f"+ {key} {value}" for key, value in properties)
    lines = [f"    - {name} {pins} {extra}".rstrip()]
    for index, element in enumerate(elements):
        lines.append("      " + element_text(element, index == 0))
    lines[-1] += " ;"
    return lines


def read_plan(path):
    rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    header = rows[0]
    return [dict(zip(header, row)) for row in rows[1:]]


def neighbours(elements, boxes, index):
    found = []
    for other in range(len(elements)):
        if other == index or elements[other] is None:
            continue
        for layer, box in boxes[index]:
            if any(layer == other_layer and overlap(box, other_box) for other_layer, other_box in boxes[other]):
                found.append((other, layer))
                break
    return found


def is_pin_via(element):
    return element["kind"] == "via" and element["layers"][0] == "M1"


def pins_joined(elements, boxes):
    """Whether every pin via is reached from the first one."""
    pins = [index for index, element in enumerate(elements) if element is not None and is_pin_via(element)]
    if not pins:
        return True
    seen = {pins[0]}
    stack = [pins[0]]
    while stack:
        index = stack.pop()
        for other, _ in neighbours(elements, boxes, index):
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return all(pin in seen for pin in pins)


def spare_wiring(elements, boxes, index):
    """Whether the pins stay joined without this element."""
    element = elements[index]
    elements[index] = None
    joined = pins_joined(elements, boxes)
    elements[index] = element
    return joined


def components(elements, boxes):
    live = [index for index, element in enumerate(elements) if element is not None]
    seen = set()
    count = 0
    for start in live:
        if start in seen:
            continue
        count += 1
        stack = [start]
        seen.add(start)
        while stack:
            index = stack.pop()
            for other, _ in neighbours(elements, boxes, index):
                if other not in seen:
                    seen.add(other)
                    stack.append(other)
    return count


def cut(args):
    design = Def(args.start)
    widths = layer_widths(args.tech_lef)
    units = design.units
    plan = read_plan(args.plan)
    report = open(args.report, "w")
    nets = dict(design.nets)
    moved = {}
    for row in plan:
        moved.setdefault(row["from"], []).append(row)
    targets = {row["to"] for row in plan}

    removed_layers = {}
    for net_name, rows in sorted(moved.items()):
        name, connections, properties, elements = parse_net(nets[net_name])
        if any(inst == "PIN" for inst, _ in connections):
            fail(f"{net_name} reaches a port, which this cut does not handle")
        boxes = [element_boxes(element, widths, units) for element in elements]
        before = components(elements, boxes)
        queue = []
        for row in rows:
            pin = (row["instance"], row["pin"])
            if pin not in connections:
                fail(f"{net_name} has no pin {pin}")
            connections.remove(pin)
            pin_box = tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))
            seeds = [index for index, element in enumerate(elements)
                     if element["kind"] == "via" and element["layers"][0] == "M1" and overlap(boxes[index][0][1], pin_box)]
            if len(seeds) != 1:
                fail(f"{net_name}: {len(seeds)} vias on the pin {pin}")
            for index in seeds:
                queue.extend(other for other, _ in neighbours(elements, boxes, index))
                report.write(f"removed {net_name} {element_text(elements[index], False)[4:]}\n")
                removed_layers.setdefault(net_name, set()).update({"V1", "M1", "M2"})
                elements[index] = None
        while queue:
            index = queue.pop(0)
            if elements[index] is None or is_pin_via(elements[index]) or not spare_wiring(elements, boxes, index):
                continue
            queue.extend(other for other, _ in neighbours(elements, boxes, index))
            element = elements[index]
            report.write(f"removed {net_name} {element_text(element, False)[4:]}\n")
            if element["kind"] == "via":
                lower, upper = element["layers"]
                removed_layers[net_name].update({lower, upper, "V" + lower[1:]})
            else:
                removed_layers[net_name].add(element["layer"])
            elements[index] = None
        kept = [element for element in elements if element is not None]
        kept_boxes = [element_boxes(element, widths, units) for element in kept]
        after = components(kept, kept_boxes)
        if after != before:
            fail(f"{net_name}: wiring in {after} parts after the cut, {before} before")
        nets[net_name] = net_text(name, connections, properties, kept)
        report.write(f"net {net_name}: {len(elements) - len(kept)} of {len(elements)} wiring elements removed, "
                     f"layers {' '.join(sorted(removed_layers[net_name]))}\n")

    for target in sorted(targets):
        name, connections, properties, elements = parse_net(nets[target])
        for row in plan:
            if row["to"] == target:
                connections.append((row["instance"], row["pin"]))
        nets[target] = net_text(name, connections, properties, elements)
        report.write(f"net {target}: {len([row for row in plan if row['to'] == target])} pins added\n")
    design.write(args.output, nets=nets)
    report.close()


def hold(args):
    design = Def(args.cut)
    widths = layer_widths(args.tech_lef)
    units = design.units
    routed = set(args.nets) | blocking_nets(args, design, widths)
    margin = round(args.margin_um * units)
    region = None
    for name in routed:
        _, _, _, elements = parse_net(design.nets[name])
        for element in elements:
            for _, box in element_boxes(element, widths, units):
                region = box if region is None else (min(region[0], box[0]), min(region[1], box[1]),
                                                     max(region[2], box[2]), max(region[3], box[3]))
    for row in read_plan(args.plan):
        box = tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))
        region = box if region is None else (min(region[0], box[0]), min(region[1], box[1]),
                                             max(region[2], box[2]), max(region[3], box[3]))
    region = (region[0] - margin, region[1] - margin, region[2] + margin, region[3] + margin)

    blockages = pin_blockages(args, design, routed, widths)

    nets = {}
    special = []
    held = 0
    for name in design.order:
        net_name, connections, properties, elements = parse_net(design.nets[name])
        if name in routed:
            nets[name] = net_text(net_name, connections, properties, [])
            continue
        if not any(overlap(box, region) for element in elements
                   for _, box in element_boxes(element, widths, units)):
            continue
        held += 1
        special.append(special_text(net_name, connections, properties, elements, widths, units))
    design.write(args.output, nets=nets, order=sorted(routed), special=special, blockages=blockages)
    with open(args.region, "w") as out:
        out.write(" ".join(str(value) for value in region) + "\n")
        out.write(" ".join(sorted(routed)) + "\n")
    print(f"hold: {held} nets held as special wiring in {region}, {len(blockages)} blockages, "
          f"to route: {' '.join(sorted(routed))}")


def subtract(box, holes):
    pieces = [box]
    for hole in holes:
        cut_pieces = []
        for x0, y0, x1, y1 in pieces:
            if not (hole[0] < x1 and x0 < hole[2] and hole[1] < y1 and y0 < hole[3]):
                cut_pieces.append((x0, y0, x1, y1))
                continue
            if y0 < hole[1]:
                cut_pieces.append((x0, y0, x1, hole[1]))
            if hole[3] < y1:
                cut_pieces.append((x0, hole[3], x1, y1))
            low, high = max(y0, hole[1]), min(y1, hole[3])
            if x0 < hole[0]:
                cut_pieces.append((x0, low, hole[0], high))
            if hole[2] < x1:
                cut_pieces.append((hole[2], low, x1, high))
        pieces = cut_pieces
    return pieces


def via_keepout(name, at, layer, units, spacing):
    x, y = at
    x0, y0, x1, y1 = (round(value * units) for value in VIA_SHAPES[name][layer])
    return (x + x0 - spacing, y + y0 - spacing, x + x1 + spacing, y + y1 + spacing)


def blocking_nets(args, design, widths):
    """Nets whose remaining wiring covers a moved pin's old via site; they are routed again,
    so that the pin can keep its site."""
    start = Def(args.start)
    units = design.units
    spacing = round(widths["M2"] * units)
    sites = []
    for row in read_plan(args.plan):
        box = tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))
        for element in parse_net(start.nets[row["from"]])[3]:
            if is_pin_via(element) and overlap((*element["at"], *element["at"]), box):
                sites.append(via_keepout(element["name"], element["at"], "M2", units, spacing))
    found = set()
    for name in design.order:
        if name in args.nets:
            continue
        for element in parse_net(design.nets[name])[3]:
            if any(layer == "M2" and inside_overlap(box, site) for layer, box in element_boxes(element, widths, units)
                   for site in sites):
                found.add(name)
                break
    return found


def pin_blockages(args, design, routed, widths):
    """M2 blockages over the routed nets' pins, with a hole at each via site that the start
    layout had on them, so that the new wiring lands on the old M1 via sites. The held wires
    of other nets are left out of the blockages."""
    start = Def(args.start)
    units = start.units
    spacing = round(widths["M2"] * units)
    holes = []
    for name in routed | {row["from"] for row in read_plan(args.plan)}:
        for element in parse_net(start.nets[name])[3]:
            if element["kind"] == "via" and element["layers"][0] in ("M1", "M2"):
                holes.append(via_keepout(element["name"], element["at"], "M2", units, spacing))
    reach_x, reach_y = (round(value * units) for value in VIA_SHAPES["VIA12"]["M2"][2:4])
    boxes = [tuple(int(row[key]) for key in ("x0", "y0", "x1", "y1"))
             for row in read_plan(args.pins) if row["net"] in routed]
    area = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))
    for name in design.order:
        if name in routed:
            continue
        for element in parse_net(design.nets[name])[3]:
            for layer, box in element_boxes(element, widths, units):
                if layer == "M2" and overlap(box, area):
                    holes.append((box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing))
    rects = []
    for x0, y0, x1, y1 in boxes:
        rects.extend(subtract((x0 - reach_x, y0 - reach_y, x1 + reach_x, y1 + reach_y), holes))
    return [f"    - LAYER M2 RECT ( {x0} {y0} ) ( {x1} {y1} ) ;" for x0, y0, x1, y1 in rects]


def special_text(name, connections, properties, elements, widths, units):
    """A regular net as special wiring of the same shapes; special paths end flush, so each
    wire is drawn with its half-width extensions written out, and patches become rectangles."""
    pins = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
    use = " ".join(f"+ {key} {value}" for key, value in properties)
    lines = [f"    - {name} {pins} {use}".rstrip()]
    rects = []
    paths = []
    for element in elements:
        if element["kind"] == "rect":
            layer, (x0, y0, x1, y1) = element_boxes(element, widths, units)[0]
            rects.append(f"      + RECT {layer} ( {x0} {y0} ) ( {x1} {y1} )")
        else:
            paths.append(element)
    for index, element in enumerate(paths):
        lead = "+ ROUTED" if index == 0 else "NEW"
        if element["kind"] == "via":
            x, y = element["at"]
            lines.append(f"      {lead} {element['layers'][0]} 0 ( {x} {y} ) {element['name']}")
            continue
        layer, (x0, y0, x1, y1) = element_boxes(element, widths, units)[0]
        if x1 - x0 >= y1 - y0:
            middle = (y0 + y1) // 2
            lines.append(f"      {lead} {layer} {y1 - y0} ( {x0} {middle} ) ( {x1} * )")
        else:
            middle = (x0 + x1) // 2
            lines.append(f"      {lead} {layer} {x1 - x0} ( {middle} {y0} ) ( * {y1} )")
    lines.extend(rects)
    lines[-1] += " ;"
    return lines


def splice(args):
    design = Def(args.cut)
    routed = Def(args.routed)
    widths = layer_widths(args.tech_lef)
    units = design.units
    region_lines = open(args.region).read().split("\n")
    region = tuple(int(value) for value in region_lines[0].split())
    allowed = set(args.layers)
    nets = dict(design.nets)
    status = 0
    for name in region_lines[1].split():
        _, connections, properties, _ = parse_net(design.nets[name])
        _, routed_connections, _, elements = parse_net(routed.nets[name])
        if sorted(connections) != sorted(routed_connections):
            fail(f"{name}: the routing DEF has other pins")
        if not elements:
            fail(f"{name}: not routed")
        used = set()
        for element in elements:
            for layer, box in element_boxes(element, widths, units):
                used.add(layer)
                if not overlap(box, region) or box[0] < region[0] or box[2] > region[2] \
                        or box[1] < region[1] or box[3] > region[3]:
                    print(f"FAIL {name}: wiring outside the held region at {box}")
                    status = 1
            if element["kind"] == "via":
                used.add("V" + element["layers"][0][1:])
        if not used <= allowed:
            print(f"FAIL {name}: wiring on {' '.join(sorted(used - allowed))}")
            status = 1
        nets[name] = net_text(name, connections, properties, elements)
        print(f"splice: {name}: {len(elements)} wiring elements on {' '.join(sorted(used))}")
    design.write(args.output, nets=nets)
    sys.exit(status)


def move_cell(args):
    text = open(args.def_file).read()
    pattern = re.compile(r"^( *- " + re.escape(args.instance) + r" \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + args.dx), text)
    if count != 1:
        fail(f"{args.instance} found {count} times")
    open(args.def_file, "w").write(text)


def swap_master(args):
    text = open(args.def_file).read()
    pattern = re.compile(r"^( *- " + re.escape(args.instance) + r" )\S+", re.M)
    text, count = pattern.subn(lambda match: match.group(1) + args.master, text, count=1)
    if count != 1:
        fail(f"{args.instance} not found")
    open(args.def_file, "w").write(text)


def shift_wire(args):
    lines = open(args.def_file).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    pattern = re.compile(r"^(\s*NEW " + args.layer + r" \( -?\d+ )(-?\d+)( \) \( -?\d+ \* \).*)$")
    for number in range(start, len(lines)):
        match = pattern.match(lines[number])
        if match:
            lines[number] = match.group(1) + str(int(match.group(2)) + args.distance) + match.group(3)
            open(args.def_file, "w").write("\n".join(lines))
            print(f"shift-wire: line {number + 1}: {lines[number].strip()}")
            return
    fail(f"no wire on {args.layer}")


def move_pin(args):
    lines = open(args.def_file).read().split("\n")
    start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
    head = re.compile(r"^\s*- " + re.escape(args.pin) + r" \+ NET ")
    place = re.compile(r"^(\s*\+ (?:FIXED|PLACED) \( -?\d+ )(-?\d+)( \).*)$")
    for number in range(start, len(lines)):
        if lines[number].startswith("END PINS"):
            break
        if head.match(lines[number]):
            for line in range(number + 1, min(number + 8, len(lines))):
                match = place.match(lines[line])
                if match:
                    lines[line] = match.group(1) + str(int(match.group(2)) + args.dy) + match.group(3)
                    open(args.def_file, "w").write("\n".join(lines))
                    print(f"move-pin: line {line + 1}: {lines[line].strip()}")
                    return
    fail(f"pin {args.pin} not found")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("cut", help="move pins by a plan and remove the wiring that served only them")
    command.add_argument("--start", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=cut)

    command = commands.add_parser("hold", help="a routing DEF in which every other net near the changed ones is special")
    command.add_argument("--start", required=True)
    command.add_argument("--pins", required=True)
    command.add_argument("--cut", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--nets", nargs="+", required=True)
    command.add_argument("--margin-um", type=float, default=5.0)
    command.add_argument("--region", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=hold)

    command = commands.add_parser("splice", help="the routed nets' wiring put into the cut DEF")
    command.add_argument("--cut", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--tech-lef", required=True)
    command.add_argument("--region", required=True)
    command.add_argument("--layers", nargs="+", required=True)
    command.add_argument("--output", required=True)
    command.set_defaults(run=splice)

    command = commands.add_parser("move-cell")
    command.add_argument("def_file")
    command.add_argument("instance")
    command.add_argument("dx", type=int)
    command.set_defaults(run=move_cell)

    command = commands.add_parser("swap-master")
    command.add_argument("def_file")
    command.add_argument("instance")
    command.add_argument("master")
    command.set_defaults(run=swap_master)

    command = commands.add_parser("shift-wire")
    command.add_argument("def_file")
    command.add_argument("layer")
    command.add_argument("distance", type=int)
    command.set_defaults(run=shift_wire)

    command = commands.add_parser("move-pin")
    command.add_argument("def_file")
    command.add_argument("pin")
    command.add_argument("dy", type=int)
    command.set_defaults(run=move_pin)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
