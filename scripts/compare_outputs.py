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
# Fabric transfers
# -----------------------------------------------------------------------------

# With --fabric-transfers the fabric domain is compared transfer by transfer.
# A transfer starts at the fabric edge that takes its address phase (hsel,
# htrans NONSEQ or SEQ and hready all 1 in the host trace), and its length is
# the number of fabric cycles from there to the first edge of its data phase
# with hreadyout at 1, which ends it. A fabric reset ends a transfer in
# flight, and so does the end of the trace. The two traces must hold the same
# number of transfers, with the same address, direction, ending, and output
# values in their data phases. Those values are compared with each run of
# equal values counted once, because a wait state more changes only the run
# length. A transfer must take exactly the reference's number of cycles,
# except that one to an address in the late window may take one more. The
# cycles between transfers must show the same values in the same order, and
# their number is not compared, because the testbench sets it.
HOST_COLUMNS = ["fabric_rst_n", "ahb_hsel", "ahb_htrans", "ahb_hwrite", "ahb_haddr", "ahb_hready"]
FABRIC_COLUMNS = ["ahb_hreadyout", "ahb_hresp", "ahb_hrdata"]
LATE_CYCLES = 1


class Transfer:
    def __init__(self, address, write, time):
        self.address = address
        self.write = write
        self.time = time
        self.cycles = 0
        self.values = []
        self.ending = "open"
        self.last_wait = None

    def name(self):
        return "%s 0x%04x" % ("write" if self.write else "read", self.address)


def collapse(sequence, value):
    if not sequence or sequence[-1] != value:
        sequence.append(value)


def known(value):
    return re.fullmatch(r"[01]+", value) is not None


def read_transfers(base, columns, samples):
    host_columns, host_samples = read_trace(base + ".host")
    if list(host_columns) != ["host"] or [name for name, _ in host_columns["host"]] != HOST_COLUMNS:
        raise TraceError("%s.host does not have the columns %s" % (base, " ".join(HOST_COLUMNS)))
    if [name for name, _ in columns["fabric"]] != FABRIC_COLUMNS:
        raise TraceError("%s.trace does not have the fabric columns %s" % (base, " ".join(FABRIC_COLUMNS)))

    fabric = [(time, values) for time, domain, values in samples if domain == "fabric"]
    transfers = []
    gaps = [[]]
    unknown = {}
    current = None
    position = 0
    for time, _, (reset, select, trans, write, address, ready) in host_samples:
        if not known(reset):
            raise TraceError("%s.host: fabric_rst_n is %s at %s ns" % (base, reset, time))

        # edges in reset end a transfer in flight
        if reset == "0":
            if position < len(fabric) and fabric[position][0] == time:
                raise TraceError("%s: output sample in fabric reset at %s ns" % (base, time))
            if current:
                current.ending = "reset"
                transfers.append(current)
                gaps.append([])
                current = None
            collapse(gaps[-1], "reset")
            continue

        if position >= len(fabric) or fabric[position][0] != time:
            raise TraceError("%s: host trace and output trace out of step at %s ns" % (base, time))
        outputs = fabric[position][1]
        position += 1
        for name, value in zip(FABRIC_COLUMNS, outputs):
            if not known(value):
                first, count = unknown.get(name, (time, 0))
                unknown[name] = (first, count + 1)

        # data phase or idle cycle
        if current:
            current.cycles += 1
            collapse(current.values, outputs)
            if outputs[0] == "1":
                current.ending = "ready"
                transfers.append(current)
                gaps.append([])
                current = None
            else:
                current.last_wait = time
        else:
            collapse(gaps[-1], outputs)

        # address phase
        if not (known(select) and known(trans) and known(ready)):
            raise TraceError("%s.host: hsel, htrans or hready unknown at %s ns" % (base, time))
        if select == "1" and trans[0] == "1" and ready == "1":
            if current:
                raise TraceError("%s: address phase taken in a wait state at %s ns" % (base, time))
            if not (known(address) and known(write)):
                raise TraceError("%s.host: haddr or hwrite unknown in the address phase at %s ns"
                                 % (base, time))
            current = Transfer(int(address, 2), write == "1", time)

    if position != len(fabric):
        raise TraceError("%s: %d fabric output samples after the host trace ends"
                         % (base, len(fabric) - position))
    if current:
        transfers.append(current)
    return transfers, gaps, unknown


