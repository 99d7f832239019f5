#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# corner_table.py : measured timing of a layout at five corners
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = ("ss_n40C_1v60", "ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95", "ff_100C_1v95")
SLOW_CORNERS = ("ss_n40C_1v60", "ss_100C_1v60")
COLD, HOT = SLOW_CORNERS
MODES = ("func", "shift")
PERIODS = ("10.0", "12.5")
BASE_PERIOD = "10.0"

SLEW_LIMIT = 0.5
ENDPOINT_BOUND = 0.5
LATE_ROLES = ("setup", "output setup")
EARLY_ROLES = ("hold", "output hold")
SURVIVOR_MACROS = re.compile(r"^u_survivor_memory\.u_states_(low|high)\.u_macro/")
READ_TARGETS = (("traceback", "u_traceback."), ("decision_link", "u_decision_link."))

# Reset synchronizers of the other domain, whose recovery a maximum delay of
# their own bounds, apart from the core reset tree
CORE_RESET = "core_rst_n"
CROSSING_SYNCHRONIZERS = ("u_core_reset_fabric.stages", "u_fabric_reset_core.stages")

# Plan estimates, ns
PLAN_SETUP = {(BASE_PERIOD, "func", COLD): "-1.1 to -1.5"}
PLAN_LATEST_SINK = {COLD: "3.8 to 3.9", HOT: "3.33"}
PLAN_LEVEL1_SLEW = {HOT: "0.46", COLD: "about 0.62"}
PLAN_RECOVERY = {(BASE_PERIOD, COLD): "about 0"}
PLAN_READS_HOT = {"traceback": 0.732, "decision_link": 0.557}
PLAN_READS_COLD_LOSS = (1.3, 1.5)


class Failure(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Failure(f"{path} cannot be read: {error.strerror}")


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"unparsed number '{text}' in {path}: {line}")


# =============================================================================
# Sign-off reports
# =============================================================================

def signoff_name(log):
    for line in read_lines(log):
        match = re.match(r"signoff \S+: (\S+)", line)
        if match:
            return match.group(1)
    raise Failure(f"{log} has no sign-off title line")


def figures(log):
    for line in read_lines(log):
        if line.startswith("figures:"):
            values = {}
            for item in line.split()[1:]:
                key, _, value = item.partition("=")
                values[key] = number(value, log, item)
            return values
    raise Failure(f"{log} has no figures line")


def figure(values, key, log):
    if key not in values:
        raise Failure(f"the figures line of {log} lacks {key}")
    return values[key]


def slacks(path):
    """Worst path slack of every endpoint by check role, from sta.tsv."""
    found = {}
    for line in read_lines(path):
        if not line.startswith("slack\t"):
            continue
        fields = line.split("\t")
        if len(fields) < 6:
            raise Failure(f"unparsed slack line in {path}: {line}")
        start = fields[6] if len(fields) > 6 else ""
        found.setdefault(fields[2], []).append((number(fields[4], path, line), fields[5], start))
    for role in LATE_ROLES[:1] + EARLY_ROLES[:1]:
        if role not in found:
            raise Failure(f"{path} holds no {role} slack")
    return found


def worst(items):
    return min(item[0] for item in items) if items else None


