#!/usr/bin/env python3
"""Design JSON of a patched source copy, with its paths taken from the project's root"""

import json
import os
import sys


def rebase(paths, folder):
    return [os.path.join(folder, path) for path in paths]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py SOURCE_FOLDER OUTPUT.json")
    folder, output = sys.argv[1:]
    with open(os.path.join(folder, "design.json")) as handle:
        design = json.load(handle)

    # rebase the RTL, the bench and its data, and check that each file is there
    design["files"] = rebase(design["files"], folder)
    design["inc"] = rebase(design.get("inc", []), folder)
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if key in bench:
            bench[key] = rebase(bench[key], folder)
    if design.get("model"):
        design["model"] = os.path.join(folder, design["model"])
    missing = [path for path in design["files"] + bench.get("files", []) if not os.path.isfile(path)]
    if missing:
        sys.exit(f"eco_design: FAIL missing in the copy: {' '.join(missing)}")

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {output}, {len(design['files'])} RTL files under {folder}")


if __name__ == "__main__":
    main()