def fabric_cycles(count):
    return "%d fabric cycle%s" % (count, "" if count == 1 else "s")


def shown_values(values):
    return " ".join(value if isinstance(value, str) else "/".join(shown(field) for field in value)
                    for value in values)


class Comparison:
    def __init__(self):
        self.counts = None
        self.problems = []
        self.differences = []
        self.late = []
        self.in_window = 0
        self.reference_transfers = []
        self.present_transfers = []


def compare_transfer_run(run, reference_dir, present_dir, show, pass_line, window):
    result = Comparison()
    problems = result.problems
    for base in (os.path.join(reference_dir, run), os.path.join(present_dir, run)):
        try:
            check_bench(base, pass_line)
        except TraceError as error:
            problems.append(str(error))
    try:
        reference_columns, reference = read_trace(os.path.join(reference_dir, run + ".trace"))
        present_columns, present = read_trace(os.path.join(present_dir, run + ".trace"))
        if reference_columns != present_columns:
            raise TraceError("the two traces have different columns")
        if sorted(reference_columns) != ["core", "fabric"]:
            raise TraceError("the traces do not have exactly a core and a fabric domain")
        reference_transfers, reference_gaps, reference_unknown = read_transfers(
            os.path.join(reference_dir, run), reference_columns, reference)
        present_transfers, present_gaps, present_unknown = read_transfers(
            os.path.join(present_dir, run), present_columns, present)
    except TraceError as error:
        problems.append(str(error))
        return result
    result.reference_transfers = reference_transfers
    result.present_transfers = present_transfers
    differences = result.differences

    # core domain, cycle by cycle
    reference_core = [(time, values) for time, domain, values in reference if domain == "core"]
    present_core = [(time, values) for time, domain, values in present if domain == "core"]
    names = [name for name, _ in reference_columns["core"]]
    if len(reference_core) != len(present_core):
        problems.append("core traces of different length (%d reference, %d present samples)"
                        % (len(reference_core), len(present_core)))
    core_differences = 0
    unknown = {}
    for cycle, (left, right) in enumerate(zip(reference_core, present_core), 1):
        if left[0] != right[0]:
            core_differences += 1
            differences.append("  core cycle %d out of step: reference %s ns, present %s ns"
                               % (cycle, left[0], right[0]))
            break
        fields = dict(zip(names, left[1]))
        for name, old, new in zip(names, left[1], right[1]):
            if allowed("core", name, fields):
                continue
            if old != new:
                core_differences += 1
                if core_differences <= show:
                    differences.append("  %s ns  %-14s reference %-12s present %-12s core cycle %d"
                                       % (left[0], name, shown(old), shown(new), cycle))
            for side, value in (("reference", old), ("present", new)):
                if not known(value):
                    first, count = unknown.get((name, side), (left[0], 0))
                    unknown[(name, side)] = (first, count + 1)
    for side, found in (("reference", reference_unknown), ("present", present_unknown)):
        for name, (time, count) in found.items():
            unknown[(name, side)] = (time, count)
    for (name, side), (time, count) in sorted(unknown.items()):
        problems.append("%s is X or Z in the %s trace in %d cycles after reset, first at %s ns"
                        % (name, side, count, time))
    if core_differences:
        problems.append("%d core differences in %d cycles" % (core_differences, len(reference_core)))

    # fabric domain, transfer by transfer
    if len(reference_transfers) != len(present_transfers):
        problems.append("%d transfers in the reference trace, %d in the present trace"
                        % (len(reference_transfers), len(present_transfers)))
    transfer_differences = 0
    late = 0
    in_window = 0
    for index, (left, right) in enumerate(zip(reference_transfers, present_transfers), 1):
        where = "  transfer %d, %s (reference %s ns, present %s ns)" % (index, left.name(), left.time, right.time)
        if (left.address, left.write) != (right.address, right.write):
            transfer_differences += 1
            differences.append("%s: the present trace has %s" % (where, right.name()))
            break
        allowance = LATE_CYCLES if window and window[0] <= left.address <= window[1] else 0
        in_window += allowance > 0
        found = []
        if left.ending != right.ending:
            found.append("ends by %s, reference by %s" % (right.ending, left.ending))
        elif left.values != right.values:
            found.append("data phase %s, reference %s" % (shown_values(right.values), shown_values(left.values)))
        if right.cycles > left.cycles + allowance:
            found.append("ends %s late, %d allowed" % (fabric_cycles(right.cycles - left.cycles), allowance))
        elif right.cycles < left.cycles:
            found.append("ends %s early" % fabric_cycles(left.cycles - right.cycles))
        elif right.cycles > left.cycles:
            late += 1
            result.late.append((index, right))
        if reference_gaps[index - 1] != present_gaps[index - 1]:
            found.append("cycles before it %s, reference %s"
                         % (shown_values(present_gaps[index - 1]), shown_values(reference_gaps[index - 1])))
        if found:
            transfer_differences += 1
            if transfer_differences <= show:
                differences.append("%s: %s" % (where, ", ".join(found)))
    if not transfer_differences and len(reference_transfers) == len(present_transfers) \
            and reference_gaps[-1] != present_gaps[-1]:
        transfer_differences += 1
        differences.append("  after the last transfer: %s, reference %s"
                           % (shown_values(present_gaps[-1]), shown_values(reference_gaps[-1])))
    if transfer_differences:
        problems.append("%d transfer differences in %d transfers" % (transfer_differences, len(reference_transfers)))

    result.counts = (len(reference_core), len(reference_transfers), late)
    result.in_window = in_window
    return result


