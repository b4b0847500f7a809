#!/usr/bin/env python3
# Hand-off LEF writer

import argparse
import os
import re
import sys
from decimal import Decimal

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;")
LAYER = re.compile(r"LAYER (\S+) ;")


def fail(message):
    print(f"handoff_lef: FAIL {message}")
    sys.exit(1)


def to_units(text, units, number):
    value = Decimal(text) * units
    if value != value.to_integral_value():
        fail(f"line {number}: {text} is off the {units} per micron grid")
    return int(value)


def read_lef(lines):
    units = None
    macro = None
    size = None
    supply = []
    obstructions = {}
    obs_end = macro_end = None
    block = []
    use = layer = None
    pin_shapes = []
    for number, raw in enumerate(lines, 1):
        text = " ".join(raw.split())
        if not text or text.startswith("#"):
            continue
        context = block[-1] if block else "file"

        # follow the blocks
        if context == "file" and text == "UNITS":
            block.append("units")
        elif context == "units" and text == "END UNITS":
            block.pop()
        elif context == "units" and text.startswith("DATABASE MICRONS "):
            units = int(text.split()[2])
        elif context == "file" and text.startswith("MACRO "):
            if macro is not None:
                fail(f"line {number}: second macro {text.split()[1]}")
            if units is None:
                fail(f"line {number}: MACRO before DATABASE MICRONS")
            macro = text.split()[1]
            block.append("macro")
        elif context == "macro" and text.startswith("SIZE "):
            fields = text.split()
            size = (to_units(fields[1], units, number), to_units(fields[3], units, number))
        elif context == "macro" and text.startswith("ORIGIN "):
            fields = text.split()
            if Decimal(fields[1]) != 0 or Decimal(fields[2]) != 0:
                fail(f"line {number}: ORIGIN other than 0 0 is not supported")
        elif context == "macro" and text.startswith("PIN "):
            use = "SIGNAL"
            pin_shapes = []
            block.append("pin")
        elif context == "pin" and text.startswith("USE "):
            use = text.split()[1]
        elif context == "pin" and text == "PORT":
            layer = None
            block.append("port")
        elif context == "pin" and text.startswith("END "):
            if use in ("POWER", "GROUND"):
                supply += pin_shapes
            block.pop()
        elif context == "macro" and text == "OBS":
            layer = None
            block.append("obs")
        elif context in ("port", "obs") and text == "END":
            if context == "obs":
                obs_end = number - 1
            block.pop()
        elif context == "macro" and text == f"END {macro}":
            macro_end = number - 1
            block.pop()

        # collect the shapes
        elif context in ("port", "obs") and LAYER.fullmatch(text):
            layer = LAYER.fullmatch(text).group(1)
        elif context in ("port", "obs") and RECT.fullmatch(text) and layer:
            x1, y1, x2, y2 = (to_units(value, units, number) for value in RECT.fullmatch(text).groups())
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if context == "port":
                pin_shapes.append((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif context in ("port", "obs"):
            fail(f"line {number}: cannot read the geometry statement {text}")

    if macro is None or size is None or macro_end is None:
        fail("no complete macro with a SIZE")
    return units, macro, size, supply, obstructions, obs_end, macro_end


def open_rectangles(outline, shapes):
    """Split the part of outline that no shape covers into rectangles."""
    left_edge, bottom, right_edge, top = outline
    clipped = []
    for x1, y1, x2, y2 in shapes:
        box = (max(x1, left_edge), max(y1, bottom), min(x2, right_edge), min(y2, top))
        if box[0] < box[2] and box[1] < box[3]:
            clipped.append(box)
    edges = sorted({left_edge, right_edge} | {box[0] for box in clipped} | {box[2] for box in clipped})

    found = []
    running = {}
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        gaps = []
        level = bottom
        for low, high in spans:
            if low > level:
                gaps.append((level, low))
            level = max(level, high)
        if level < top:
            gaps.append((level, top))
        for gap in list(running):
            if gap not in gaps:
                found.append((running.pop(gap), gap[0], left, gap[1]))
        for gap in gaps:
            running.setdefault(gap, left)
    for gap, start in running.items():
        found.append((start, gap[0], right_edge, gap[1]))
    return sorted(found)


def microns(value, units):
    text = f"{Decimal(value) / units:f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def main():
    parser = argparse.ArgumentParser(description="Close M8 and M9 over a block in its hand-off LEF.")
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    print(f"handoff_lef: reading {args.source}", flush=True)
    with open(args.source, encoding="ascii") as handle:
        lines = handle.read().split("\n")
    units, macro, size, supply, obstructions, obs_end, macro_end = read_lef(lines)
    outline = (0, 0) + size
    outline_area = size[0] * size[1]
    print(f"handoff_lef: macro {macro}, outline 0 0 {microns(size[0], units)} {microns(size[1], units)}")

    # find the open parts of each grid layer
    supply_m9 = [box for layer, box in supply if layer == "M9"]
    if not supply_m9:
        fail("no supply pin shape on M9")
    added = []
    for layer, kept in (("M8", obstructions.get("M8", [])),
                        ("M9", obstructions.get("M9", []) + supply_m9)):
        holes = open_rectangles(outline, kept)
        if not holes:
            print(f"handoff_lef: {layer} outline already covered, nothing added")
            continue
        share = 100 * sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in holes) / outline_area
        noun = "rectangle" if len(holes) == 1 else "rectangles"
        print(f"handoff_lef: {layer} adding {len(holes)} OBS {noun} over {share:.2f}% of the outline")
        added.append(f"    LAYER {layer} ;")
        for hole in holes:
            added.append("     RECT  " + " ".join(microns(value, units) for value in hole) + " ;")

    # add the rectangles at the end of the OBS section, or in a new one
    if added:
        added.insert(0, "    # M8 and M9 closed over the block by scripts/handoff_lef.py")
    if obs_end is not None:
        lines[obs_end:obs_end] = added
    elif added:
        lines[macro_end:macro_end] = ["  OBS"] + added + ["  END"]
        added[:0] = ["  OBS"]
        added.append("  END")

    # write through a temporary file so that a failed run leaves no partial LEF
    temporary = args.target + ".tmp"
    with open(temporary, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, args.target)
    print(f"handoff_lef: wrote {args.target}, {len(added)} lines added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
