"""python3 check_lef.py REFERENCE.lef CANDIDATE.lef: fails if the candidate macro's size,
pins, obstructions or layers differ from the reference's."""
import sys
from collections import Counter

SHOWN = 20


class LefError(Exception):
    pass


def statement(words, length, where):
    if len(words) != length or words[-1] != ";":
        raise LefError("%s: cannot read '%s'" % (where, " ".join(words)))
    return words[1:-1]


def read_lef(path):
    macros = []
    context = ["library"]
    shapes = layer = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError("cannot read %s: %s" % (path, error.strerror))

    for number, line in enumerate(lines, 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = "%s:%d" % (path, number)
        if not context:
            raise LefError("%s: text after END LIBRARY" % where)
        keyword, inside = words[0], context[-1]

        if inside == "library":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                statement(words, 3, where)
            elif words == ["UNITS"]:
                context.append("UNITS")
            elif keyword == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "class": None, "size": None, "pins": {}, "obs": []}
                macros.append(macro)
                context.append("MACRO")
            elif words == ["END", "LIBRARY"]:
                context.pop()
            else:
                raise LefError("%s: cannot read '%s'" % (where, line.strip()))

        elif inside == "UNITS":
            if keyword == "DATABASE":
                statement(words, 4, where)
            elif words == ["END", "UNITS"]:
                context.pop()
            else:
                raise LefError("%s: cannot read '%s'" % (where, line.strip()))

        elif inside == "MACRO":
            if keyword == "FOREIGN" and len(words) in (3, 5):
                statement(words, len(words), where)
            elif keyword == "CLASS" and len(words) in (3, 4):
                macro["class"] = " ".join(statement(words, len(words), where))
            elif keyword == "SIZE":
                width, by, height = statement(words, 5, where)
                if by != "BY":
                    raise LefError("%s: cannot read '%s'" % (where, line.strip()))
                macro["size"] = width + " BY " + height
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in macro["pins"]:
                    raise LefError("%s: pin %s is given twice" % (where, words[1]))
                pin = {"direction": None, "use": None, "ports": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                context.append("PIN")
            elif words == ["OBS"]:
                shapes, layer = macro["obs"], None
                context.append("OBS")
            elif words == ["END", macro["name"]]:
                context.pop()
            else:
                raise LefError("%s: cannot read '%s'" % (where, line.strip()))

        elif inside == "PIN":
            if keyword == "DIRECTION":
                pin["direction"] = statement(words, 3, where)[0]
            elif keyword == "USE":
                pin["use"] = statement(words, 3, where)[0]
            elif words == ["PORT"]:
                shapes, layer = [], None
                pin["ports"].append(shapes)
                context.append("PORT")
            elif words == ["END", pin_name]:
                context.pop()
            else:
                raise LefError("%s: cannot read '%s'" % (where, line.strip()))

        else:
            if keyword == "LAYER":
                layer = statement(words, 3, where)[0]
            elif keyword == "RECT" and layer:
                corners = statement(words, 6, where)
                try:
                    [float(value) for value in corners]
                except ValueError:
                    raise LefError("%s: cannot read '%s'" % (where, line.strip()))
                shapes.append((layer,) + tuple(corners))
            elif words == ["END"]:
                context.pop()
            else:
                raise LefError("%s: cannot read '%s'" % (where, line.strip()))

    if context not in ([], ["library"]):
        raise LefError("%s: ends inside %s" % (path, context[-1]))
    if len(macros) != 1:
        raise LefError("%s: holds %d macros, not one" % (path, len(macros)))
    return macros[0]


def layers(macro):
    used = {shape[0] for shape in macro["obs"]}
    for pin in macro["pins"].values():
        used.update(shape[0] for port in pin["ports"] for shape in port)
    return used


def compare_shapes(label, reference, candidate):
    reference, candidate = Counter(reference), Counter(candidate)
    lines = []
    for shape in sorted(reference - candidate):
        lines.append("%s: %s %s only in the reference" % (label, shape[0], " ".join(shape[1:])))
    for shape in sorted(candidate - reference):
        lines.append("%s: %s %s only in the candidate" % (label, shape[0], " ".join(shape[1:])))
    return lines


def compare(reference, candidate):
    differences = []
    for key in ("class", "size"):
        if reference[key] != candidate[key]:
            differences.append("%s: %s in the reference, %s in the candidate" % (key, reference[key], candidate[key]))

    for name in sorted(set(reference["pins"]) | set(candidate["pins"])):
        if name not in candidate["pins"]:
            differences.append("pin %s: missing from the candidate" % name)
            continue
        if name not in reference["pins"]:
            differences.append("pin %s: not in the reference" % name)
            continue
        old, new = reference["pins"][name], candidate["pins"][name]
        for key in ("direction", "use"):
            if old[key] != new[key]:
                differences.append("pin %s: %s %s in the reference, %s in the candidate" % (name, key, old[key], new[key]))
        shape_lines = compare_shapes("pin " + name, sum(old["ports"], []), sum(new["ports"], []))
        differences += shape_lines
        if not shape_lines and sorted(map(sorted, old["ports"])) != sorted(map(sorted, new["ports"])):
            differences.append("pin %s: the same shapes in different ports" % name)

    differences += compare_shapes("obs", reference["obs"], candidate["obs"])

    old, new = layers(reference), layers(candidate)
    for layer in sorted(old - new):
        differences.append("layer %s: used only in the reference" % layer)
    for layer in sorted(new - old):
        differences.append("layer %s: used only in the candidate" % layer)
    return differences


def main():
    if len(sys.argv) != 3:
        print("usage: check_lef.py REFERENCE.lef CANDIDATE.lef", file=sys.stderr)
        sys.exit(2)
    reference_path, candidate_path = sys.argv[1:]

    try:
        reference = read_lef(reference_path)
        candidate = read_lef(candidate_path)
    except LefError as error:
        print("check_lef: %s" % error, file=sys.stderr)
        sys.exit(2)

    differences = compare(reference, candidate)
    for line in differences[:SHOWN]:
        print(line)
    if len(differences) > SHOWN:
        print("%d more differences" % (len(differences) - SHOWN))

    summary = "%s against %s" % (candidate_path, reference_path)
    if differences:
        print("FAIL  lef %s: %d difference%s" % (summary, len(differences), "s"[:len(differences) > 1]))
        sys.exit(1)
    print("pass  lef %s: %d pins, %d obstructions, %d layers" % (summary, len(candidate["pins"]),
                                                               len(candidate["obs"]), len(layers(candidate))))


if __name__ == "__main__":
    main()
