#!/usr/bin/env python3
# Hand-off LEF check

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SIGNAL_LAYERS = {f"M{index}" for index in range(1, 8)}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
NUMBER = r"-?\d+(?:\.\d+)?"
NAME = r"[^\s;]+"


class LefError(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0, 0)
        self.pins = {}
        self.obstructions = []


# Each context accepts only these statements, so anything else fails the check.
STATEMENTS = {
    "file": [
        ("version", rf"VERSION {NUMBER} ;"),
        ("skip", r'BUSBITCHARS "\S\S" ;'),
        ("skip", r'DIVIDERCHAR "\S" ;'),
        ("units", r"UNITS"),
        ("macro", rf"MACRO ({NAME})"),
        ("library", r"END LIBRARY"),
    ],
    "units": [
        ("database", r"DATABASE MICRONS (\d+) ;"),
        ("close", r"END UNITS"),
    ],
    "macro": [
        ("skip", r"CLASS (?:BLOCK|CORE|PAD|RING|COVER|ENDCAP)(?: \w+)? ;"),
        ("skip", rf"FOREIGN {NAME}(?: {NUMBER} {NUMBER})? ;"),
        ("origin", rf"ORIGIN ({NUMBER}) ({NUMBER}) ;"),
        ("size", rf"SIZE ({NUMBER}) BY ({NUMBER}) ;"),
        ("skip", r"SYMMETRY (?:X|Y|R90)(?: (?:X|Y|R90))* ;"),
        ("pin", rf"PIN ({NAME})"),
        ("obs", r"OBS"),
        ("close", rf"END ({NAME})"),
    ],
    "pin": [
        ("skip", r"DIRECTION (?:INPUT|OUTPUT|OUTPUT TRISTATE|INOUT|FEEDTHRU) ;"),
        ("use", r"USE (SIGNAL|POWER|GROUND|CLOCK|ANALOG|SCAN|RESET|TIEOFF) ;"),
        ("skip", r"SHAPE (?:ABUTMENT|RING|FEEDTHRU) ;"),
        ("port", r"PORT"),
        ("close", rf"END ({NAME})"),
    ],
    "port": [
        ("layer", rf"LAYER ({NAME}) ;"),
        ("rect", rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;"),
        ("close", r"END"),
    ],
    "obs": [
        ("layer", rf"LAYER ({NAME}) ;"),
        ("rect", rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;"),
        ("close", r"END"),
    ],
}
PATTERNS = {
    context: [(kind, re.compile(pattern)) for kind, pattern in statements]
    for context, statements in STATEMENTS.items()
}


def to_units(text, units, where):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise LefError(f"{where}: bad number {text}")
    if value != value.to_integral_value():
        raise LefError(f"{where}: {text} is off the {units} per micron grid")
    return int(value)


def parse(path):
    with open(path, encoding="ascii") as handle:
        lines = handle.read().split("\n")

    macros = []
    units = None
    stack = ["file"]
    macro = pin = layer = None
    shapes = None
    ended = False
    for number, raw in enumerate(lines, 1):
        where = f"line {number}"
        text = " ".join(raw.split())
        if not text or text.startswith("#"):
            continue
        if ended:
            raise LefError(f"{where}: text after END LIBRARY: {text}")
        context = stack[-1]
        for kind, pattern in PATTERNS[context]:
            match = pattern.fullmatch(text)
            if match:
                break
        else:
            raise LefError(f"{where}: unknown statement in {context}: {text}")

        if kind == "skip" or kind == "version":
            pass
        elif kind == "units":
            stack.append("units")
        elif kind == "database":
            if units is not None:
                raise LefError(f"{where}: second DATABASE MICRONS")
            units = int(match.group(1))
            if units <= 0:
                raise LefError(f"{where}: DATABASE MICRONS must be positive")
        elif kind == "macro":
            if units is None:
                raise LefError(f"{where}: MACRO before DATABASE MICRONS")
            macro = Macro(match.group(1))
            macros.append(macro)
            stack.append("macro")
        elif kind == "library":
            ended = True
        elif kind == "origin":
            macro.origin = tuple(to_units(match.group(i), units, where) for i in (1, 2))
            if macro.origin != (0, 0):
                raise LefError(f"{where}: ORIGIN other than 0 0 is not supported")
        elif kind == "size":
            macro.size = tuple(to_units(match.group(i), units, where) for i in (1, 2))
            if min(macro.size) <= 0:
                raise LefError(f"{where}: SIZE must be positive")
        elif kind == "pin":
            name = match.group(1)
            if name in macro.pins:
                raise LefError(f"{where}: pin {name} given twice")
            pin = Pin(name)
            macro.pins[name] = pin
            stack.append("pin")
        elif kind == "use":
            pin.use = match.group(1)
        elif kind == "port":
            shapes = pin.shapes
            layer = None
            stack.append("port")
        elif kind == "obs":
            shapes = macro.obstructions
            layer = None
            stack.append("obs")
        elif kind == "layer":
            layer = match.group(1)
        elif kind == "rect":
            if layer is None:
                raise LefError(f"{where}: RECT before any LAYER")
            x1, y1, x2, y2 = (to_units(match.group(i), units, where) for i in range(1, 5))
            if x1 == x2 or y1 == y2:
                raise LefError(f"{where}: RECT has no area")
            shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
        elif kind == "close":
            if context == "macro" and match.group(1) != macro.name:
                raise LefError(f"{where}: END {match.group(1)} closes MACRO {macro.name}")
            if context == "pin" and match.group(1) != pin.name:
                raise LefError(f"{where}: END {match.group(1)} closes PIN {pin.name}")
            stack.pop()

    if len(stack) > 1:
        raise LefError(f"end of file inside {stack[-1]}")
    if not ended:
        raise LefError("no END LIBRARY")
    for macro in macros:
        if macro.size is None:
            raise LefError(f"MACRO {macro.name} has no SIZE")
    return units, macros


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


def box_text(box, units):
    return " ".join(microns(value, units) for value in box)


def area(boxes):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def check_cover(label, outline, shapes, what, units):
    holes = open_rectangles(outline, shapes)
    if not holes:
        return True, f"PASS {label}: outline covered by {what} ({count(len(shapes), 'rectangle')})"
    share = 100 * area(holes) / area([outline])
    first = ", ".join(box_text(hole, units) for hole in holes[:3])
    return False, (f"FAIL {label}: {count(len(holes), 'open rectangle')}, {share:.2f}% of the outline, "
                   f"not covered by {what}, first {first}")


def run_checks(macro, units):
    outline = (0, 0) + macro.size
    results = []

    # check the grid layers
    obstructions = {}
    for layer, box in macro.obstructions:
        obstructions.setdefault(layer, []).append(box)
    supply_m9 = [box for name in SUPPLY_PINS if name in macro.pins
                 for layer, box in macro.pins[name].shapes if layer == "M9"]
    results.append(check_cover("M8", outline, obstructions.get("M8", []), "OBS", units))
    results.append(check_cover("M9", outline, obstructions.get("M9", []) + supply_m9,
                               "OBS or a supply pin", units))

    # check the signal pins
    signals = [pin for pin in macro.pins.values() if pin.name not in SUPPLY_PINS]
    wrong = []
    for pin in signals:
        if pin.use in ("POWER", "GROUND"):
            wrong.append(f"{pin.name} is a supply pin other than VDD and VSS")
        elif not pin.shapes:
            wrong.append(f"{pin.name} has no shapes")
        else:
            layers = sorted({layer for layer, box in pin.shapes} - SIGNAL_LAYERS)
            if layers:
                wrong.append(f"{pin.name} on {' '.join(layers)}")
    if wrong:
        results.append((False, f"FAIL signal pins: {len(wrong)} of {len(signals)} pins off M1 to M7, "
                               f"first {'; '.join(wrong[:3])}"))
    else:
        results.append((True, f"PASS signal pins: {len(signals)} pins on M1 to M7 only"))

    # check the supply pins
    notes = []
    passed = True
    for name, use in SUPPLY_PINS.items():
        pin = macro.pins.get(name)
        if pin is None:
            passed = False
            notes.append(f"{name} missing")
            continue
        shapes = sum(1 for layer, box in pin.shapes if layer == "M9")
        if pin.use != use:
            passed = False
            notes.append(f"{name} has USE {pin.use}, not {use}")
        elif shapes == 0:
            passed = False
            notes.append(f"{name} has no M9 shape")
        else:
            notes.append(f"{name} has {count(shapes, 'M9 shape')}")
    results.append((passed, f"{'PASS' if passed else 'FAIL'} supply pins: {', '.join(notes)}"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off LEF for the level above.")
    parser.add_argument("lef")
    parser.add_argument("--macro", help="name the LEF's one macro must have")
    args = parser.parse_args()

    print(f"check_handoff_lef: reading {args.lef}", flush=True)
    try:
        units, macros = parse(args.lef)
        if len(macros) != 1:
            raise LefError(f"{len(macros)} macros, expected one")
        macro = macros[0]
        if args.macro and macro.name != args.macro:
            raise LefError(f"macro {macro.name}, expected {args.macro}")
    except (LefError, OSError, UnicodeDecodeError) as error:
        print(f"FAIL parse: {args.lef}: {error}")
        print("check_handoff_lef: FAIL, the LEF could not be read")
        return 1

    layers = []
    for layer, box in macro.obstructions:
        if layer not in layers:
            layers.append(layer)
    print(f"check_handoff_lef: macro {macro.name}, outline 0 0 {box_text(macro.size, units)}, "
          f"{count(len(macro.pins), 'pin')}, OBS on {' '.join(layers) or 'no layer'}")
    results = run_checks(macro, units)
    for passed, line in results:
        print(line)
    failed = sum(1 for passed, line in results if not passed)
    if failed:
        print(f"check_handoff_lef: FAIL, {failed} of {len(results)} checks failed")
        return 1
    print(f"check_handoff_lef: PASS, {len(results)} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
