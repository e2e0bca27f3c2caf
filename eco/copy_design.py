#!/usr/bin/env python3
# copy_design.py DESIGN COPY [RUN NEW_RUN]...: the design description with every source
# that the copy holds taken from the copy, and each bench run named replaced by the one
# after it, written to standard output
import json
import pathlib
import sys

design_file, copy, changes = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3:]
design = json.load(open(design_file))


def moved(path):
    return str(copy / path) if (copy / path).exists() else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
runs = design["bench"]["plusargs"]
for old, new in zip(changes[::2], changes[1::2]):
    runs[runs.index(old)] = new
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
