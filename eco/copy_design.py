#!/usr/bin/env python3
# copy_design.py DESIGN COPY: the design description with every source that the copy
# holds taken from the copy, written to standard output
import json
import pathlib
import sys

design_file, copy = sys.argv[1], pathlib.Path(sys.argv[2])
design = json.load(open(design_file))


def moved(path):
    return str(copy / path) if (copy / path).exists() else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=2)
print()
