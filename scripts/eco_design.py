#!/usr/bin/env python3
"""Design file of a patched source copy: the RTL, bench, cases, spec and model paths point into it."""

import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_design.py SOURCE_COPY OUTPUT")
    source, output = sys.argv[1], sys.argv[2]
    with open(os.path.join(source, "design.json")) as handle:
        design = json.load(handle)

    def moved(path):
        full = os.path.join(source, path)
        if not os.path.exists(full):
            sys.exit(f"eco_design: {full} does not exist")
        return full

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "data", "inc"):
        bench[key] = [moved(path) for path in bench.get(key, [])]
    # The bench reads its case files from the folder that +cases names
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