def address_window(text):
    try:
        low, high = (int(bound, 0) for bound in text.split(":"))
    except ValueError:
        raise argparse.ArgumentTypeError("%r is not LOW:HIGH" % text)
    if low > high:
        raise argparse.ArgumentTypeError("%r is empty" % text)
    return low, high


# -----------------------------------------------------------------------------
# Held reference
# -----------------------------------------------------------------------------

# A table access that ends late adds a fabric cycle, and the testbench draws
# its random stream once a fabric cycle, so from there on the two runs see
# different stimulus. With --held a run that pass 1 finds late is judged by
# pass 2 instead, on a second run of the reference in which the harness holds
# every listed table access that the reference ends by OKAY exactly one cycle
# before the present RTL did. The list holds every table access that the
# present RTL ended by OKAY, with its length, because a transfer after the
# first late one can only be found late once the stimulus is in step. Pass 2
# allows no difference at all, and each hold must be a listed table access
# whose transfer in the held trace ends one fabric cycle after the hold.
HOLD = re.compile(r"transfer_hold: transfer (\d+), (read|write) 0x([0-9a-f]+), "
                  r"held in data cycle (\d+), ending at (\d+\.\d{3}) ns$")
HOLD_TOTAL = re.compile(r"transfer_hold: (\d+) of (\d+) listed transfers held$")
OUT_OF_STEP = re.compile(r"transfer_hold: transfer (\d+) is (read|write) 0x[0-9a-f]+, listed as (read|write) "
                         r"0x[0-9a-f]+, nothing held from here$")
SHOWN_HOLDS = 8


def listed_transfers(transfers, window):
    return [(index, transfer) for index, transfer in enumerate(transfers, 1)
            if window[0] <= transfer.address <= window[1] and transfer.ending == "ready"
            and transfer.values[-1][1] == "0"]


def list_lines(listed):
    return ["%d %04x %s %d" % (index, transfer.address, "write" if transfer.write else "read", transfer.cycles)
            for index, transfer in listed]


def transfer_names(pairs):
    names = ["%d %s" % (index, transfer.name()) for index, transfer in pairs[:SHOWN_HOLDS]]
    if len(pairs) > SHOWN_HOLDS:
        names.append("%d more" % (len(pairs) - SHOWN_HOLDS))
    return ", ".join(names)


