"""python3 check_pin_order.py REFERENCE.lef CANDIDATE.lef: fails if the candidate macro's
pins differ from the reference's in name, direction, use, edge, layer or order along their
edge. Positions and the outline may differ."""
import sys

from check_lef import LefError, read_lef

SHOWN = 20


def pin_edges(macro):
    width, _, height = macro["size"].split()
    width, height = float(width), float(height)
    edges = {}
    for name, pin in macro["pins"].items():
        shapes = sum(pin["ports"], [])
        if pin["use"] in ("POWER", "GROUND") or not shapes:
            continue
        layer, x0, y0, x1, y1 = shapes[0][0], *map(float, shapes[0][1:])
        if x0 <= 1e-6:
            edge, place = "west", (y0 + y1) / 2
        elif x1 >= width - 1e-6:
            edge, place = "east", (y0 + y1) / 2
        elif y0 <= 1e-6:
            edge, place = "south", (x0 + x1) / 2
        elif y1 >= height - 1e-6:
            edge, place = "north", (x0 + x1) / 2
        else:
            edge, place = "inside", 0.0
        edges[name] = (edge, sorted({shape[0] for shape in shapes}), place)
    return edges


def order(edges, edge):
    names = [name for name, value in edges.items() if value[0] == edge]
    return sorted(names, key=lambda name: (edges[name][2], name))


def compare(reference, candidate):
    differences = []
    old, new = pin_edges(reference), pin_edges(candidate)
    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            differences.append("pin %s: missing from the candidate" % name)
            continue
        if name not in reference["pins"]:
            differences.append("pin %s: not in the reference" % name)
            continue
        for key in ("direction", "use"):
            if reference["pins"][name][key] != candidate["pins"][name][key]:
                differences.append("pin %s: %s %s in the reference, %s in the candidate"
                                   % (name, key, reference["pins"][name][key], candidate["pins"][name][key]))
        if name in old and name in new:
            if old[name][0] != new[name][0]:
                differences.append("pin %s: %s edge in the reference, %s in the candidate" % (name, old[name][0], new[name][0]))
            if old[name][1] != new[name][1]:
                differences.append("pin %s: layers %s in the reference, %s in the candidate"
                                   % (name, " ".join(old[name][1]), " ".join(new[name][1])))
    for edge in ("west", "east", "south", "north", "inside"):
        before, after = order(old, edge), order(new, edge)
        if set(before) != set(after):
            continue
        for position, (first, second) in enumerate(zip(before, after)):
            if first != second:
                differences.append("%s edge: pin %d is %s in the reference, %s in the candidate"
                                   % (edge, position, first, second))
                break
    return differences, old


def main():
    if len(sys.argv) != 3:
        print("usage: check_pin_order.py REFERENCE.lef CANDIDATE.lef", file=sys.stderr)
        sys.exit(2)
    reference_path, candidate_path = sys.argv[1:]
    try:
        reference = read_lef(reference_path)
        candidate = read_lef(candidate_path)
    except LefError as error:
        print("check_pin_order: %s" % error, file=sys.stderr)
        sys.exit(2)

    differences, edges = compare(reference, candidate)
    for line in differences[:SHOWN]:
        print(line)
    if len(differences) > SHOWN:
        print("%d more differences" % (len(differences) - SHOWN))

    summary = "%s against %s" % (candidate_path, reference_path)
    if differences:
        print("FAIL  pin order %s: %d difference%s" % (summary, len(differences), "s"[:len(differences) > 1]))
        sys.exit(1)
    counts = ", ".join("%d %s" % (len(order(edges, edge)), edge) for edge in ("west", "east", "south", "north")
                       if order(edges, edge))
    print("pass  pin order %s: %d pins (%s), sides, layers and order kept" % (summary, len(edges), counts))


if __name__ == "__main__":
    main()
