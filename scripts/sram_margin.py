#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sram_margin.py : SRAM corner ratios, derates and run-time view
# -----------------------------------------------------------------------------

import argparse
import re
import sys

# Drivers and registers whose delay tables set the corner ratios
REFERENCE_CELLS = [
    "sky130_fd_sc_hd__buf_1", "sky130_fd_sc_hd__buf_2", "sky130_fd_sc_hd__buf_4",
    "sky130_fd_sc_hd__buf_8", "sky130_fd_sc_hd__clkbuf_4", "sky130_fd_sc_hd__inv_2",
    "sky130_fd_sc_hd__inv_4", "sky130_fd_sc_hd__nand2_2", "sky130_fd_sc_hd__nor2_2",
    "sky130_fd_sc_hd__dfxtp_1", "sky130_fd_sc_hd__dfrtp_1", "sky130_fd_sc_hd__sdfrtp_1",
]

# Library corners of each side. The derates cover every slow corner by the
# largest ratio and every fast corner by the smallest; a configuration signed
# off over a wider range names its corners with --slow and --fast.
TYPICAL = "tt_025C_1v80"
SLOW_CORNERS = ["ss_100C_1v60"]
FAST_CORNERS = ["ff_n40C_1v95"]

SRAM_CELL = "sky130_sram_1kbyte_1rw1r_32x256_8"


class MarginError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise MarginError("unbalanced group at offset %d" % start)


def cell_group(text, name, path):
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(name), text)
    if not match:
        raise MarginError("%s has no cell %s" % (path, name))
    return text[match.start():group_end(text, match.start())]


# delay tables of a cell in file order: (pin, related pin, kind, index_1, index_2, values)
def delay_tables(cell, where):
    tables = []
    for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Z_a-z0-9]+)"?\s*\)', cell):
        body = cell[pin.start():group_end(cell, pin.start())]
        for timing in re.finditer(r"\btiming\s*\(\s*\)", body):
            arc = body[timing.start():group_end(body, timing.start())]
            related = re.search(r'related_pin\s*:\s*"?([A-Za-z0-9_]+)"?', arc)
            for table in re.finditer(r"\b(cell_rise|cell_fall)\s*\([^)]*\)\s*\{([^}]*)\}", arc):
                index_1 = re.search(r"index_1\s*\(([^)]*)\)", table.group(2))
                index_2 = re.search(r"index_2\s*\(([^)]*)\)", table.group(2))
                values = re.search(r"values\s*\(([^)]*)\)", table.group(2), re.S)
                if not (related and index_1 and index_2 and values):
                    raise MarginError("%s: unparsed %s table of pin %s" % (where, table.group(1), pin.group(1)))
                rows, columns = numbers(index_1.group(1)), numbers(index_2.group(1))
                grid = numbers(values.group(1))
                if len(grid) != len(rows) * len(columns):
                    raise MarginError("%s: %s table of pin %s has %d values for %dx%d"
                                      % (where, table.group(1), pin.group(1), len(grid), len(rows), len(columns)))
                tables.append((pin.group(1), related.group(1), table.group(1), rows, columns,
                               [grid[row * len(columns):(row + 1) * len(columns)] for row in range(len(rows))]))
    if not tables:
        raise MarginError("%s: no delay tables" % where)
    return tables


def bracket(axis, value):
    value = min(max(value, axis[0]), axis[-1])
    for lower in range(len(axis) - 1):
        if axis[lower + 1] >= value:
            span = axis[lower + 1] - axis[lower]
            return lower, (value - axis[lower]) / span if span else 0.0
    return len(axis) - 2, 1.0


def lookup(table, slew, load):
    _, _, _, rows, columns, grid = table
    row, row_weight = bracket(rows, slew)
    column, column_weight = bracket(columns, load)
    low = grid[row][column] * (1 - column_weight) + grid[row][column + 1] * column_weight
    high = grid[row + 1][column] * (1 - column_weight) + grid[row + 1][column + 1] * column_weight
    return low * (1 - row_weight) + high * row_weight


def sram_ranges(view):
    transitions, loads = [], []
    for template in re.finditer(r"lu_table_template\s*\([^)]*\)\s*\{([^}]*)\}", view):
        body = template.group(1)
        axes = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)", body))
        for number, name in axes.items():
            index = re.search(r"index_%s\s*\(([^)]*)\)" % number, body)
            if not index:
                continue
            if "transition" in name:
                transitions += numbers(index.group(1))
            elif "capacitance" in name:
                loads += numbers(index.group(1))
    for pin_capacitance in re.findall(r"\bcapacitance\s*:\s*([0-9.eE+-]+)", view):
        loads.append(float(pin_capacitance))
    if not transitions or not loads:
        raise MarginError("the SRAM view gives no transition or load range")
    return sorted(set(transitions)), sorted(set(loads))


