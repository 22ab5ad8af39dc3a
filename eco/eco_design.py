#!/usr/bin/env python3
"""Point a patched copy's design files at the copy's sources."""
import json
import sys

copy = sys.argv[1]
for name in sys.argv[2:]:
    path = f"{copy}/{name}"
    with open(path) as handle:
        design = json.load(handle)

    # Rewrite every source under rtl/, tb/ and models/ to its patched copy
    def move(files):
        moved = []
        for file in files:
            if file.split("/")[0] in ("rtl", "tb", "models"):
                moved.append(f"{copy}/{file}")
            else:
                moved.append(file)
        return moved

    design["files"] = move(design["files"])
    if "bench" in design:
        design["bench"]["files"] = move(design["bench"]["files"])
    if "model" in design and design["model"].split("/")[0] in ("rtl", "tb", "models"):
        design["model"] = f"{copy}/{design['model']}"
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {path} points at {copy}")
