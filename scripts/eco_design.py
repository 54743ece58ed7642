#!/usr/bin/env python3
import json
import os
import sys

design_path, copy = sys.argv[1], sys.argv[2]
with open(design_path) as handle:
    design = json.load(handle)


# Every RTL, bench, model and constraint file of the design file is taken from the patched copy, which must
# hold it.
def moved(path):
    first = path.split("/", 1)[0]
    if first in ("rtl", "tb", "model", "constraints"):
        moved_path = os.path.join(copy, path)
        if not os.path.isfile(moved_path):
            sys.exit(f"eco_design: {moved_path} is missing")
        return moved_path
    return path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]
print(json.dumps(design, indent=2))
