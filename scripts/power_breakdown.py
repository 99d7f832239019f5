#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py : power by class, unit and clock level
# -----------------------------------------------------------------------------

import argparse
import csv
import math
import re
import sys
import tomllib
from collections import defaultdict

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KIT = "sky130_fd_sc_hd__"

CLASSES = (
    ("sram_budget", "SRAM budget"),
    ("sram_pins", "SRAM clock pins"),
    ("clock_buffers", "clock buffers"),
    ("clock_gates", "clock gates"),
    ("registers", "registers"),
    ("logic", "logic"),
    ("physical", "physical cells"),
)

# kit masters by kind, the size suffix taken off
PHYSICAL_CELLS = re.compile(r"(tapvpwrvgnd|fill|decap|diode|conb)$")
GATE_CELLS = re.compile(r"s?dlclkp$")
REGISTER_CELLS = re.compile(r"((sed|ed|sd|d)f[a-z]{3}|dl[rx][bt][np])$")
TREE_CELLS = re.compile(r"(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv|bufbuf|bufinv)$")

# clock tree builder, by port and by matched group
TREE_PORT_NAMES = (
    (r"pin_buffer", "pin buffer"),
    (r"root_\d+", "root"),
    (r"level(?P<level>\d+)_\d+", "level"),
    (r"level(?P<level>\d+)_\d+_delay", "level delay"),
    (r"local_\d+", "local"),
    (r"split", "split"),
    (r"split_delay", "split delay"),
)
TREE_GROUP_NAMES = (
    (r"head", "head"),
    (r"branch_\d+", "branch"),
    (r"leaf_buffer_\d+", "leaf buffer"),
)

# leaf buffers that a gate drives at level 0
GATE_LEAF = re.compile(r".+\.u_cell_leaf\d+")

# RTL clock gates and the copies that the tree builder makes of them
GATE_NAMES = (
    (re.compile(r"(?P<gate>.+)\.u_cell$"), "RTL gate"),
    (re.compile(r"(?P<gate>.+)\.u_cell_copy\d+$"), "copy"),
    (re.compile(r"(?P<gate>.+)\.u_cell_[a-z]+_\d+$"), "matched copy"),
)

# names of logic cells by origin, each with its row in the unit table
LOGIC_NAMES = (
    (re.compile(r"_\d+_$"), "unnamed logic"),
    (re.compile(r"(remap|rebuffer|load_slew|hold|input|output|max_cap|wire|fanout|antload|antbuf|split|clone)\d+$"),
     "layout repair"),
    (re.compile(r"spare_\d+_[a-z]+\d*$"), "spare cells"),
    (re.compile(r"[a-z_]+_(port_buffer\d*|crossing_buffer)$"), "port buffers"),
    (re.compile(r"[a-z]+_rst_n_(pin_buffer|root_\d+|trunk_repeater_\d+|level\d+_\d+|logic_buffer|logic_repeater)$"), "reset tree"),
)
REGISTER_NAMES = (
    (re.compile(r"spare_\d+_flop$"), "spare cells"),
)
UNIT = re.compile(r"(u_\w+)\.")
ANTENNA_LOAD = re.compile(r"antload\d+")


