#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# views_lef.py : abstract obstructions with the pins left open
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from decimal import Decimal

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"^\s*RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;\s*$")


def fail(message):
    print(f"views_lef: FAIL {message}")
    sys.exit(1)


def to_units(text, units):
    return int(Decimal(text) * units)


def to_microns(value, units):
    return f"{Decimal(value) / units:f}"


def free_bands(width, height, holes):
    """Rectangles that cover the die outside the holes, one y band at a time."""
    edges = sorted({0, height, *(y for hole in holes for y in (hole[1], hole[3]))})
    bands = []
    for low, high in zip(edges, edges[1:]):
        cuts = sorted((x1, x2) for x1, y1, x2, y2 in holes if y1 <= low and y2 >= high)
        spans, start = [], 0
        for x1, x2 in cuts:
            if x1 > start:
                spans.append((start, x1))
            start = max(start, x2)
        if start < width:
            spans.append((start, width))
        if bands and bands[-1][2] == spans:
            bands[-1][1] = high
        else:
            bands.append([low, high, spans])
    return [(x1, low, x2, high) for low, high, spans in bands for x1, x2 in spans]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="abstract blocked over the die on every layer in use")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        with open(args.raw) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{args.raw} cannot be read: {error.strerror}")

    units = size = None
    pin_shapes = {}
    obstruction_layers = []
    obstruction_start = obstruction_end = None
    pin = layer = None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[0] == "DATABASE" and len(words) >= 3:
            units = int(words[2])
        elif words[0] == "SIZE":
            size = words[1], words[3].rstrip(";")
        elif words[0] == "ORIGIN" and (Decimal(words[1]) != 0 or Decimal(words[2]) != 0):
            fail(f"{args.raw} has its origin off the die corner")
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "OBS":
            obstruction_start = number
        elif words[0] == "END" and obstruction_start is not None and obstruction_end is None:
            obstruction_end = number
        elif words[0] == "END" and pin is not None and words[1:] == [pin]:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
            if obstruction_start is not None and obstruction_end is None:
                obstruction_layers.append([layer, []])
        elif words[0] in ("POLYGON", "VIA"):
            fail(f"{args.raw} has a {words[0]} shape, which is not handled")
        elif words[0] == "RECT":
            match = RECT.match(line)
            if not match or units is None:
                fail(f"{args.raw} line {number + 1} cannot be read")
            box = tuple(to_units(value, units) for value in match.groups())
            if obstruction_start is not None and obstruction_end is None:
                obstruction_layers[-1][1].append(box)
            elif pin is not None:
                pin_shapes.setdefault(layer, []).append(box)

    if units is None or size is None or obstruction_end is None or not pin_shapes:
        fail(f"{args.raw} lacks its units, size, pins or obstructions")
    width, height = (to_units(value, units) for value in size)

    # The abstract writer blocks each layer in use with one die-sized
    # rectangle, which also covers the pins. Anything else is refused, since
    # real shapes would be lost here.
    for name, boxes in obstruction_layers:
        if boxes != [(0, 0, width, height)]:
            fail(f"{args.raw} layer {name} is not blocked over the whole die")

    body = ["  OBS"]
    for name, _ in obstruction_layers:
        holes = [(max(0, x1), max(0, y1), min(width, x2), min(height, y2))
                 for x1, y1, x2, y2 in pin_shapes.get(name, [])]
        body.append(f"    LAYER {name} ;")
        for box in free_bands(width, height, holes):
            body.append("     RECT  " + " ".join(to_microns(value, units) for value in box) + " ;")
    body.append("  END")

    text = lines[:obstruction_start] + body + lines[obstruction_end + 1:]
    with open(args.output, "w") as handle:
        handle.write("\n".join(text) + "\n")
    opened = sum(len(shapes) for shapes in pin_shapes.values())
    print(f"views_lef: {len(obstruction_layers)} layers blocked, {opened} pin shapes left open, {args.output}")


if __name__ == "__main__":
    main()