def measure(cells_dir, view, report, slow_corners, fast_corners):
    transitions, loads = sram_ranges(view)
    slews = sorted({min(transitions), (min(transitions) + max(transitions)) / 2, max(transitions)})
    capacitances = sorted({min(loads), (min(loads) + max(loads)) / 2, max(loads)})
    corners = [("typical", TYPICAL)] + [("slow", name) for name in slow_corners] + [("fast", name) for name in fast_corners]
    texts = {}
    for _, name in corners:
        path = "%s/sky130_fd_sc_hd__%s.lib" % (cells_dir, name)
        try:
            with open(path) as handle:
                texts[name] = handle.read()
        except OSError as error:
            raise MarginError("cannot read %s: %s" % (path, error))

    report.append("Input transitions (ns): " + ", ".join("%.5f" % value for value in slews))
    report.append("Output loads (pF):      " + ", ".join("%.5f" % value for value in capacitances))
    report.append("")
    several = len(slow_corners) > 1 or len(fast_corners) > 1
    if several:
        report.append("Ratio to %s by corner, least and greatest" % TYPICAL)
        report.append("")
        report.append("%-28s " % "cell" + " ".join("%17s" % name for _, name in corners[1:]))
    else:
        report.append("%-28s %8s %8s %8s %8s" % ("cell", "slow min", "slow max", "fast min", "fast max"))
    slow_ratio, fast_ratio = 0.0, 10.0
    worst = {}
    for cell in REFERENCE_CELLS:
        tables = {name: delay_tables(cell_group(texts[name], cell, name), "%s %s" % (cell, name))
                  for _, name in corners}
        if len({len(found) for found in tables.values()}) != 1:
            raise MarginError("%s has different arcs at the %d corners" % (cell, len(corners)))
        ratios = {name: [] for _, name in corners[1:]}
        for position, typical in enumerate(tables[TYPICAL]):
            for _, name in corners[1:]:
                if tables[name][position][:3] != typical[:3]:
                    raise MarginError("%s: arc %d differs between corners" % (cell, position))
            for slew in slews:
                for load in capacitances:
                    base = lookup(typical, slew, load)
                    if base <= 0:
                        raise MarginError("%s: typical delay %.4f ns is not positive" % (cell, base))
                    for _, name in corners[1:]:
                        ratios[name].append(lookup(tables[name][position], slew, load) / base)
        slow = [value for _, name in corners[1:] if name in slow_corners for value in ratios[name]]
        fast = [value for _, name in corners[1:] if name in fast_corners for value in ratios[name]]
        if several:
            report.append("%-28s " % cell + " ".join("%8.3f %8.3f" % (min(ratios[name]), max(ratios[name]))
                                                   for _, name in corners[1:]))
        else:
            report.append("%-28s %8.3f %8.3f %8.3f %8.3f" % (cell, min(slow), max(slow), min(fast), max(fast)))
        for name in slow_corners:
            worst.setdefault(name, [0.0, 10.0])
            worst[name][0] = max(worst[name][0], max(ratios[name]))
        for name in fast_corners:
            worst.setdefault(name, [0.0, 10.0])
            worst[name][1] = min(worst[name][1], min(ratios[name]))
        slow_ratio = max(slow_ratio, max(slow))
        fast_ratio = min(fast_ratio, min(fast))
    if several:
        report.append("")
        for name in slow_corners:
            report.append("%-28s largest ratio %.3f" % (name, worst[name][0]))
        for name in fast_corners:
            report.append("%-28s smallest ratio %.3f" % (name, worst[name][1]))
    return slow_ratio, fast_ratio


