import argparse
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
TEXT_KEY = "text"


class MaskListError(Exception):
    pass


def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskListError("cannot read %s: %s" % (path, error))


# layer names
def layer_names(tech_path):
    tech = read_xml(tech_path)
    properties_file = tech.findtext("layer-properties_file")
    if not properties_file:
        raise MaskListError("%s names no layer properties file" % tech_path)
    properties = read_xml(os.path.join(os.path.dirname(tech_path), properties_file))

    names = {}
    for entry in properties.iter("properties"):
        # names read "19 / 251 M1 pin", the numbers first
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", entry.findtext("name") or "").split()
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if not name or not source:
            continue
        if len(name) > 1 and name[-1].lower() in PURPOSES:
            label = "_".join(name[:-1]) + PURPOSES[name[-1].lower()]
        else:
            label = "_".join(name)
        names.setdefault((int(source.group(1)), int(source.group(2))), label)

    # the stream map of the technology file names a few layers that the properties leave out
    for layer_map in tech.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", layer_map.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    # a name given to two GDS layers is kept for the first, the other is reported by number
    taken = set()
    for key in sorted(names):
        if names[key] in taken:
            del names[key]
        else:
            taken.add(names[key])
    if not names:
        raise MaskListError("no layer names in %s" % tech_path)
    return names


# layouts
def read_gds(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskListError("cannot read %s: %s" % (path, str(error).split(" in Layout.read")[0]))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise MaskListError("%s has %d top cells, not one" % (path, len(tops)))
    return layout, tops[0]


def layer_content(layout):
    content = {}
    for index in layout.layer_indexes():
        shapes = texts = 0
        for cell in layout.each_cell():
            found = cell.shapes(index)
            shapes += found.size()
            texts += sum(1 for _ in found.each(db.Shapes.STexts))
        if shapes:
            info = layout.get_info(index)
            content[(info.layer, info.datatype)] = (index, shapes, texts)
    return content


# comparison of one layer
layouts = []
contents = []
store = None


def compare_layer(key):
    global store
    if store is None:
        store = db.DeepShapeStore()
        store.threads = 1

    regions, labels = [], []
    for (layout, top), content in zip(layouts, contents):
        if key not in content:
            regions.append(db.Region())
            labels.append(db.Region())
            continue
        index, shapes, texts = content[key]
        regions.append(db.Region(top.begin_shapes_rec(index), store))
        if texts:
            # each text becomes a small box that carries its string, so a renamed label differs too
            labels.append(db.Texts(top.begin_shapes_rec(index), store).polygons(1, TEXT_KEY))
        else:
            labels.append(db.Region())

    # the count is of the pieces that the hierarchical XOR leaves, which can be split at cell
    # edges, while the area is exact
    difference = regions[0] ^ regions[1]
    same = db.Region.SamePropertiesConstraint
    texts = labels[0].dup().not_with(labels[1], same).count() + labels[1].dup().not_with(labels[0], same).count()
    return key, difference.count(), difference.area(), texts


def shape_count(key):
    return sum(content[key][1] for content in contents if key in content)


def compare(new, old, jobs):
    layouts[:] = [new, old]
    contents[:] = [layer_content(new[0]), layer_content(old[0])]

    # largest layers first, so the last job to finish is a short one
    keys = sorted(set(contents[0]) | set(contents[1]), key=shape_count, reverse=True)
    if jobs == 1:
        return {result[0]: result[1:] for result in map(compare_layer, keys)}

    # the workers are forked after both layouts are read, so they share them with this process
    # instead of reading them again
    with multiprocessing.get_context("fork").Pool(min(jobs, len(keys) or 1)) as pool:
        return {result[0]: result[1:] for result in pool.imap_unordered(compare_layer, keys)}


def read_expected(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise MaskListError("cannot read %s: %s" % (path, error.strerror))
    return {line.split("#")[0].split()[0] for line in lines if line.split("#")[0].split()}


def main():
    parser = argparse.ArgumentParser(description="Lists the GDS layers on which two layouts differ, "
                                     "and compares that list with an expected one.")
    parser.add_argument("new", help="GDS of the new release")
    parser.add_argument("old", help="GDS of the previous release")
    parser.add_argument("expected", help="layer names expected to differ, one a line")
    parser.add_argument("report", help="list to write")
    parser.add_argument("--tech", required=True, help="KLayout technology file of the kit (.lyt)")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared side by side, one thread each")
    arguments = parser.parse_args()

    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    summary = "mask list %s against %s" % (arguments.new, arguments.old)
    start = time.time()

    try:
        names = layer_names(arguments.tech)
        expected = read_expected(arguments.expected)
        new, old = read_gds(arguments.new), read_gds(arguments.old)
        if new[0].dbu != old[0].dbu:
            raise MaskListError("database units differ: %g um in %s, %g um in %s"
                                % (new[0].dbu, arguments.new, old[0].dbu, arguments.old))
        results = compare(new, old, max(1, arguments.jobs))
    except (MaskListError, RuntimeError) as error:
        line = "FAIL  %s: %s" % (summary, error)
        print(line)
        try:
            with open(arguments.report, "w") as report:
                report.write(line + "\n")
        except OSError:
            pass
        return 2

    dbu = new[0].dbu
    lines = [summary, "%-12s %-8s %10s %14s %8s  %s" % ("layer", "gds", "polygons", "area_um2", "texts", "note")]
    differing = set()
    for key in sorted(results):
        polygons, area, texts = results[key]
        if not polygons and not texts:
            continue
        number = "%d/%d" % key
        name = names.get(key, number)
        differing.add(name)
        note = ""
        if key not in contents[1]:
            note = "only in the new layout"
        elif key not in contents[0]:
            note = "only in the old layout"
        line = "%-12s %-8s %10d %14.6g %8d  %s" % (name, number, polygons, area * dbu * dbu, texts, note)
        lines.append(line.rstrip())
    lines.append("%d of %d layers differ" % (len(differing), len(results)))

    failures = ["FAIL  %s: differs, not in the expected list" % layer for layer in sorted(differing - expected)]
    failures += ["FAIL  %s: in the expected list, unchanged" % layer for layer in sorted(expected - differing)]
    if failures:
        lines += failures
        lines.append("FAIL  %s: %d layers disagree with the expected list %s"
                     % (summary, len(failures), arguments.expected))
    else:
        lines.append("pass  %s: the layers that differ are those of %s" % (summary, arguments.expected))

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("mask list: %d layers compared in %.0f s, %d jobs" % (len(results), time.time() - start, arguments.jobs))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
