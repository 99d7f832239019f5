#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_pin_plan.py : abstract LEF against a committed pin plan
# -----------------------------------------------------------------------------

"""Every signal pin of the abstract must have exactly the shapes of its row
in the pin plan (pin, edge, layer, x0, y0, x1, y1 in um), on the planned
edge of the abstract's outline, and every planned pin must be in the
abstract. Supply pins are left out: the grid writes them. A plan or abstract
that cannot be read, an empty plan and an unparsed line all fail."""

import argparse
import sys
from collections import Counter, defaultdict
from decimal import Decimal, InvalidOperation

from compare_lef import LefError, flatten, read_lef, show

SHOWN = 12


def read_plan(path):
    plan = defaultdict(Counter)
    edges = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{path} cannot be read: {getattr(error, 'strerror', None) or error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7:
            raise LefError(f"{path} line {number}: {len(fields)} fields, not 7")
        name, edge, layer = fields[:3]
        if edge not in ("north", "south", "east", "west"):
            raise LefError(f"{path} line {number}: edge '{edge}'")
        try:
            x0, y0, x1, y1 = (Decimal(value) for value in fields[3:])
        except InvalidOperation:
            raise LefError(f"{path} line {number}: cannot parse the rectangle")
        if edges.setdefault(name, edge) != edge:
            raise LefError(f"{path} line {number}: {name} on two edges")
        plan[name][(layer, ("RECT", "", (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))] += 1
    if not plan:
        raise LefError(f"{path} plans no pin")
    return plan, edges


def edge_of(shapes, width, height):
    found = set()
    for (_, shape) in shapes:
        x0, y0, x1, y1 = shape[2]
        for edge, touches in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0), ("north", y1 == height)):
            if touches:
                found.add(edge)
    return found


def main():
    parser = argparse.ArgumentParser(description="abstract LEF against a committed pin plan")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    try:
        plan, edges = read_plan(args.plan)
        macro = read_lef(args.lef)
    except LefError as error:
        print(f"check_pin_plan: FAIL {error}")
        return 1

    size = macro["statements"].get("SIZE")
    if not size:
        print("check_pin_plan: FAIL the abstract has no SIZE")
        return 1
    width, height = size[0], size[2]
    print(f"check_pin_plan: abstract {args.lef}, {show(width)} x {show(height)} um, plan {args.plan}")

    faults = []
    signal = 0
    for name, pin in sorted(macro["pins"].items()):
        if pin["statements"].get("USE") in ("POWER", "GROUND"):
            continue
        signal += 1
        shapes = flatten(pin["ports"])
        if name not in plan:
            faults.append(f"pin {name} is not in the plan")
            continue
        if shapes != plan[name]:
            lost = plan[name] - shapes
            added = shapes - plan[name]
            text = f"pin {name} shapes differ from the plan"
            if lost:
                layer, shape = sorted(lost, key=str)[0]
                text += f"; planned {layer} {' '.join(show(value) for value in shape[2])}"
            if added:
                layer, shape = sorted(added, key=str)[0]
                text += f"; abstract {layer} {' '.join(show(value) for value in shape[2])}"
            faults.append(text)
        on = edge_of(shapes, width, height)
        if edges[name] not in on:
            faults.append(f"pin {name} lies on the {' and '.join(sorted(on)) or 'no'} edge, planned {edges[name]}")
    for name in sorted(set(plan) - set(macro["pins"])):
        faults.append(f"planned pin {name} is not in the abstract")

    for fault in faults[:SHOWN]:
        print(f"check_pin_plan:   {fault}")
    if len(faults) > SHOWN:
        print(f"check_pin_plan:   and {len(faults) - SHOWN} more")
    if faults:
        print(f"check_pin_plan: FAIL, {len(faults)} differences in {signal} signal pins")
        return 1
    if signal != len(plan):
        print(f"check_pin_plan: FAIL, {signal} signal pins against {len(plan)} planned")
        return 1
    print(f"check_pin_plan: PASS, {signal} signal pins at their planned places and edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
