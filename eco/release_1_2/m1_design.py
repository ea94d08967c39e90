"""Points the patched copy's design.json at the copied RTL, bench, model and specification."""
import json
import os
import sys

copy = sys.argv[1]
path = os.path.join(copy, "design.json")
with open(path) as source:
    design = json.load(source)


def moved(name):
    if not os.path.exists(os.path.join(copy, name)):
        sys.exit(f"m1_design.py: {name} is not in {copy}")
    return os.path.join(copy, name)


design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])

with open(path, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