# SRAM derates as the constraints set them
def constraint_derates(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise MarginError("cannot read %s: %s" % (path, error))
    derates = {}
    for line in text.splitlines():
        if line.lstrip().startswith("#") or "set_timing_derate" not in line or SRAM_CELL not in line:
            continue
        if "-cell_delay" not in line:
            raise MarginError("%s: SRAM derate without -cell_delay: %s" % (path, line.strip()))
        side = re.search(r"-(early|late)\s+([0-9.]+)", line)
        if not side:
            raise MarginError("%s: unparsed SRAM derate: %s" % (path, line.strip()))
        derates[side.group(1)] = float(side.group(2))
    for side in ("early", "late"):
        if side not in derates:
            raise MarginError("%s sets no %s cell delay derate on the SRAM" % (path, side))
    return derates


# Setup, pulse width and period checks scale by the slow ratio, and a
# negative hold is raised to zero first.
def scale_checks(view, slow_ratio):
    def scale_row(match, floor):
        values = [max(value, 0.0) if floor else value for value in numbers(match.group(1))]
        return '"%s"' % ", ".join("%.4f" % (value * slow_ratio) for value in values)

    def scale_values(block, floor):
        return re.sub(r"values\s*\(([^)]*)\)",
                      lambda table: re.sub(r'"([^"]*)"', lambda row: scale_row(row, floor), table.group(0)),
                      block)

    output, position, counts = [], 0, {"setup": 0, "hold": 0, "pulse": 0}
    for timing in re.finditer(r"\btiming\s*\(\s*\)", view):
        if timing.start() < position:
            continue
        end = group_end(view, timing.start())
        block = view[timing.start():end]
        kind = re.search(r'timing_type\s*:\s*"?(\w+)"?', block)
        kind = kind.group(1) if kind else ""
        if kind.startswith("setup"):
            block, counts["setup"] = scale_values(block, False), counts["setup"] + 1
        elif kind.startswith("hold"):
            block, counts["hold"] = scale_values(block, True), counts["hold"] + 1
        elif kind in ("min_pulse_width", "minimum_period"):
            block, counts["pulse"] = scale_values(block, False), counts["pulse"] + 1
        output.append(view[position:timing.start()])
        output.append(block)
        position = end
    output.append(view[position:])
    if counts["setup"] == 0 or counts["hold"] == 0:
        raise MarginError("the SRAM view has %d setup and %d hold arcs" % (counts["setup"], counts["hold"]))
    return "".join(output), counts


def main():
    global SRAM_CELL
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, help="folder of the standard-cell Liberty")
    parser.add_argument("--sram", required=True, help="typical SRAM Liberty of the kit")
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--view", help="run-time SRAM Liberty to write")
    parser.add_argument("--cell", help="SRAM cell of the view, the 256x32 macro unless given")
    parser.add_argument("--slow", nargs="+", default=SLOW_CORNERS, help="slow library corners, ss_100C_1v60 unless given")
    parser.add_argument("--fast", nargs="+", default=FAST_CORNERS, help="fast library corners, ff_n40C_1v95 unless given")
    arguments = parser.parse_args()

    if arguments.cell:
        SRAM_CELL = arguments.cell

    report = ["Generated by scripts/sram_margin.py from the kit's Liberty.", "",
              "SRAM corner ratios from the standard-cell Liberty", ""]
    try:
        with open(arguments.sram) as handle:
            view = handle.read()
    except OSError as error:
        print("sram_margin: FAIL, cannot read %s: %s" % (arguments.sram, error))
        return 1

    try:
        slow_ratio, fast_ratio = measure(arguments.cells, view, report, arguments.slow, arguments.fast)
        report += ["", "slow ratio %.3f (largest), fast ratio %.3f (smallest)" % (slow_ratio, fast_ratio)
                   + ("" if arguments.slow == SLOW_CORNERS and arguments.fast == FAST_CORNERS
                      else " over %s" % ", ".join(arguments.slow + arguments.fast)), ""]
        failures = []
        for path in arguments.sdc:
            derates = constraint_derates(path)
            report.append("%-28s late %.2f, early %.2f" % (path, derates["late"], derates["early"]))
            if derates["late"] < slow_ratio:
                failures.append("%s: late derate %.2f is under the slow ratio %.3f" % (path, derates["late"], slow_ratio))
            if derates["early"] > fast_ratio:
                failures.append("%s: early derate %.2f is over the fast ratio %.3f" % (path, derates["early"], fast_ratio))
        if arguments.view:
            scaled, counts = scale_checks(view.replace("max_transition       : 0.04;", ""), slow_ratio)
            if "max_transition       : 0.04" in scaled or re.search(r"max_transition\s*:\s*0\.04\s*;", scaled):
                raise MarginError("the 0.04 ns pin limit is still in the view")
            with open(arguments.view, "w") as handle:
                handle.write(scaled)
            report.append("")
            report.append("view %s: %d setup and %d hold arcs and %d pulse checks scaled by %.3f, negative holds taken as 0"
                          % (arguments.view, counts["setup"], counts["hold"], counts["pulse"], slow_ratio))
    except MarginError as error:
        print("sram_margin: FAIL, %s" % error)
        return 1

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join("sram_margin: " + line for line in report if line))
    if failures:
        for failure in failures:
            print("sram_margin: FAIL, " + failure)
        return 1
    print("sram_margin: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