def fail(message):
    print(f"power_breakdown: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


# =============================================================================
# Inputs
# =============================================================================

def read_instances(path):
    try:
        handle = open(path, newline="", encoding="utf-8")
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    rows = []
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None:
            fail(f"{path} is empty")
        for column in COLUMNS:
            if column not in header:
                fail(f"{path} has no column {column}")
        index = {column: header.index(column) for column in COLUMNS}
        seen = set()
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(header):
                fail(f"{path} line {line} has {len(fields)} fields, not {len(header)}")
            row = {"instance": fields[index["instance"]], "cell": fields[index["cell"]]}
            for column in COLUMNS[2:]:
                try:
                    row[column] = float(fields[index[column]])
                except ValueError:
                    fail(f"{path} line {line}: {column} '{fields[index[column]]}' is no number")
                if not math.isfinite(row[column]):
                    fail(f"{path} line {line}: {column} is {fields[index[column]]}")
            if row["instance"] in seen:
                fail(f"{path} line {line}: {row['instance']} is listed twice")
            seen.add(row["instance"])
            rows.append(row)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_clocks(path):
    groups = {"clock": set(), "sequential": set()}
    ports = {}
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    with handle:
        for line, text in enumerate(handle, start=1):
            fields = text.split()
            if not fields or text.startswith("SCRIPT FINISHED"):
                continue
            if re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", text):
                continue
            if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in groups:
                groups[fields[1]].add(fields[2])
            elif fields[0] == "CLOCK" and len(fields) == 4:
                try:
                    ports[fields[1]] = (float(fields[2]), int(fields[3]))
                except ValueError:
                    fail(f"{path} line {line} cannot be read: {text.strip()}")
            else:
                fail(f"{path} line {line} cannot be read: {text.strip()[:80]}")
    for name, members in groups.items():
        if not members:
            fail(f"{path} has no GROUP {name} section")
    if not ports:
        fail(f"{path} has no CLOCK section")
    return groups, ports


def read_budgets(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"{path} cannot be read: {error}")
    budgets = limits.get("power", {}).get("macro_mw", {})
    if not budgets:
        fail(f"{path} gives no [power] macro_mw")
    return budgets


# =============================================================================
# Classification
# =============================================================================

def tree_role(name, ports):
    port_pattern = "|".join(re.escape(port) for port in sorted(ports, key=len, reverse=True))
    for pattern, stage in TREE_PORT_NAMES:
        match = re.fullmatch(rf"(?P<root>{port_pattern})_{pattern}", name)
        if match:
            if stage.startswith("level"):
                stage = stage.replace("level", f"level {int(match.group('level'))}", 1)
            return match.group("root"), stage
    for pattern, stage in TREE_GROUP_NAMES:
        match = re.fullmatch(rf"(?P<root>[a-z]+)_{pattern}", name)
        if match:
            return match.group("root"), stage
    if GATE_LEAF.fullmatch(name):
        return "gated", "gate leaf"
    return None


def unit_of(name, fallback):
    match = UNIT.match(name)
    return match.group(1) if match else fallback


def classify(row, ports, budgets):
    name, cell = row["instance"], row["cell"]
    if cell in budgets:
        return {"class": "sram_pins", "unit": unit_of(name, "macros")}
    if not cell.startswith(KIT):
        fail(f"{name}: cell {cell} is neither a kit cell nor a macro with a budget")
    kind = re.sub(r"_\d+$", "", cell[len(KIT):])
    tree = tree_role(name, ports)

    if PHYSICAL_CELLS.fullmatch(kind):
        return {"class": "physical", "unit": "physical cells"}

    if GATE_CELLS.fullmatch(kind):
        if tree:
            return {"class": "clock_gates", "unit": "clock tree", "tree": tree, "origin": "tree gate"}
        for pattern, origin in GATE_NAMES:
            match = pattern.fullmatch(name)
            if match:
                return {"class": "clock_gates", "unit": unit_of(name, "top"), "origin": origin,
                        "gate": match.group("gate")}
        fail(f"clock gate {name} ({cell}) has a name of no known origin")

    if tree:
        if not TREE_CELLS.fullmatch(kind):
            fail(f"clock tree cell {name} is a {cell}, which is no buffer or inverter")
        return {"class": "clock_buffers", "unit": "clock tree", "tree": tree}

    if REGISTER_CELLS.fullmatch(kind):
        for pattern, unit in REGISTER_NAMES:
            if pattern.fullmatch(name):
                return {"class": "registers", "unit": unit}
        if "$_" in name or UNIT.match(name):
            return {"class": "registers", "unit": unit_of(name, "top")}
        fail(f"register {name} ({cell}) has a name of no known origin")

    if UNIT.match(name):
        return {"class": "logic", "unit": unit_of(name, "top")}
    for pattern, unit in LOGIC_NAMES:
        if pattern.fullmatch(name):
            return {"class": "logic", "unit": unit}
    fail(f"{name} ({cell}) has a name of no known origin")


# The sign-off's clock group holds every cell with a clock on an output, and
# its sequential group every register and macro, so both must agree with the
# classes given by name.
def check_groups(rows, kinds, groups):
    by_name = {row["instance"]: kind for row, kind in zip(rows, kinds)}
    clocked = {name for name, kind in by_name.items() if kind["class"] in ("clock_buffers", "clock_gates")}
    stored = {name for name, kind in by_name.items() if kind["class"] in ("registers", "sram_pins")}
    for label, expected, found in (("clock", clocked, groups["clock"]), ("sequential", stored, groups["sequential"])):
        missing = sorted(found - set(by_name))
        if missing:
            fail(f"GROUP {label} names {len(missing)} instances that the power table lacks, such as {missing[0]}")
        unlisted = sorted(found - expected)
        if unlisted:
            fail(f"{len(unlisted)} instances of GROUP {label} are classed otherwise by name, "
                 f"such as {unlisted[0]} ({by_name[unlisted[0]]['class']})")
        extra = sorted(expected - found)
        if extra:
            fail(f"{len(extra)} instances classed by name as {label} cells are not in GROUP {label}, such as {extra[0]}")


# =============================================================================
# Tables
# =============================================================================

def mw(value):
    return value * 1e3


def summarize(folder, limits):
    rows = read_instances(f"{folder}/instances.tsv")
    groups, ports = read_clocks(f"{folder}/clocks.log")
    budgets = read_budgets(limits)
    kinds = [classify(row, ports, budgets) for row in rows]

    # Antenna repair hangs load cells on long clock nets too, and those count
    # with the clock tree.
    for row, kind in zip(rows, kinds):
        if ANTENNA_LOAD.fullmatch(row["instance"]) and row["instance"] in groups["clock"]:
            kind.update({"class": "clock_buffers", "unit": "clock tree", "tree": ("antenna", "antenna load")})
    check_groups(rows, kinds, groups)

    classes = defaultdict(lambda: {"cells": 0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0})
    levels = defaultdict(lambda: {"cells": 0, "total_w": 0.0})
    gates = defaultdict(lambda: {"cells": 0, "total_w": 0.0})
    units = defaultdict(lambda: defaultdict(float))
    macros = defaultdict(int)
    for row, kind in zip(rows, kinds):
        entry = classes[kind["class"]]
        entry["cells"] += 1
        for column in COLUMNS[2:]:
            entry[column] += row[column]
        units[kind["unit"]][kind["class"]] += row["total_w"]
        units[kind["unit"]]["cells"] += 1
        if "tree" in kind:
            root, stage = kind["tree"]
            if kind["class"] == "clock_gates":
                stage += " (gates)"
            levels[(root, stage)]["cells"] += 1
            levels[(root, stage)]["total_w"] += row["total_w"]
        if kind["class"] == "clock_gates":
            key = (row["cell"][len(KIT):], kind["origin"])
            gates[key]["cells"] += 1
            gates[key]["total_w"] += row["total_w"]
        if kind["class"] == "sram_pins":
            macros[row["cell"]] += 1

    budget = sum(count * budgets[cell] * 1e-3 for cell, count in macros.items())
    classes["sram_budget"] = {"cells": sum(macros.values()), "internal_w": 0.0, "switching_w": 0.0,
                              "leakage_w": 0.0, "total_w": budget}
    for cell, count in macros.items():
        units["macro budget"]["sram_budget"] += count * budgets[cell] * 1e-3
    return {"folder": folder, "classes": classes, "levels": levels, "gates": gates, "units": units,
            "ports": ports, "macros": macros, "budgets": budgets, "cells": len(rows)}


# ports first, each from its pin down to its leaves, then the matched groups
STAGES = ("pin buffer", "root", "split", "split delay", "level", "local", "gate leaf", "head", "branch", "leaf buffer",
          "antenna load")


def stage_order(key, ports):
    root, stage = key
    base = stage.replace(" (gates)", "").split()
    level = -int(base[1]) if base[0] == "level" else 0
    name = " ".join(base) if base[0] != "level" else "level"
    return (root not in ports, root, STAGES.index(name), level, stage)


def print_classes(summary, other):
    print(f"Power by class of {summary['folder']}, in mW")
    print()
    head = f"{'class':<17}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}"
    if other:
        head += f"{'against':>10}{'ratio':>8}"
    print(head)
    total = {"cells": 0, "internal_w": 0.0, "switching_w": 0.0, "leakage_w": 0.0, "total_w": 0.0}
    other_total = 0.0
    for key, label in CLASSES:
        entry = summary["classes"].get(key, {"cells": 0, "internal_w": 0.0, "switching_w": 0.0,
                                             "leakage_w": 0.0, "total_w": 0.0})
        if key != "sram_budget":
            total["cells"] += entry["cells"]
        for column in COLUMNS[2:]:
            total[column] += entry[column]
        line = (f"{label:<17}{entry['cells']:>8}{mw(entry['internal_w']):>10.2f}{mw(entry['switching_w']):>11.2f}"
                f"{mw(entry['leakage_w']):>9.3f}{mw(entry['total_w']):>9.2f}")
        if other:
            value = other["classes"].get(key, {"total_w": 0.0})["total_w"]
            other_total += value
            line += f"{mw(value):>10.2f}{ratio(entry['total_w'], value):>8}"
        print(line)
    line = (f"{'total':<17}{total['cells']:>8}{mw(total['internal_w']):>10.2f}{mw(total['switching_w']):>11.2f}"
            f"{mw(total['leakage_w']):>9.3f}{mw(total['total_w']):>9.2f}")
    if other:
        line += f"{mw(other_total):>10.2f}{ratio(total['total_w'], other_total):>8}"
    print(line)
    notes = [f"{count} x {cell} at {summary['budgets'][cell]:.2f} mW" for cell, count in sorted(summary["macros"].items())]
    if notes:
        print()
        print(f"The SRAM budget is the fixed macro power of the limits ({', '.join(notes)}), which the table of")
        print("instances leaves out. The SRAM clock pins are the macro rows, the clk0 energy of the Liberty view.")


def ratio(value, reference):
    if reference == 0:
        return "-"
    return f"{value / reference:.3f}"


def print_levels(summary, other):
    print()
    print("Clock buffers and tree gates by level, in mW")
    print()
    head = f"{'root':<12}{'stage':<22}{'cells':>7}{'total':>9}"
    if other:
        head += f"{'against':>10}{'ratio':>8}"
    print(head)
    keys = set(summary["levels"]) | (set(other["levels"]) if other else set())
    for key in sorted(keys, key=lambda key: stage_order(key, summary["ports"])):
        entry = summary["levels"].get(key, {"cells": 0, "total_w": 0.0})
        line = f"{key[0]:<12}{key[1]:<22}{entry['cells']:>7}{mw(entry['total_w']):>9.2f}"
        if other:
            value = other["levels"].get(key, {"total_w": 0.0})["total_w"]
            line += f"{mw(value):>10.2f}{ratio(entry['total_w'], value):>8}"
        print(line)


def print_gates(summary):
    print()
    print("Clock gates by master and origin, in mW")
    print()
    print(f"{'master':<16}{'origin':<14}{'cells':>7}{'total':>9}")
    for (cell, origin), entry in sorted(summary["gates"].items()):
        print(f"{cell:<16}{origin:<14}{entry['cells']:>7}{mw(entry['total_w']):>9.2f}")


def print_units(summary):
    print()
    print("Power by unit, in mW")
    print()
    columns = [key for key, _ in CLASSES]
    labels = {"sram_budget": "budget", "sram_pins": "sram", "clock_buffers": "buffers", "clock_gates": "gates",
              "registers": "regs", "logic": "logic", "physical": "phys"}
    print(f"{'unit':<24}{'cells':>7}" + "".join(f"{labels[key]:>9}" for key in columns) + f"{'total':>9}")
    units = summary["units"]
    for unit in sorted(units, key=lambda name: -sum(units[name][key] for key in columns)):
        entry = units[unit]
        values = "".join(f"{mw(entry[key]):>9.2f}" for key in columns)
        total = sum(entry[key] for key in columns)
        print(f"{unit:<24}{int(entry['cells']):>7}{values}{mw(total):>9.2f}")


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off or flow power folder by class")
    parser.add_argument("folder", help="folder with instances.tsv and clocks.log")
    parser.add_argument("--limits", default="signoff/ppm_demapper.limits.toml")
    parser.add_argument("--against", help="a second power folder to compare with, by class and level")
    arguments = parser.parse_args()

    summary = summarize(arguments.folder, arguments.limits)
    other = summarize(arguments.against, arguments.limits) if arguments.against else None
    print_classes(summary, other)
    print_levels(summary, other)
    print_gates(summary)
    print_units(summary)
    if other:
        print()
        print(f"The ratios divide each figure of {arguments.folder} by that of {arguments.against}.")


if __name__ == "__main__":
    main()
