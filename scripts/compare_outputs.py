#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_outputs.py : output traces of two RTL versions compared
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# Cycles in which the interface document leaves an output undefined, so that
# a difference or an unknown value there is allowed. Each entry names the
# domain, the output, the section of "HESSITE-PPMD slot demapper: ports and
# registers" that says so, and the condition on the reference sample.
ALLOWANCES = []

HEADER = re.compile(r"# (\w+)((?: \w+:\d+)+)$")
SAMPLE = re.compile(r"(\d+\.\d{3}) (\w+)((?: [01xz]+)+)$")
BENCH_PASS = "^BENCH PASS$"


class TraceError(Exception):
    pass


# -----------------------------------------------------------------------------
# Traces
# -----------------------------------------------------------------------------

def read_trace(path):
    if not os.path.isfile(path):
        raise TraceError("%s is missing" % path)
    columns = {}
    samples = []
    with open(path) as trace:
        for number, line in enumerate(trace, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            if header:
                columns[header.group(1)] = [(name, int(width)) for name, width in
                                            (field.split(":") for field in header.group(2).split())]
                continue
            sample = SAMPLE.match(line)
            if not sample:
                raise TraceError("%s line %d cannot be parsed: %r" % (path, number, line[:80]))
            domain = sample.group(2)
            values = tuple(sample.group(3).split())
            if domain not in columns:
                raise TraceError("%s line %d: domain %s has no header" % (path, number, domain))
            if [len(value) for value in values] != [width for _, width in columns[domain]]:
                raise TraceError("%s line %d: fields do not match the %s header" % (path, number, domain))
            samples.append((sample.group(1), domain, values))
    if not samples:
        raise TraceError("%s holds no samples" % path)
    return columns, samples


def check_bench(base, pass_line):
    status_path = base + ".status"
    log_path = base + ".log"
    if not os.path.isfile(status_path) or not os.path.isfile(log_path):
        raise TraceError("%s: the simulation left no status or log" % base)
    status = open(status_path).read().strip()
    if status != "0":
        raise TraceError("%s: the simulation ended in exit %s" % (log_path, status))
    with open(log_path, errors="replace") as log:
        if not re.search(pass_line, log.read(), re.MULTILINE):
            raise TraceError("%s: the simulation did not end with %s" % (log_path, pass_line.strip("^$")))


def shown(value):
    if re.fullmatch(r"[01]+", value):
        return "0x%0*x" % ((len(value) + 3) // 4, int(value, 2))
    return "b" + value


def allowed(domain, name, fields):
    for allowance in ALLOWANCES:
        if allowance["domain"] == domain and allowance["output"] == name and allowance["when"](fields):
            return True
    return False


# -----------------------------------------------------------------------------
# Comparison of one run
# -----------------------------------------------------------------------------

def compare_run(run, reference_dir, present_dir, show, pass_line):
    problems = []
    for base in (os.path.join(reference_dir, run), os.path.join(present_dir, run)):
        try:
            check_bench(base, pass_line)
        except TraceError as error:
            problems.append(str(error))
    try:
        reference_columns, reference = read_trace(os.path.join(reference_dir, run + ".trace"))
        present_columns, present = read_trace(os.path.join(present_dir, run + ".trace"))
    except TraceError as error:
        problems.append(str(error))
        return 0, problems, []
    if reference_columns != present_columns:
        problems.append("the two traces have different columns")
        return 0, problems, []
    if len(reference) != len(present):
        problems.append("traces of different length (%d reference, %d present samples)"
                        % (len(reference), len(present)))

    differences = []
    difference_count = 0
    unknown = {}
    cycles = {domain: 0 for domain in reference_columns}
    compared = 0
    for index, (left, right) in enumerate(zip(reference, present)):
        if left[:2] != right[:2]:
            difference_count += 1
            differences.append("  sample %d out of step: reference %s ns %s, present %s ns %s"
                               % (index, left[0], left[1], right[0], right[1]))
            break
        time, domain, _ = left
        names = [name for name, _ in reference_columns[domain]]
        fields = dict(zip(names, left[2]))
        cycles[domain] += 1
        compared += 1
        for name, old, new in zip(names, left[2], right[2]):
            if allowed(domain, name, fields):
                continue
            if old != new:
                difference_count += 1
                if len(differences) < show:
                    differences.append("  %s ns  %-14s reference %-12s present %s"
                                       % (time, name, shown(old), shown(new)))
            for side, value in (("reference", old), ("present", new)):
                if "x" in value or "z" in value:
                    first, count = unknown.get((name, side), (time, 0))
                    unknown[(name, side)] = (first, count + 1)

    for (name, side), (time, count) in sorted(unknown.items()):
        problems.append("%s is X or Z in the %s trace in %d cycles after reset, first at %s ns"
                        % (name, side, count, time))
    summary = ", ".join("%d %s" % (count, domain) for domain, count in cycles.items())
    if difference_count:
        problems.append("%d differences in %s cycles, the first:" % (difference_count, summary))
    else:
        print("%s: %s cycles compared, no difference" % (run, summary))
    return compared, problems, differences


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare per-cycle output traces of two RTL versions.")
    parser.add_argument("--reference", required=True, help="folder of the reference traces and logs")
    parser.add_argument("--present", required=True, help="folder of the present traces and logs")
    parser.add_argument("--label", default="reference", help="name of the reference in the report")
    parser.add_argument("--show", type=int, default=5, help="differences shown per run")
    parser.add_argument("--check", default="compare_outputs", help="name of the check in the report")
    parser.add_argument("--pass-line", default=BENCH_PASS,
                        help="expression for the line of the testbench's log that shows a pass")
    parser.add_argument("runs", nargs="+", help="bench runs, one trace of each in both folders")
    arguments = parser.parse_args()

    print("%s: reference %s in %s, present RTL in %s"
          % (arguments.check, arguments.label, arguments.reference, arguments.present))
    if ALLOWANCES:
        for allowance in ALLOWANCES:
            print("allowance: %s %s, %s (%s)" % (allowance["domain"], allowance["output"],
                                                 allowance["condition"], allowance["section"]))
    else:
        print("allowances: none")

    total = 0
    failed = []
    for run in arguments.runs:
        compared, problems, differences = compare_run(run, arguments.reference, arguments.present,
                                                         arguments.show, arguments.pass_line)
        total += compared
        for problem in problems:
            print("%s: %s" % (run, problem))
        for difference in differences:
            print(difference)
        if problems:
            failed.append(run)

    if failed:
        print("%s: FAIL, %d of %d runs (%s), %d cycles compared"
              % (arguments.check, len(failed), len(arguments.runs), " ".join(failed), total))
        return 1
    print("%s: PASS, %d runs, %d cycles compared" % (arguments.check, len(arguments.runs), total))
    return 0


if __name__ == "__main__":
    sys.exit(main())
