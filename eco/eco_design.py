#!/usr/bin/env python3
"""Write the design description of the patched copy, with every path under the copy's folder."""

import json
import sys


def moved(path, folder):
    return f"{folder}/{path}"


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_design.py DESIGN_JSON COPY_FOLDER OUTPUT")
    source, folder, output = sys.argv[1:]
    design = json.load(open(source))
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["inc"] = [moved(path, folder) for path in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [moved(path, folder) for path in bench[key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key], folder)
    design["flow"]["sdc"] = [moved(path, folder) for path in design["flow"]["sdc"]]
    with open(output, "w") as out:
        json.dump(design, out, indent=2)
        out.write("\n")


main()
