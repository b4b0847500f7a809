#!/usr/bin/env python3
"""Design description of the patched copy"""

import json
import sys

MAX_RUNS = 12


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

    # take the whole run list of the patched bench, one plusargs line each
    with open(runs) as handle:
        listed = [" ".join(line.split()) for line in handle if line.strip() and not line.startswith("#")]
    if not listed:
        sys.exit(f"{runs}: no runs")
    if len(listed) > MAX_RUNS:
        sys.exit(f"{runs}: {len(listed)} runs, sign-off's design check allows {MAX_RUNS}")
    for index, plusargs in enumerate(listed):
        if plusargs in listed[:index]:
            sys.exit(f"{runs}: {plusargs} is listed twice")
    design["bench"]["plusargs"] = listed
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
