import collections
import concurrent.futures
import os
import subprocess
import sys

import pya

# new_gds, old_gds, design, region, deck, klayout, jobs and out come from klayout -rd, as
# may fault (m2-space plants an M2 spacing fault into the new clip) and the releases'
# names, new_release and old_release (1.3 and 1.2 where they are not given)
fault = globals().get("fault", "")
releases = [(globals().get("new_release", "1.3"), new_gds), (globals().get("old_release", "1.2"), old_gds)]
def_units = 1000
margin = 2.0
m2_layer = 20


# The deck runs some names into their descriptions (V1.AUX.1V1.AUX.1 : ...) and leaves
# M1.S.2 blank, so a doubled name is halved and a blank one taken from the description.
def label(category):
    words = category.name().split() or category.description.split() or ["unnamed"]
    word = words[0]
    half = len(word) // 2
    return word[:half] if word[:half] == word[half:] else word


def stop(message):
    print(f"FAIL  eco drc: {message}")
    sys.exit(1)


if fault not in ("", "m2-space"):
    stop(f"unknown fault '{fault}'")

# window
with open(region) as lines:
    corners = lines.readline().split()
if len(corners) != 4:
    stop(f"{region} has no corners on its first line")
x0, y0, x1, y1 = (int(value) / def_units for value in corners)
change = pya.DBox(x0, y0, x1, y1)
window = change.enlarged(margin, margin)
out = os.path.abspath(out)
os.makedirs(out, exist_ok=True)
print(f"eco drc: window ({window.left:.3f}, {window.bottom:.3f}) to ({window.right:.3f}, {window.top:.3f}) um, "
      f"the change's region widened by {margin:g} um")


# An M2 bar 5 nm beside an M2 wire inside the change's region, on a track that is
# otherwise free. Both of its sides are longer than 36 nm, because the deck drops a
# spacing marker that touches a short M2 edge.
def plant_m2_space(cut, dbu):
    layer = cut.layer(m2_layer, 0)
    metal = pya.Region(cut.top_cell().shapes(layer)).merged()
    gap = round(0.005 / dbu)
    length = round(0.100 / dbu)
    depth = round(0.040 / dbu)
    clear = round(0.050 / dbu)
    inside = change.to_itype(dbu)
    for wire in sorted(metal.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom)):
        box = wire.bbox()
        if not wire.is_box() or not box.inside(inside):
            continue
        bars = []
        if box.width() >= 2 * length:
            middle = box.center().x
            bars.append(pya.Box(middle - length // 2, box.top + gap, middle + length // 2, box.top + gap + depth))
            bars.append(pya.Box(middle - length // 2, box.bottom - gap - depth, middle + length // 2, box.bottom - gap))
        if box.height() >= 2 * length:
            middle = box.center().y
            bars.append(pya.Box(box.right + gap, middle - length // 2, box.right + gap + depth, middle + length // 2))
            bars.append(pya.Box(box.left - gap - depth, middle - length // 2, box.left - gap, middle + length // 2))
        for bar in bars:
            near = metal.interacting(pya.Region(bar.enlarged(clear, clear)))
            if near.count() == 1 and near.bbox() == box:
                cut.top_cell().shapes(layer).insert(bar)
                shown = bar.to_dtype(dbu)
                print(f"fault: M2 bar ({shown.left:.3f}, {shown.bottom:.3f}) to ({shown.right:.3f}, {shown.top:.3f}) um, "
                      f"5 nm from the M2 wire at ({box.to_dtype(dbu).left:.3f}, {box.to_dtype(dbu).bottom:.3f})")
                return
    stop("no free place for the M2 fault in the change's region")


# clips
# the deck reads datatype 0 alone, so pin shapes join the metal of their layer
paths = []
for name, gds in releases:
    layout = pya.Layout()
    layout.read(gds)
    top = layout.cell(design)
    if top is None:
        stop(f"{gds} has no cell {design}")
    cut = pya.Layout()
    cut.dbu = layout.dbu
    cut_top = cut.create_cell(design)
    search = window.to_itype(layout.dbu)
    layers = collections.defaultdict(list)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype in (0, 251):
            layers[info.layer].append(index)
    for layer, indexes in sorted(layers.items()):
        shapes = pya.Region()
        for index in indexes:
            shapes.insert(top.begin_shapes_rec_touching(index, search))
        if not shapes.is_empty():
            cut_top.shapes(cut.layer(layer, 0)).insert(shapes)
    if cut.layer(m2_layer, 0) not in cut.layer_indexes() or cut_top.shapes(cut.layer(m2_layer, 0)).is_empty():
        stop(f"the window holds no M2 in {gds}")
    if fault and name == releases[0][0]:
        plant_m2_space(cut, layout.dbu)
    layout._destroy()

    path = os.path.join(out, "r" + name.replace(".", ""))
    cut.write(path + ".gds")
    if os.path.exists(path + ".lyrdb"):
        os.remove(path + ".lyrdb")
    paths.append(path)


def run_deck(path):
    with open(path + ".log", "w") as log:
        command = [klayout, "-b", "-r", deck, "-rd", f"in_gds={path}.gds", "-rd", f"report_file={path}.lyrdb"]
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode


with concurrent.futures.ThreadPoolExecutor(max_workers=min(int(jobs), len(paths))) as pool:
    statuses = list(pool.map(run_deck, paths))

# markers that touch the window, by rule
counts = {}
failed = False
for (name, gds), path, status in zip(releases, paths, statuses):
    report = path + ".lyrdb"
    if status != 0 or not os.path.exists(report):
        print(f"FAIL  release {name}: the deck wrote no report (status {status}), see {path}.log")
        failed = True
        continue
    database = pya.ReportDatabase("")
    database.load(report)
    markers = collections.Counter()
    for item in database.each_item():
        rule = label(database.category_by_id(item.category_id()))
        for value in item.each_value():
            if value.is_edge():
                box = pya.DBox(value.edge().p1, value.edge().p2)
            elif value.is_edge_pair():
                box = value.edge_pair().bbox()
            elif value.is_polygon():
                box = value.polygon().bbox()
            elif value.is_box():
                box = value.box()
            else:
                print(f"FAIL  release {name}: unread marker {value} of {rule}")
                failed = True
                continue
            if window.touches(box):
                markers[rule] += 1
    counts[name] = markers
if failed:
    stop("the comparison was not made")

# comparison
new, old = (counts[name] for name, _ in releases)
rules = sorted(set(new) | set(old))
width = max([len(rule) for rule in rules] + [4])
print(f"{'rule':<{width}}  {releases[0][0]:>6}  {releases[1][0]:>6}")
for rule in rules:
    print(f"{rule:<{width}}  {new[rule]:>6}  {old[rule]:>6}")
worse = [rule for rule in rules if new[rule] > old[rule]]
for rule in worse:
    print(f"FAIL  {rule}: {new[rule]} in release {releases[0][0]} against {old[rule]} in release {releases[1][0]}")
if worse:
    stop(f"{len(worse)} of {len(rules)} rules have more markers in release {releases[0][0]}")
print(f"pass  eco drc: no rule of {len(rules)} with markers has more in release {releases[0][0]} "
      f"({sum(new.values())} markers against {sum(old.values())})")
