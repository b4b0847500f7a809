#!/usr/bin/env python3
"""Design description of the patched copy"""

import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: design.py DESIGN.json COPY_DIR RUNS.txt")
    source, copy_dir, runs = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)

    # point the RTL and the bench at the patched copy
    def moved(path):
        if path.startswith("rtl/") or path.startswith("tb/"):
            return f"{copy_dir}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

    # add the bench runs of the change, one plusargs line each
    with open(runs) as handle:
        added = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    if not added:
        sys.exit(f"{runs}: no runs")
    for plusargs in added:
        if plusargs in design["bench"]["plusargs"]:
            sys.exit(f"{runs}: {plusargs} is already a run")
    design["bench"]["plusargs"] += added
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
