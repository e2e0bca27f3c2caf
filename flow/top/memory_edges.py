import collections
import concurrent.futures
import os
import subprocess
import sys

import pya

# gds, design, deck, klayout, jobs, rules and out come from klayout -rd
orientations = {"r0": "N", "r90": "W", "r180": "S", "r270": "E", "m0": "FS", "m45": "FW", "m90": "FN", "m135": "FE"}
margin_x = 2.0
margin_y = 1.0
judged = rules.split()

layout = pya.Layout()
layout.read(gds)
top = layout.cell(design)
if top is None:
    print(f"memory_edges: {gds} has no cell {design}")
    sys.exit(1)
out = os.path.abspath(out)
os.makedirs(out, exist_ok=True)

# deck layers
# the deck reads datatype 0 alone, so pin shapes join the metal of their layer and labels
# are left out
layers = collections.defaultdict(list)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype in (0, 251):
        layers[info.layer].append(index)

# one window around each memory's pin column
windows = []
for inst in top.each_inst():
    cell = inst.cell
    if not cell.name.startswith("fakeram"):
        continue
    outline = cell.bbox()
    column = pya.Box()
    for index in layout.layer_indexes():
        if layout.get_info(index).datatype != 251:
            continue
        for shape in cell.shapes(index).each():
            box = shape.bbox()
            if box.left == outline.left or box.right == outline.right:
                column += box
    if column.empty():
        print(f"memory_edges: {cell.name} has no pins on its outline")
        sys.exit(1)
    window = column.transformed(inst.cplx_trans).to_dtype(layout.dbu).enlarged(margin_x, margin_y)
    place = inst.dbbox()
    orientation = orientations[inst.trans.to_s().split()[0]]
    windows.append((f"{cell.name} ({place.left:.3f}, {place.bottom:.3f}) {orientation}", window))
if not windows:
    print(f"memory_edges: no memory in {design}")
    sys.exit(1)

# cut
paths = []
for number, (memory, window) in enumerate(windows):
    cut = pya.Layout()
    cut.dbu = layout.dbu
    cut_top = cut.create_cell(design)
    search = window.to_itype(layout.dbu)
    for layer, indexes in sorted(layers.items()):
        region = pya.Region()
        for index in indexes:
            region.insert(top.begin_shapes_rec_touching(index, search))
        if not region.is_empty():
            cut_top.shapes(cut.layer(layer, 0)).insert(region)
    path = os.path.join(out, f"edge{number}")
    cut.write(path + ".gds")
    if os.path.exists(path + ".lyrdb"):
        os.remove(path + ".lyrdb")
    paths.append(path)


def run_deck(path):
    with open(path + ".log", "w") as log:
        command = [klayout, "-b", "-r", deck, "-rd", f"in_gds={path}.gds", "-rd", f"report_file={path}.lyrdb"]
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode


with concurrent.futures.ThreadPoolExecutor(max_workers=int(jobs)) as pool:
    statuses = list(pool.map(run_deck, paths))

# check
totals = collections.Counter()
failed = False
for (memory, window), path, status in zip(windows, paths, statuses):
    report = path + ".lyrdb"
    if status != 0 or not os.path.exists(report):
        print(f"FAIL  {memory}: the deck wrote no report (status {status}), see {path}.log")
        failed = True
        continue

    # markers inside the window, by rule
    database = pya.ReportDatabase("")
    database.load(report)
    counts = collections.Counter()
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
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
                print(f"FAIL  {memory}: unread marker {value} of {rule}")
                failed = True
                continue
            if window.touches(box):
                counts[rule] += 1
    totals.update(counts)
    broken = {rule: counts[rule] for rule in judged if counts[rule]}
    verdict = "FAIL" if broken else "pass"
    failed |= bool(broken)
    print(f"{verdict}  {memory}: " + ", ".join(f"{rule} {counts[rule]}" for rule in judged))

print(f"memory edges: {len(windows)} windows, " + ", ".join(f"{rule} {totals[rule]}" for rule in judged))
others = sorted(((rule.split() or ["unnamed"])[0], count) for rule, count in totals.items() if rule not in judged)
print("other rules: " + ", ".join(f"{rule} {count}" for rule, count in others))
sys.exit(1 if failed else 0)
