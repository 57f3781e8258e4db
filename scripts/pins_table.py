"""Pins of a level's LEF abstract by bus, edge and layer, for the integration notes' Pins table.

Usage: python3 scripts/pins_table.py LEF MACRO

Prints one line for each bus (indices folded) and each edge and layer it uses: the edge, the
layer, the range of pin centres along the edge in um, and the count. The edge of a pin is the
die edge that its shape touches, or else the notch's edge.
"""

import re
import sys
from collections import defaultdict


def read_macro(path, macro):
    text = open(path).read()
    match = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (re.escape(macro), re.escape(macro)),
                      text, re.S | re.M)
    if not match:
        sys.exit(f"pins_table: no MACRO {macro} in {path}")
    body = match.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        sys.exit(f"pins_table: no SIZE in MACRO {macro}")
    pins = []
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = pin.group(1), pin.group(2)
        if re.search(r"USE\s+(POWER|GROUND)", block):
            continue
        layer = None
        rects = []
        for line in block.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                rects.append((layer, *map(float, found.groups())))
        if not rects:
            sys.exit(f"pins_table: pin {name} has no shape")
        pins.append((name, rects))
    return float(size.group(1)), float(size.group(2)), pins


def edge_of(rect, width, height):
    """The edge that a pin shape touches and the pin's position along it."""
    layer, x0, y0, x1, y1 = rect
    eps = 0.01
    if x0 < eps:
        return "west", (y0 + y1) / 2
    if y0 < eps:
        return "south", (x0 + x1) / 2
    if x1 > width - eps:
        return "east", (y0 + y1) / 2
    if y1 > height - eps:
        return "north", (x0 + x1) / 2
    # An L-shaped die: a pin on the notch's edges lies inside the bounding box. A shape taller
    # than wide sits on a horizontal edge (named by its top y), a wider one on an upright edge.
    if y1 - y0 > x1 - x0:
        return "notch, y = %.2f" % y1, (x0 + x1) / 2
    return "notch, x = %.2f" % x1, (y0 + y1) / 2


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    width, height, pins = read_macro(sys.argv[1], sys.argv[2])
    groups = defaultdict(list)
    for name, rects in pins:
        edge, position = edge_of(rects[0], width, height)
        groups[(re.sub(r"\[\d+\]$", "", name), edge, rects[0][0])].append(position)
    print(f"# {sys.argv[2]}: {width} x {height} um, {len(pins)} signal pins")
    for (base, edge, layer), positions in sorted(groups.items(), key=lambda g: (g[0][1], min(g[1]))):
        print(f"{base:24s} {edge:22s} {layer:4s} {min(positions):8.2f} to {max(positions):8.2f}"
              f"  {len(positions)}")


main()
