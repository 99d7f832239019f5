#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# swap_pins.py : two pin connections of one instance swapped
# -----------------------------------------------------------------------------
"""Writes a copy of a Verilog netlist in which two pins of one instance
take each other's nets, as a bad input for the equivalence proof."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--pins", nargs=2, required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.netlist) as file:
        text = file.read()
    match = re.search(r"\s" + re.escape(options.instance) + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        sys.exit(f"swap_pins: FAIL no instance {options.instance}")
    body = match.group(1)
    nets = {}
    for pin in options.pins:
        found = re.search(r"\." + pin + r"\(([^)]*)\)", body)
        if found is None:
            sys.exit(f"swap_pins: FAIL {options.instance} has no pin {pin}")
        nets[pin] = found.group(1)
    first, second = options.pins
    if nets[first] == nets[second]:
        sys.exit(f"swap_pins: FAIL {first} and {second} share one net")
    swapped = re.sub(r"\." + first + r"\(([^)]*)\)", "." + first + "(" + nets[second] + ")", body)
    swapped = re.sub(r"\." + second + r"\(([^)]*)\)", "." + second + "(" + nets[first] + ")", swapped)
    text = text[:match.start(1)] + swapped + text[match.end(1):]
    with open(options.output, "w") as file:
        file.write(text)
    print(f"swap_pins: {options.instance} takes {nets[second]} on {first} and {nets[first]} on {second}")


if __name__ == "__main__":
    main()
