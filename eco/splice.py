#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# splice.py : routed nets of one DEF copied into another
# -----------------------------------------------------------------------------
"""Replaces the NETS entries of the listed nets in a DEF with those of a
second DEF, and adds the wiring of each branch net of the second DEF to the
entry of the net that it taps, leaving every other line as it is."""

import argparse
import sys


def net_entries(lines):
    """Returns {name: (first, last)} line spans of the NETS section."""
    entries = {}
    inside = False
    name = None
    first = 0
    for number, line in enumerate(lines):
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text == "END NETS":
            if name is not None:
                raise ValueError(f"net {name} does not end before END NETS")
            return entries
        if not inside:
            continue
        if name is None and text.startswith("- "):
            name = text.split()[1]
            first = number
        if name is not None and text.endswith(";"):
            entries[name] = (first, number)
            name = None
    raise ValueError("no complete NETS section")


def pins(entry):
    """Returns the words of a net entry ahead of its first option."""
    words = " ".join(line.strip() for line in entry).split()
    return words[:words.index("+")] if "+" in words else words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF that keeps every other net")
    parser.add_argument("--routed", required=True, help="DEF with the new wiring")
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--branches", required=True, help="file with a branch net and its net on each line")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    with open(options.base) as file:
        base = file.readlines()
    with open(options.routed) as file:
        routed = file.readlines()
    with open(options.nets) as file:
        names = [line.strip() for line in file if line.strip()]

    with open(options.branches) as file:
        branches = [line.split() for line in file if line.strip()]

    base_entries = net_entries(base)
    routed_entries = net_entries(routed)
    replaced = {}
    for name in names:
        if name not in base_entries or name not in routed_entries:
            sys.exit(f"splice: FAIL net {name} is missing from a DEF")
        first, last = routed_entries[name]
        entry = routed[first:last + 1]
        if not any("ROUTED" in line for line in entry) and pins(entry).count("(") > 1:
            sys.exit(f"splice: FAIL net {name} has no wiring in {options.routed}")
        base_first, base_last = base_entries[name]
        if any("ROUTED" in line for line in base[base_first:base_last + 1]):
            sys.exit(f"splice: FAIL net {name} still has wiring in {options.base}")
        if pins(base[base_first:base_last + 1]) != pins(entry):
            sys.exit(f"splice: FAIL net {name} has other pins in the two DEFs")
        replaced[base_first] = (base_last, entry)

    for branch, name in branches:
        if branch not in routed_entries or name not in base_entries:
            sys.exit(f"splice: FAIL branch {branch} of {name} is missing from a DEF")
        first, last = routed_entries[branch]
        words = " ".join(line.strip() for line in routed[first:last + 1]).rstrip(";").split()
        if "ROUTED" not in words:
            sys.exit(f"splice: FAIL branch {branch} has no wiring")
        wiring = " ".join(words[words.index("ROUTED") + 1:])
        base_first, base_last = base_entries[name]
        if base_first in replaced:
            sys.exit(f"splice: FAIL net {name} is both routed anew and tapped")
        entry = base[base_first:base_last + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice: FAIL tapped net {name} has no wiring in {options.base}")
        closing = entry[-1].rstrip("\n")
        if not closing.endswith(";"):
            sys.exit(f"splice: FAIL net {name} does not end its last line with ';'")
        indent = " " * (len(closing) - len(closing.lstrip()))
        segments = [" NEW " + part for part in wiring.split(" NEW ")]
        added = [f"{indent}{segment.strip()}\n" for segment in segments]
        added[-1] = added[-1].rstrip("\n") + " ;\n"
        entry = entry[:-1] + [closing[:-1].rstrip() + "\n"]
        replaced[base_first] = (base_last, entry + added)

    output = []
    number = 0
    while number < len(base):
        if number in replaced:
            last, entry = replaced[number]
            output.extend(entry)
            number = last + 1
        else:
            output.append(base[number])
            number += 1
    with open(options.output, "w") as file:
        file.writelines(output)
    print(f"splice: {len(replaced) - len(branches)} nets take their wiring from {options.routed}, "
          f"{len(branches)} nets gain a branch")


if __name__ == "__main__":
    main()