def slew_pins(path):
    """Worst slew pin and the pins over the limit, from max_slew.rpt."""
    sections = []
    for line in read_lines(path):
        text = line.strip()
        if text == "max slew":
            sections.append([])
            continue
        if not text or text.startswith("Pin ") or set(text) == {"-"}:
            continue
        match = re.match(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$", text)
        if not match or not sections:
            raise Failure(f"unparsed line in {path}: {line}")
        sections[-1].append((match.group(1), float(match.group(2)), float(match.group(3))))
    if not sections or len(sections[0]) != 1:
        raise Failure(f"{path} does not give the worst slew pin")
    over = [pin for section in sections[1:] for pin in section if pin[2] > SLEW_LIMIT]
    return sections[0][0], over


def report_paths(path):
    """Paths of a report_checks file: ends, group, check, slack and data path cells."""
    lines = read_lines(path)
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise Failure(f"{path} holds no path")
    paths = []
    for first, last in zip(starts, starts[1:] + [len(lines)]):
        block = lines[first:last]
        text = "\n".join(block)
        start = re.match(r"Startpoint: (\S+)", block[0]).group(1)
        end = re.search(r"^Endpoint: (\S+)(.*)\n(.*)", text, re.M)
        group = re.search(r"^Path Group: (.+)$", text, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((?:VIOLATED|MET)\)", text, re.M)
        arrival = [index for index, line in enumerate(block) if line.strip().endswith("data arrival time")]
        if not (end and group and slack and arrival):
            raise Failure(f"unparsed path at line {first + 1} of {path}")
        check = end.group(2) + end.group(3)
        launch = [index for index, line in enumerate(block[:arrival[0]])
                  if re.search(r"[\^v] " + re.escape(start) + r"(/| \(in\))", line)]
        if not launch:
            raise Failure(f"{path}: the path at line {first + 1} never reaches its startpoint {start}")
        cells = []
        for line in block[launch[0]:arrival[0]]:
            driver = re.match(r"^\s*\d+\s+[\d.]+\s+[\d.]+\s+(-?[\d.]+)\s+[\d.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$", line)
            if driver:
                if driver.group(3) not in ("in", "out"):
                    cells.append((driver.group(3), float(driver.group(1))))
            elif line.rstrip().endswith(")") and not re.match(r"^\s*[\d.]+\s+[\d.]+\s+[\d.]+\s+[\^v]\s+\S+\s+\(\S+\)\s*$", line):
                raise Failure(f"unparsed path line in {path}: {line}")
        paths.append({"start": start, "end": end.group(1), "group": group.group(1),
                      "asynchronous": "recovery" in check or "removal" in check,
                      "slack": float(slack.group(1)), "cells": cells})
    return paths


# =============================================================================
# Own measurements
# =============================================================================

def endpoint_table(path, period):
    lines = read_lines(path)
    if len(lines) < 4:
        raise Failure(f"{path} is cut short")
    header = re.match(r"Late endpoints below (-?[\d.]+) ns .* core period ([\d.]+) ns", lines[0])
    if not header:
        raise Failure(f"unparsed header in {path}: {lines[0]}")
    if float(header.group(1)) < ENDPOINT_BOUND:
        raise Failure(f"{path} lists endpoints below {header.group(1)} ns only, not below {ENDPOINT_BOUND} ns")
    if abs(float(header.group(2)) - float(period)) > 1e-6:
        raise Failure(f"{path} was timed at {header.group(2)} ns, not {period} ns")
    rows = []
    for line in lines[4:]:
        match = re.match(r"^\s*(-?\d+\.\d+)\s+(output setup|output hold|\S+)\s+(.+?)\s+(u_\S+|port|top)\s+(\S+)\s+(\S+) -> (\S+)$",
                         line)
        if not match:
            raise Failure(f"unparsed endpoint line in {path}: {line}")
        rows.append({"slack": float(match.group(1)), "check": match.group(2), "class": match.group(3),
                     "unit": match.group(4), "start": match.group(6), "end": match.group(7)})
    return rows


def survivor_reads(path, corner, period):
    lines = read_lines(path)
    if not lines:
        raise Failure(f"{path} is empty")
    header = re.match(r"corner (\S+) period ([\d.]+) ", lines[0])
    if not header or header.group(1) != corner or abs(float(header.group(2)) - float(period)) > 1e-6:
        raise Failure(f"{path} is not of {corner} at {period} ns: {lines[0]}")
    reads = {}
    level1 = []
    for line in lines[1:]:
        read = re.match(r"read (\S+) endpoints (\d+) worst (-?[\d.]+) from (\S+) to (\S+)$", line)
        slew = re.match(r"level1 (\S+) output ([\d.]+) worst ([\d.]+) at (\S+)$", line)
        if read:
            reads[read.group(1)] = (float(read.group(3)), int(read.group(2)), read.group(4), read.group(5))
        elif slew:
            level1.append((float(slew.group(3)), slew.group(4), slew.group(1), float(slew.group(2))))
        else:
            raise Failure(f"unparsed line in {path}: {line}")
    for target, _ in READ_TARGETS:
        if target not in reads:
            raise Failure(f"{path} has no read into {target}")
    if not level1:
        raise Failure(f"{path} has no level-1 net")
    return reads, max(level1)


def insertion(path, mode):
    rows = {}
    limit = None
    faults = 0
    for line in read_lines(path):
        head = re.match(r"clock insertion, mode (\S+), .*limit ([\d.]+) ns", line)
        row = re.match(r"^(\S+)\s+(\S+)\s+(core_clk|fabric_clk)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+(\S+)$", line)
        count = re.match(r"^(\d+) faults:", line)
        if head:
            if head.group(1) != mode:
                raise Failure(f"{path} is of mode {head.group(1)}, not {mode}")
            limit = float(head.group(2))
        elif row and row.group(1) == mode:
            rows[(row.group(2), row.group(3))] = {"mean": float(row.group(7)), "late": float(row.group(8)),
                                                  "sink": row.group(9)}
        elif count:
            faults = int(count.group(1))
    if limit is None:
        raise Failure(f"{path} has no header with the insertion limit")
    for corner in CORNERS:
        if (corner, "core_clk") not in rows:
            raise Failure(f"{path} has no core_clk row at {corner}")
    return rows, limit, faults


def tree_levels(path):
    levels = {}
    lines = read_lines(path)
    for line in lines[1:]:
        match = re.match(r"^core_clk_(root|level2|level1)_\d+\s+\S+\s+([\d.]+)$", line)
        if not match:
            raise Failure(f"unparsed line in {path}: {line}")
        levels.setdefault(match.group(1), []).append(float(match.group(2)))
    for level in ("root", "level2", "level1"):
        if level not in levels:
            raise Failure(f"{path} has no {level} buffer")
    return levels


# =============================================================================
# Layout of the fragment
# =============================================================================

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    return text


def ns(value):
    return "--" if value is None else f"{value:+.3f}"


def title(text, mark="-"):
    return ["", text, mark * len(text), ""]


def paragraph(text):
    words = text.split()
    lines, line = [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > 76:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""]


def short(corner):
    return {"ss_n40C_1v60": "ss -40 C", "ss_100C_1v60": "ss 100 C"}.get(corner, corner)


# =============================================================================
# Main
# =============================================================================

def build(runs):
    runs_dir = {period: os.path.join(runs, f"p{period}") for period in PERIODS}
    logs = {period: runs_dir[period] + ".log" for period in PERIODS}
    names = {period: signoff_name(logs[period]) for period in PERIODS}
    values = {period: figures(logs[period]) for period in PERIODS}
    for period in PERIODS:
        if abs(figure(values[period], "period_core_clk_ns", logs[period]) - float(period)) > 1e-6:
            raise Failure(f"{logs[period]} was signed off at another core period")

    # sign-off checks
    signoff = {}
    for period in PERIODS:
        for mode in MODES:
            for corner in CORNERS:
                folder = os.path.join(runs_dir[period], "timing", mode, corner)
                if not os.path.isdir(folder):
                    raise Failure(f"corner {corner} of mode {mode} is missing: no {folder}")
                found = slacks(os.path.join(folder, "sta.tsv"))
                worst_pin, over = slew_pins(os.path.join(folder, "max_slew.rpt"))
                signoff[(period, mode, corner)] = {"slacks": found, "worst_pin": worst_pin, "over": over}

    # own measurements
    endpoints = {corner: endpoint_table(os.path.join(runs, f"endpoints_{corner}_p{BASE_PERIOD}.txt"), BASE_PERIOD)
                 for corner in SLOW_CORNERS}
    reads = {(period, corner): survivor_reads(os.path.join(runs, f"survivor_reads_{corner}_p{period}.txt"),
                                              corner, period)
             for period in PERIODS for corner in CORNERS}
    clocks = {mode: insertion(os.path.join(runs, f"insertion_{mode}.txt"), mode) for mode in MODES}
    levels = {COLD: tree_levels(os.path.join(runs, "tree_levels_cold.txt")),
              HOT: tree_levels(os.path.join(runs, "tree_levels_hot.txt"))}
    worst_paths = {}
    for corner in SLOW_CORNERS:
        rpt = os.path.join(runs_dir[BASE_PERIOD], "timing", "func", corner, "setup.rpt")
        timed = [path for path in report_paths(rpt) if not path["asynchronous"]]
        if not timed:
            raise Failure(f"{rpt} holds no setup path")
        worst_paths[corner] = min(timed, key=lambda path: path["slack"])

    out = [f".. Generated by scripts/corner_table.py from the sign-off runs {names[PERIODS[0]]}",
           f"   ({runs_dir[PERIODS[0]]}) and {names[PERIODS[1]]} ({runs_dir[PERIODS[1]]}), the",
           f"   endpoint tables, survivor-read sessions, clock insertion checks and tree",
           f"   level reports in {runs}. Do not edit.", ""]

    # ----- slack by period, mode and corner
    out += title("Slack by corner")
    out += paragraph("The following table gives the worst slack of each check of the sign-off runs at "
                     "both core periods. Setup counts register and output setup, the failing "
                     "endpoints and their total. Hold counts register and output hold. The slew "
                     f"columns give the pins over the {SLEW_LIMIT} ns maximum transition and the worst "
                     "slew of any pin. The last column gives the plan's estimate.")
    rows = []
    notes = []
    for period in PERIODS:
        for mode in MODES:
            for corner in CORNERS:
                entry = signoff[(period, mode, corner)]
                found = entry["slacks"]
                late = [item for role in LATE_ROLES for item in found.get(role, [])]
                early = [item for role in EARLY_ROLES for item in found.get(role, [])]
                failing = [item[0] for item in late if item[0] < 0]
                rows.append([period, mode, corner, ns(worst(late)), len(failing),
                             f"{sum(failing):.3f}" if failing else "0", ns(worst(early)),
                             ns(worst(found.get("recovery", []))), ns(worst(found.get("removal", []))),
                             len(entry["over"]), f"{entry['worst_pin'][2]:.3f}",
                             PLAN_SETUP.get((period, mode, corner), "")])

                # The figures line gives the worst of every late and every early check.
                for side, own, every in (("setup", late, late + found.get("recovery", [])),
                                         ("hold", early, early + found.get("removal", []))):
                    key = f"{side}_slack_{mode}_{corner}_ns"
                    given = figure(values[period], key, logs[period])
                    if abs(given - worst(own)) < 0.0005:
                        continue
                    if abs(given - worst(every)) < 0.0005:
                        other = "recovery" if side == "setup" else "removal"
                        notes.append((side, other, period, mode, corner, given, worst(own)))
                    else:
                        raise Failure(f"{key} = {given} in {logs[period]} is no check's worst slack")
    out += table(["Period", "Mode", "Corner", "Setup ns", "Failing", "Total ns", "Hold ns",
                  "Recovery ns", "Removal ns", "Slew over", "Slew ns", "Plan ns"], rows)
    out.append("")
    shift_rows = [[row[3:] for row in rows if row[0] == period and row[1] == "shift"] for period in PERIODS]
    if all(other == shift_rows[0] for other in shift_rows[1:]):
        out += paragraph("The shift rows are equal at both periods, because the shift constraints do not "
                         "take the core period.")
    if notes:
        listed = ", ".join(f"{side} {period} ns {mode} {corner} ({given:+.3f} against {own:+.3f})"
                           for side, other, period, mode, corner, given, own in notes)
        out += paragraph("The figures line of the sign-off gives the worst of all late checks as setup "
                         "slack and the worst of all early checks as hold slack, so it shows the "
                         f"recovery or removal check where that is worse. This is so for {listed}.")

    # ----- endpoint classes
    out += title("Late endpoints at ss -40 C")
    cold_rows, hot_rows = endpoints[COLD], endpoints[HOT]
    out += paragraph(f"The endpoint tables list every late endpoint below +{ENDPOINT_BOUND:.1f} ns at "
                     f"{BASE_PERIOD} ns in functional mode. The following tables count the failing endpoints "
                     "and those below the bound by path class and by unit, with the worst slack, at ss -40 C "
                     "and, for comparison, at ss 100 C.")
    for key, heading in (("class", "Path class"), ("unit", "Unit")):
        names_seen = sorted({row[key] for row in cold_rows + hot_rows},
                            key=lambda name: min([row["slack"] for row in cold_rows if row[key] == name] or [9.0]))
        rows = []
        for name in names_seen:
            cells = [name]
            for listing in (cold_rows, hot_rows):
                chosen = [row["slack"] for row in listing if row[key] == name]
                cells += [sum(1 for slack in chosen if slack < 0), len(chosen), ns(min(chosen) if chosen else None)]
            rows.append(cells)
        out += table([heading, "Fail -40", "Listed -40", "Worst -40 ns", "Fail 100", "Listed 100",
                      "Worst 100 ns"], rows)
        out.append("")

    cold_signoff = signoff[(BASE_PERIOD, "func", COLD)]["slacks"]
    classifier_setup = min(row["slack"] for row in cold_rows if row["check"] == "setup")
    classifier_recovery = [row["slack"] for row in cold_rows if row["check"] == "recovery"]
    text = (f"At ss -40 C the classifier's worst setup endpoint is {classifier_setup:+.3f} ns against "
            f"the sign-off's {worst(cold_signoff['setup']):+.3f} ns.")
    if classifier_recovery:
        difference = min(classifier_recovery) - worst(cold_signoff["recovery"])
        text += (f" Its worst recovery is {min(classifier_recovery):+.3f} ns against "
                 f"{worst(cold_signoff['recovery']):+.3f} ns.")
        if abs(difference) > 0.010:
            text += f" The two differ by {difference:+.3f} ns."
        else:
            text += " The two agree within 10 ps."
    out += paragraph(text)

    # ----- cells of the worst path
    out += title("Cells on the worst setup path")
    sentences = " ".join(f"At {short(corner)} it runs from {worst_paths[corner]['start']} to "
                         f"{worst_paths[corner]['end']} with {worst_paths[corner]['slack']:+.3f} ns."
                         for corner in SLOW_CORNERS)
    out += paragraph(f"The following table counts the library cells on the data path of the worst setup "
                     f"path in functional mode at {BASE_PERIOD} ns at each slow corner, the launching "
                     f"register included, with their delay. {sentences}")
    kinds = sorted({cell for corner in SLOW_CORNERS for cell, _ in worst_paths[corner]["cells"]})
    rows = []
    for kind in kinds:
        cells = [kind.replace("sky130_fd_sc_hd__", "")]
        for corner in SLOW_CORNERS:
            chosen = [delay for cell, delay in worst_paths[corner]["cells"] if cell == kind]
            cells += [len(chosen) or "", f"{sum(chosen):.3f}" if chosen else ""]
        rows.append(cells)
    rows.sort(key=lambda row: -sum(float(value) for value in row[2::2] if value))
    total = ["total"]
    for corner in SLOW_CORNERS:
        total += [len(worst_paths[corner]["cells"]), f"{sum(delay for _, delay in worst_paths[corner]['cells']):.3f}"]
    out += table(["Cell", "Count -40", "Delay -40 ns", "Count 100", "Delay 100 ns"], rows + [total])
    out.append("")

    # ----- survivor reads
    out += title("Survivor reads")
    out += paragraph("The following table gives the worst setup slack of the paths from the read data of "
                     "the survivor SRAMs (u_survivor_memory.u_states_low and u_states_high) into the "
                     "traceback and into the decision FIFO (u_decision_link), timed on the sign-off "
                     "parasitics of each corner in functional mode.")
    rows = []
    gap = 0.0
    for period in PERIODS:
        for corner in CORNERS:
            found, _ = reads[(period, corner)]
            late = signoff[(period, "func", corner)]["slacks"]["setup"]
            cells = [period, corner]
            plans = []
            for target, prefix in READ_TARGETS:
                cells += [ns(found[target][0]), found[target][1]]
                listed = [slack for slack, end, start in late
                          if end.startswith(prefix) and SURVIVOR_MACROS.match(start)]
                if listed:
                    gap = max(gap, abs(min(listed) - found[target][0]))
                hot = PLAN_READS_HOT[target]
                if period == BASE_PERIOD and corner == HOT:
                    plans.append(f"{hot:+.3f}")
                elif period == BASE_PERIOD and corner == COLD:
                    plans.append(f"{hot - PLAN_READS_COLD_LOSS[0]:+.2f} to {hot - PLAN_READS_COLD_LOSS[1]:+.2f}")
                else:
                    plans.append("")
            rows.append(cells + plans)
    out += table(["Period", "Corner", "Traceback ns", "Ends", "FIFO ns", "Ends", "Plan traceback",
                  "Plan FIFO"], rows)
    out.append("")
    cold_loss = [reads[(BASE_PERIOD, HOT)][0][target][0] - reads[(BASE_PERIOD, COLD)][0][target][0]
                 for target, _ in READ_TARGETS]
    out += paragraph(f"From ss 100 C to ss -40 C at {BASE_PERIOD} ns the traceback read loses {cold_loss[0]:.3f} ns "
                     f"and the FIFO read {cold_loss[1]:.3f} ns. The sign-off's own endpoint lists, where their "
                     f"worst path starts at a survivor SRAM, agree within {gap * 1000:.1f} ps.")

    # ----- clock
    out += title("Clock")
    out += paragraph("The following table gives the mean and latest late arrival at the core_clk sinks in "
                     "each mode, from the clock insertion checks, with the plan's latest sink.")
    rows = []
    for corner in CORNERS:
        cells = [corner]
        for mode in MODES:
            row = clocks[mode][0][(corner, "core_clk")]
            cells += [f"{row['mean']:.3f}", f"{row['late']:.3f}"]
        rows.append(cells + [PLAN_LATEST_SINK.get(corner, "")])
    out += table(["Corner", "Func mean ns", "Func latest ns", "Shift mean ns", "Shift latest ns",
                  "Plan latest ns"], rows)
    out.append("")
    text = " ".join(f"In {mode} mode the check finds {clocks[mode][2]} faults against its {clocks[mode][1]} ns "
                    f"limit, and its latest sink is {clocks[mode][0][(COLD, 'core_clk')]['sink']} at ss -40 C."
                    for mode in MODES)
    midpoint = [figure(values[BASE_PERIOD], f"clock_arrival_core_clk_{mode}_{COLD}_ns", logs[BASE_PERIOD])
                for mode in MODES]
    out += paragraph(f"{text} The sign-off figures give the mean of the midpoint between early and late "
                     f"arrival instead ({midpoint[0]:.3f} ns in func and {midpoint[1]:.3f} ns in shift at "
                     f"ss -40 C), which leaves out the late derate.")

    out += paragraph("The next table gives the worst slew of any pin on the nets of the level-1 buffers of "
                     "the core_clk tree, timed on the sign-off parasitics, and the worst recovery of the "
                     f"core reset ({CORE_RESET}) at the core registers in the sign-off's functional mode.")
    rows = []
    crossing = []
    for corner in CORNERS:
        slew, pin, buffer, _ = reads[(BASE_PERIOD, corner)][1]
        cells = [corner, f"{slew:.3f}", buffer, PLAN_LEVEL1_SLEW.get(corner, "")]
        for period in PERIODS:
            recovery = signoff[(period, "func", corner)]["slacks"].get("recovery", [])
            if not recovery:
                raise Failure(f"the sign-off at {period} ns holds no recovery check at {corner}")
            core = [item for item in recovery
                    if item[2] == CORE_RESET and not item[1].startswith(CROSSING_SYNCHRONIZERS)]
            cells.append(ns(worst(core)))
            first = min(recovery)
            if first[1].startswith(CROSSING_SYNCHRONIZERS):
                crossing.append((period, corner, first))
        rows.append(cells + [PLAN_RECOVERY.get((BASE_PERIOD, corner), "")])
    out += table(["Corner", "Level-1 slew ns", "Buffer", "Plan slew ns", f"Reset {PERIODS[0]} ns",
                  f"Reset {PERIODS[1]} ns", "Plan reset ns"], rows)
    out.append("")
    if crossing:
        listed = ", ".join(f"{period} ns {corner} ({item[0]:+.3f} ns, {item[2]} to {item[1]})"
                           for period, corner, item in crossing)
        out += paragraph("The recovery column of the first table is the worst of every recovery check, which "
                         "at some corners is a reset into the synchronizer of the other domain. Its own maximum "
                         f"delay bounds that path whatever the core period. This is so for {listed}.")

    out += paragraph("The following table gives the earliest and latest late arrival at the outputs of "
                     "each level of the core_clk tree at the slow corners.")
    rows = []
    for level, name in (("root", "Roots"), ("level2", "Level 2"), ("level1", "Level 1")):
        cells = [name, len(levels[COLD][level])]
        for corner in SLOW_CORNERS:
            cells += [f"{min(levels[corner][level]):.3f}", f"{max(levels[corner][level]):.3f}"]
        rows.append(cells)
    out += table(["Level", "Buffers", "Earliest -40 ns", "Latest -40 ns", "Earliest 100 ns",
                  "Latest 100 ns"], rows)
    return out


def main():
    parser = argparse.ArgumentParser(description="measured timing of a layout at five corners, as RST")
    parser.add_argument("--runs", default="build/measure", help="folder of the sign-off runs and measurements")
    parser.add_argument("--output", default="build/measure/corner_table.rst")
    parser.add_argument("--title", help="document title above the tables")
    args = parser.parse_args()
    try:
        lines = build(args.runs.rstrip("/"))
        if args.title:
            rule = "=" * len(args.title)
            lines = [rule, args.title, rule, ""] + lines
    except Failure as failure:
        print(f"corner_table: FAIL {failure}")
        return 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"corner_table: wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
