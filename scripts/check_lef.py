#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_lef.py : abstract LEF against the routed DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

import numpy

from views_def import DefError, read_design

failures = []


def say(text):
    print(f"check_lef:   {text}")


def fault(text):
    failures.append(text)


def stop(text):
    print(f"check_lef: FAIL {text}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        stop(f"{path} cannot be read: {error.strerror}")


# =============================================================================
# LEF
# =============================================================================

def layer_types(path):
    types, layer = {}, None
    for line in read_lines(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and layer is not None:
            types[layer] = words[1]
        elif words[:1] == ["END"] and words[1:] == [layer]:
            layer = None
    if not types:
        stop(f"{path} defines no layers")
    return types


def master_layers(paths, wanted):
    """Layers that the pins and obstructions of the wanted masters are drawn on."""
    layers, found, macro = set(), set(), None
    for path in paths:
        for line in read_lines(path):
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) >= 2:
                macro = words[1] if words[1] in wanted else None
                if macro:
                    found.add(macro)
            elif macro and words[:1] == ["LAYER"] and len(words) >= 2:
                layers.add(words[1])
    missing = wanted - found
    if missing:
        stop(f"no LEF describes the masters {', '.join(sorted(missing)[:5])}")
    return layers


def read_abstract(path, units):
    """Macro name, size, origin, pins and obstructions, in database units."""
    abstract = {"name": None, "size": None, "origin": (0, 0), "class": None, "pins": {}, "obstructions": {}}
    pin = layer = None
    in_obstruction = False

    def number(text, line_number):
        try:
            return int(Decimal(text) * units)
        except InvalidOperation:
            stop(f"{path} line {line_number}: '{text}' is no number")

    for line_number, line in enumerate(read_lines(path), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if abstract["name"] is not None:
                stop(f"{path} holds more than one macro")
            abstract["name"] = words[1]
        elif keyword == "CLASS" and pin is None:
            abstract["class"] = words[1]
        elif keyword == "SIZE":
            abstract["size"] = (number(words[1], line_number), number(words[3], line_number))
        elif keyword == "ORIGIN":
            abstract["origin"] = (number(words[1], line_number), number(words[2], line_number))
        elif keyword == "PIN":
            pin = words[1]
            abstract["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif keyword == "DIRECTION" and pin is not None:
            abstract["pins"][pin]["direction"] = words[1]
        elif keyword == "USE" and pin is not None:
            abstract["pins"][pin]["use"] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "END":
            if in_obstruction and len(words) == 1:
                in_obstruction = False
            elif pin is not None and words[1:2] == [pin]:
                pin = None
        elif keyword == "LAYER":
            layer = words[1]
            if in_obstruction:
                abstract["obstructions"].setdefault(layer, [])
        elif keyword in ("POLYGON", "VIA"):
            stop(f"{path} line {line_number}: {keyword} shapes are not handled")
        elif keyword == "RECT":
            values = [word for word in words[1:] if word != ";"]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if len(values) != 4:
                stop(f"{path} line {line_number}: unreadable RECT")
            x1, y1, x2, y2 = (number(value, line_number) for value in values)
            box = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            if in_obstruction:
                abstract["obstructions"][layer].append(box[1:])
            elif pin is not None:
                abstract["pins"][pin]["shapes"].append(box)
            else:
                stop(f"{path} line {line_number}: a RECT outside any pin or obstruction")
    if abstract["name"] is None or abstract["size"] is None:
        stop(f"{path} has no macro with a size")
    if not abstract["pins"]:
        stop(f"{path} has no pins")
    return abstract


# =============================================================================
# Coverage
# =============================================================================

def span(xs, ys, box):
    x1, y1, x2, y2 = box
    return (slice(numpy.searchsorted(xs, x1), numpy.searchsorted(xs, x2)),
            slice(numpy.searchsorted(ys, y1), numpy.searchsorted(ys, y2)))


def paint(boxes, xs, ys):
    grid = numpy.zeros((len(xs) - 1, len(ys) - 1), dtype=bool)
    for box in boxes:
        grid[span(xs, ys, box)] = True
    return grid


def cover(die, obstructions, pins):
    """Bare die area, obstruction area beyond the die, and the pins under an obstruction."""
    boxes = obstructions + [box for _, box in pins]
    xs = numpy.array(sorted({die[0], die[2], *(box[i] for box in boxes for i in (0, 2))}))
    ys = numpy.array(sorted({die[1], die[3], *(box[i] for box in boxes for i in (1, 3))}))
    cells = numpy.outer(numpy.diff(xs), numpy.diff(ys))
    inside = paint([die], xs, ys)
    blocked = paint(obstructions, xs, ys)
    opened = paint([box for _, box in pins], xs, ys)
    bare = float(cells[inside & ~blocked & ~opened].sum())
    outside = float(cells[blocked & ~inside].sum())
    buried = sorted({name for name, box in pins if blocked[span(xs, ys, box)].any()})
    return bare, outside, buried


# =============================================================================
# Checks
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract under test")
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True, help="LEF of every master in the layout")
    args = parser.parse_args()

    try:
        design = read_design(args.def_file)
    except DefError as error:
        stop(str(error))
    if not design.pins:
        stop(f"{args.def_file} has no pins")
    units = design.units
    abstract = read_abstract(args.lef, units)
    types = layer_types(args.tech_lef)
    um = lambda value: value / units

    # outline
    x1, y1, x2, y2 = design.die
    if abstract["name"] != design.name:
        fault(f"the macro is {abstract['name']}, the design {design.name}")
    if abstract["class"] != "BLOCK":
        fault(f"the macro is of class {abstract['class']}, not BLOCK")
    if abstract["size"] != (x2 - x1, y2 - y1):
        width, height = abstract["size"]
        fault(f"size {um(width)} by {um(height)} um, the die {um(x2 - x1)} by {um(y2 - y1)} um")
    if abstract["origin"] != (-x1, -y1):
        fault(f"origin {abstract['origin']} does not put the die corner at 0 0")
    say(f"{design.name}: {um(x2 - x1)} by {um(y2 - y1)} um, {len(design.pins)} pins in the DEF")

    # The abstract counts from the die corner; the DEF from its own origin.
    shift = lambda box: (box[0], box[1] - x1, box[2] - y1, box[3] - x1, box[4] - y1)
    die = (0, 0, x2 - x1, y2 - y1)

    # pins
    lef_pins = abstract["pins"]
    for name in sorted(set(lef_pins) - set(design.pins)):
        fault(f"pin {name} is in the LEF only")
    faults_before = len(failures)
    for name, pin in sorted(design.pins.items()):
        if name not in lef_pins:
            fault(f"pin {name} is missing from the LEF")
            continue
        lef_pin = lef_pins[name]
        if lef_pin["direction"] != pin.direction:
            fault(f"pin {name} is {lef_pin['direction']} in the LEF, {pin.direction} in the DEF")
        if lef_pin["use"] != pin.use:
            fault(f"pin {name} is of use {lef_pin['use']} in the LEF, {pin.use} in the DEF")
        expected = sorted(shift(shape) for shape in pin.shapes)
        found = sorted(lef_pin["shapes"])
        if expected != found:
            fault(f"pin {name} shapes differ from the DEF's: LEF {found[:2]}, DEF {expected[:2]}")
        if not any(s[1] == die[0] or s[2] == die[1] or s[3] == die[2] or s[4] == die[3] for s in found):
            fault(f"pin {name} does not reach the die edge")
    if len(failures) == faults_before:
        say(f"{len(design.pins)} pins equal by name, direction, use and shapes, each on the die edge")

    # layers in use
    masters = master_layers(args.cell_lef, design.masters)
    used = {layer for layer in design.layers | masters | {s[0] for p in design.pins.values() for s in p.shapes}
            if types.get(layer) == "ROUTING"}
    unknown = (design.layers | masters) - set(types)
    if unknown:
        stop(f"layers {', '.join(sorted(unknown))} are not in the technology LEF")
    obstructions = abstract["obstructions"]
    for layer in sorted(used - set(obstructions)):
        fault(f"layer {layer} is in use and has no obstruction")
    say(f"routing layers in use: {' '.join(sorted(used))}")

    # Cut layers need no obstruction of their own: a via needs metal on both
    # sides, and both are blocked.
    for layer, boxes in sorted(obstructions.items()):
        pins = [(p.name, shift(s)[1:]) for p in design.pins.values() for s in p.shapes if s[0] == layer]
        bare, outside, buried = cover(die, boxes, pins)
        if bare > 0:
            fault(f"layer {layer}: {bare / units ** 2:.3f} um2 of the die is neither blocked nor a pin")
        if outside > 0:
            fault(f"layer {layer}: an obstruction reaches {outside / units ** 2:.3f} um2 beyond the die")
        if buried:
            more = f" and {len(buried) - 3} more" if len(buried) > 3 else ""
            fault(f"layer {layer}: an obstruction covers pin {', '.join(buried[:3])}{more}")
        say(f"layer {layer:6} {len(boxes):4d} obstructions, {len(pins):3d} pin shapes open")

    if failures:
        for text in failures[:20]:
            print(f"check_lef:   {text}")
        stop(f"{len(failures)} faults in {args.lef}")
    print(f"check_lef: PASS {args.lef} matches {args.def_file}")


if __name__ == "__main__":
    main()
