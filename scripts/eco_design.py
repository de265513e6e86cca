#!/usr/bin/env python3
"""Design description of a patched copy of the project.

Usage: eco_design.py COPY COPY_PATH BASE OUT.json

Sources that differ from the frozen ones in BASE (relative to the project's
root) are named inside the copy (COPY_PATH), equal ones in BASE. Bench files
and the model that differ from this tree are named inside the copy, equal
ones keep their own path.
"""

import filecmp
import json
import os
import sys

copy, prefix, base, out = sys.argv[1:5]
design = json.load(open(os.path.join(copy, "design.json")))


def place(path, frozen):
    ours = os.path.join(frozen, path)
    theirs = os.path.join(copy, path)
    if not os.path.exists(theirs):
        sys.exit(f"ECO DESIGN ERROR {path} is missing from the copy")
    if os.path.exists(ours) and filecmp.cmp(ours, theirs, shallow=False):
        return os.path.normpath(ours)
    return os.path.join(prefix, path)


design["files"] = [place(path, base) for path in design["files"]]
design["bench"]["files"] = [place(path, ".") for path in design["bench"]["files"]]
design["model"] = place(design["model"], ".")
for path in design["files"] + design["bench"]["files"]:
    if path.startswith(prefix):
        print(f"patched: {path}")
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