def read_holds(path):
    holds = []
    totals = []
    problems = []
    if not os.path.isfile(path):
        return holds, totals, ["%s is missing" % path]
    with open(path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if not line.startswith("transfer_hold: "):
                continue
            hold = HOLD.match(line)
            total = HOLD_TOTAL.match(line)
            if hold:
                transfer = Transfer(int(hold.group(3), 16), hold.group(2) == "write", None)
                holds.append((int(hold.group(1)), transfer, int(hold.group(4)), hold.group(5)))
            elif total:
                totals.append((int(total.group(1)), int(total.group(2))))
            elif OUT_OF_STEP.match(line):
                problems.append("the held run is out of step with the list: %s" % line[len("transfer_hold: "):])
            else:
                problems.append("%s line %d cannot be parsed: %r" % (path, number, line[:80]))
    return holds, totals, problems


def judge_held(run, first, arguments):
    window = arguments.late_window
    listed = listed_transfers(first.present_transfers, window)
    list_path = os.path.join(arguments.held, run + ".list")
    problems = []
    if not os.path.isfile(list_path):
        problems.append("%s is missing" % list_path)
    elif open(list_path).read().splitlines() != list_lines(listed):
        problems.append("%s does not list the table transfers of the present trace" % list_path)

    second = compare_transfer_run(run, arguments.held, arguments.present, arguments.show, arguments.pass_line, None)
    problems.extend(second.problems)
    holds, totals, log_problems = read_holds(os.path.join(arguments.held, run + ".log"))
    problems.extend(log_problems)
    if totals != [(len(holds), len(listed))]:
        problems.append("the held run does not report %d holds of %d listed transfers" % (len(holds), len(listed)))

    # each hold one cycle on a listed table access
    by_number = dict(listed)
    numbers = [number for number, _, _, _ in holds]
    if numbers != sorted(set(numbers)):
        problems.append("transfers held out of order or twice: %s" % " ".join(str(number) for number in numbers))
    for number, transfer, cycle, time in holds:
        item = by_number.get(number)
        where = "held transfer %d, %s" % (number, transfer.name())
        if not window[0] <= transfer.address <= window[1]:
            problems.append("%s: not a table access" % where)
        if item is None or (item.address, item.write) != (transfer.address, transfer.write):
            problems.append("%s: not listed as such" % where)
        elif cycle != item.cycles - 1:
            problems.append("%s: held in data cycle %d, listed with %s" % (where, cycle, fabric_cycles(item.cycles)))
        if number > len(second.reference_transfers):
            problems.append("%s: not in the held trace" % where)
        else:
            held = second.reference_transfers[number - 1]
            if (held.address, held.write) != (transfer.address, transfer.write) or held.ending != "ready" \
                    or held.cycles != cycle + 1 or held.last_wait != time:
                problems.append("%s: the held trace does not end it one fabric cycle after %s ns" % (where, time))

    # Up to the first late transfer of pass 1 both passes see the same stimulus.
    if first.late and (not numbers or numbers[0] != first.late[0][0]):
        problems.append("the first transfer late in pass 1 is %d, %s, the first held %s"
                        % (first.late[0][0], first.late[0][1].name(), numbers[0] if numbers else "none"))
    return second, [(number, transfer) for number, transfer, _, _ in holds], problems


def plan_holds(arguments):
    os.makedirs(arguments.held, exist_ok=True)
    for run in arguments.runs:
        first = compare_transfer_run(run, arguments.reference, arguments.present, arguments.show,
                                     arguments.pass_line, arguments.late_window)
        if not first.late:
            continue
        listed = listed_transfers(first.present_transfers, arguments.late_window)
        with open(os.path.join(arguments.held, run + ".list"), "w") as list_file:
            list_file.write("".join(line + "\n" for line in list_lines(listed)))
        print("%s: %s: pass 1 finds %d transfer%s one fabric cycle late (%s), the reference runs again "
              "with %d table transfers listed"
              % (arguments.check, run, len(first.late), "" if len(first.late) == 1 else "s",
                 transfer_names(first.late), len(listed)))
    return 0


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
    parser.add_argument("--fabric-transfers", action="store_true",
                        help="compare the fabric domain transfer by transfer, from RUN.host beside RUN.trace")
    parser.add_argument("--late-window", type=address_window, metavar="LOW:HIGH",
                        help="addresses whose transfers may end one fabric cycle late")
    parser.add_argument("--held", metavar="FOLDER",
                        help="folder of the held reference runs, which judge every run with a late transfer")
    parser.add_argument("--plan", action="store_true",
                        help="only list, in the --held folder, the transfers of each run that needs a held run")
    parser.add_argument("runs", nargs="+", help="bench runs, one trace of each in both folders")
    arguments = parser.parse_args()
    if arguments.late_window and not arguments.fabric_transfers:
        parser.error("--late-window needs --fabric-transfers")
    if arguments.held and not arguments.late_window:
        parser.error("--held needs --late-window")
    if arguments.plan and not arguments.held:
        parser.error("--plan needs --held")
    if arguments.fabric_transfers:
        return main_transfers(arguments)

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


def main_transfers(arguments):
    if arguments.plan:
        return plan_holds(arguments)

    print("%s: reference %s in %s, present RTL in %s"
          % (arguments.check, arguments.label, arguments.reference, arguments.present))
    for allowance in ALLOWANCES:
        print("allowance: %s %s, %s (%s)" % (allowance["domain"], allowance["output"],
                                             allowance["condition"], allowance["section"]))
    if not ALLOWANCES:
        print("allowances: none")
    if arguments.late_window:
        print("fabric: compared by transfers, those to 0x%04x to 0x%04x may end %d cycle late"
              % (arguments.late_window + (LATE_CYCLES,)))
    else:
        print("fabric: compared by transfers, none may end late")
    if arguments.held:
        print("fabric: a run with a late transfer is judged by pass 2, on the reference run again in %s "
              "with those transfers held, where none may end late" % arguments.held)
    pass_one = "pass 1, " if arguments.held else ""

    totals = [0, 0, 0]
    failed = []
    by_second = 0
    held_total = 0
    for run in arguments.runs:
        first = compare_transfer_run(run, arguments.reference, arguments.present, arguments.show,
                                     arguments.pass_line, arguments.late_window)
        if arguments.held and first.late:
            print("%s: pass 1 finds %d transfer%s one fabric cycle late (%s), so pass 2 judges the run"
                  % (run, len(first.late), "" if len(first.late) == 1 else "s", transfer_names(first.late)))
            result, holds, problems = judge_held(run, first, arguments)
            by_second += 1
            held_total += len(holds)
            if result.counts:
                totals = [total + count for total, count in zip(totals, result.counts)]
            held = "%s: pass 2, %d transfer%s held one fabric cycle in the reference" \
                % (run, len(holds), "" if len(holds) == 1 else "s")
            if holds:
                held += " (%s)" % transfer_names(holds)
            if problems:
                print(held)
                failed.append(run)
            else:
                print("%s, %d core cycles and %d fabric transfers compared, no difference"
                      % ((held,) + result.counts[:2]))
            for problem in problems:
                print("%s: pass 2: %s" % (run, problem))
            for difference in result.differences:
                print(difference)
            continue

        if first.counts:
            totals = [total + count for total, count in zip(totals, first.counts)]
        for problem in first.problems:
            print("%s: %s%s" % (run, pass_one, problem))
        for difference in first.differences:
            print(difference)
        if first.problems:
            failed.append(run)
        else:
            print("%s: %s%d core cycles and %d fabric transfers compared, %d of %d window transfers one cycle late, "
                  "no other difference" % ((run, pass_one) + first.counts + (first.in_window,)))

    summary = "%d core cycles and %d fabric transfers compared" % tuple(totals[:2])
    if arguments.held:
        summary += ", %d run%s judged by pass 2 with %d transfer%s held" \
            % (by_second, "" if by_second == 1 else "s", held_total, "" if held_total == 1 else "s")
    if failed:
        print("%s: FAIL, %d of %d runs (%s), %s"
              % (arguments.check, len(failed), len(arguments.runs), " ".join(failed), summary))
        return 1
    if arguments.held:
        print("%s: PASS, %d runs, %s" % (arguments.check, len(arguments.runs), summary))
    else:
        print("%s: PASS, %d runs, %s, %d transfers one cycle late"
              % (arguments.check, len(arguments.runs), summary, totals[2]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
