#!/usr/bin/env python3
"""Pin map, supply pins and bump array of aed_top for the integration notes.

Reads the top's hand-off LEF and the bump array in the top's sign-off configuration, and prints
'figure NAME VALUE' and 'pins ...' lines. Any LEF statement inside a pin that it does not read, a
signal pin off the west and east edges, or a port group with no pin fails the run.
"""

import argparse
import re
import sys

# port groups as the integration notes list them, in order; a port goes to the first group that matches
GROUPS = [
    ("west", "syn_*", re.compile(r"^syn_")),
    ("west", "s_axi_*", re.compile(r"^s_axi_")),
    ("west", "axi_phase, clk, rst_n, axi_rst_n, test_mode, scan_en",
     re.compile(r"^(axi_phase|clk|rst_n|axi_rst_n|test_mode|scan_en)$")),
    ("west", "scan_in", re.compile(r"^scan_in\[")),
    ("east", "cor_*", re.compile(r"^cor_")),
    ("east", "scan_out", re.compile(r"^scan_out\[")),
]


def fail(message):
    print(f"fail {message}")
    fail.count += 1


fail.count = 0


def read_lef(path):
    """Return the die size and, for each pin, its use and list of (layer, rect)."""
    size = None
    pins = {}
    current = None
    layer = None
    in_port = False
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            match = re.match(r"^SIZE ([0-9.]+) BY ([0-9.]+) ;$", line)
            if match and current is None:
                size = (float(match.group(1)), float(match.group(2)))
                continue
            match = re.match(r"^PIN (\S+)$", line)
            if match:
                current = match.group(1)
                pins[current] = {"use": None, "direction": None, "shapes": []}
                continue
            if current is None:
                continue
            if line == f"END {current}":
                current = None
                layer = None
                continue
            match = re.match(r"^DIRECTION (\S+) ;$", line)
            if match:
                pins[current]["direction"] = match.group(1)
                continue
            match = re.match(r"^USE (\S+) ;$", line)
            if match:
                pins[current]["use"] = match.group(1)
                continue
            if line in ("PORT", "END"):
                in_port = line == "PORT"
                continue
            match = re.match(r"^LAYER (\S+) ;$", line)
            if match and in_port:
                layer = match.group(1)
                continue
            match = re.match(r"^RECT\s+(\S+) (\S+) (\S+) (\S+) ;$", line)
            if match and in_port and layer:
                pins[current]["shapes"].append((layer, tuple(float(v) for v in match.groups())))
                continue
            fail(f"{path}:{number}: unread line in pin {current}: {line}")
    if size is None:
        fail(f"{path}: no SIZE")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="hand-off LEF of aed_top")
    parser.add_argument("toml", help="sign-off configuration of aed_top, with the bump array")
    args = parser.parse_args()

    size, pins = read_lef(args.lef)
    if size:
        print(f"figure die_um {size[0]:.2f}x{size[1]:.2f}")
    signals = {name: pin for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    print(f"figure signal_pins {len(signals)}")

    # signal pins by edge and group
    grouped = {index: [] for index in range(len(GROUPS))}
    for name, pin in signals.items():
        if len(pin["shapes"]) != 1:
            fail(f"pin {name} has {len(pin['shapes'])} shapes, expected one")
            continue
        layer, (x0, y0, x1, y1) = pin["shapes"][0]
        edge = "west" if x0 <= 0.001 else "east" if size and x1 >= size[0] - 0.001 else None
        if edge is None:
            fail(f"pin {name} at x {x0} to {x1} is on neither the west nor the east edge")
            continue
        for index, (group_edge, _, pattern) in enumerate(GROUPS):
            if pattern.match(name):
                if group_edge != edge:
                    fail(f"pin {name} is on the {edge} edge, its group on the {group_edge} edge")
                grouped[index].append((name, layer, x0, y0, x1, y1))
                break
        else:
            fail(f"pin {name} is in no group")
    layers_seen = set()
    widths = {}
    for index, (edge, label, _) in enumerate(GROUPS):
        members = grouped[index]
        if not members:
            fail(f"group {label}: no pin")
            continue
        counts = {}
        for name, layer, x0, y0, x1, y1 in members:
            counts[layer] = counts.get(layer, 0) + 1
            layers_seen.add(layer)
            widths.setdefault(layer, set()).add(round(y1 - y0, 4))
        low = min(m[3] for m in members)
        high = max(m[5] for m in members)
        layer_text = " ".join(f"{layer}={counts[layer]}" for layer in sorted(counts))
        print(f"pins {edge} | {label} | {len(members)} | {layer_text} | {low:.3f} to {high:.3f}")
    for layer in sorted(widths):
        print(f"figure pin_width_{layer}_um {' '.join(str(w) for w in sorted(widths[layer]))}")

    # supply pins
    for name, pin in sorted(supplies.items()):
        by_layer = {}
        for layer, rect in pin["shapes"]:
            by_layer[layer] = by_layer.get(layer, 0) + 1
        print(f"figure supply_{name}_shapes " + " ".join(f"{k}={v}" for k, v in sorted(by_layer.items())))
        straps = sorted(((x0 + x1) / 2, x1 - x0) for layer, (x0, y0, x1, y1) in pin["shapes"]
                        if layer == "M9" and y1 - y0 > 0.9 * size[1])
        if straps:
            print(f"figure supply_{name}_m9_straps {len(straps)} x {straps[0][0]:.1f} to {straps[-1][0]:.1f}"
                  f" width {straps[0][1]:.2f}")
        else:
            fail(f"supply pin {name} has no M9 strap over the die's height")
    for name in ("VDD", "VSS"):
        if name not in supplies:
            fail(f"no supply pin {name}")

    # bump array, as the sign-off configuration gives it
    text = open(args.toml).read()
    for rail in ("VDD", "VSS"):
        match = re.search(rf"^sources\.{rail} = (\[.*\])$", text, re.M)
        if not match:
            fail(f"{args.toml}: no sources.{rail}")
            continue
        bumps = re.findall(r'\["(\w+)", ([0-9.]+), ([0-9.]+)\]', match.group(1))
        xs = sorted({float(b[1]) for b in bumps})
        ys = sorted({float(b[2]) for b in bumps})
        layers = sorted({b[0] for b in bumps})
        pitch = sorted({round(b - a, 2) for a, b in zip(xs, xs[1:])})
        print(f"figure bumps_{rail} {len(bumps)} ({len(xs)} x {len(ys)}) on {','.join(layers)}"
              f" x {xs[0]:.2f} to {xs[-1]:.2f} pitch {' '.join(map(str, pitch))}"
              f" rows {' '.join(f'{y:.2f}' for y in ys)}")
    print(f"done {fail.count}")
    return 1 if fail.count else 0


if __name__ == "__main__":
    sys.exit(main())
