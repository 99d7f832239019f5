#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# duty_report.py : gate, register bank and SRAM duty from a dump
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

KIT = "sky130_fd_sc_hd__"
GATE_CELLS = re.compile(r"s?dlclkp_\d+$")
REGISTER_CELLS = re.compile(r"((sed|ed|sd|d)f[a-z]{3})_\d+$")
BUFFER_CELLS = re.compile(r"(clkbuf|buf|bufbuf|clkdlybuf4s\d+)_\d+$")
REGISTER_SUFFIX = re.compile(r"\$_.*$")
TRAILING_INDEX = re.compile(r"\[(\d+)\]$")
XZ = str.maketrans("xXzZ", "0000")


def fail(message):
    print(f"duty_report: FAIL, {message}", file=sys.stderr)
    sys.exit(1)


def split_path(name):
    parts, depth, start = [], 0, 0
    for position, char in enumerate(name):
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        elif char == "." and depth == 0:
            parts.append(name[start:position])
            start = position + 1
    parts.append(name[start:])
    return parts


def leaf_indices(leaf):
    indices = []
    while True:
        match = TRAILING_INDEX.search(leaf)
        if not match:
            return leaf, indices[::-1]
        indices.append(int(match.group(1)))
        leaf = leaf[:match.start()]


# =============================================================================
# Netlist
# =============================================================================

def read_netlist(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")

    # Escaped names may hold any character but white space, so they are set
    # aside before statements are split.
    escaped = []

    def hold(match):
        escaped.append(match.group(0)[1:])
        return f"@{len(escaped) - 1}@"

    def plain(token):
        return re.sub(r"@(\d+)@", lambda match: escaped[int(match.group(1))], token).strip()

    text = re.sub(r"\\\S+", hold, text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, a flat netlist has one")

    instances = {}
    statement = re.compile(r"([A-Za-z_][\w$]*)\s+(@\d+@|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    for part in modules[0].split(";")[1:]:
        part = part.strip()
        if not part or part.split()[0] in ("input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
            continue
        match = statement.match(part)
        if not match:
            fail(f"{path}: cannot read the statement '{plain(part)[:60]}'")
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        instances[plain(match.group(2))] = (match.group(1), pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


# Each register and gate is traced back through buffers to a clock port. A
# register's clock is the gate on that path next to it, if there is one.
def clock_structure(instances, ports):
    drivers = {}
    for name, (cell, pins) in instances.items():
        kind = cell[len(KIT):] if cell.startswith(KIT) else ""
        if GATE_CELLS.fullmatch(kind):
            drivers[pins.get("GCLK")] = ("gate", name)
        elif BUFFER_CELLS.fullmatch(kind):
            drivers[pins.get("X")] = ("buffer", name)

    def trace(net, owner):
        gate = None
        for _ in range(64):
            if net in ports:
                return net, gate
            driver = drivers.get(net)
            if driver is None:
                fail(f"the clock of {owner} comes from net {net}, which no clock port, gate or buffer drives")
            kind, name = driver
            if kind == "gate" and gate is None:
                gate = name
            net = instances[name][1].get("CLK" if kind == "gate" else "A")
        fail(f"the clock of {owner} runs through more than 64 cells")

    gates, registers, macros = {}, {}, {}
    for name, (cell, pins) in instances.items():
        kind = cell[len(KIT):] if cell.startswith(KIT) else ""
        if GATE_CELLS.fullmatch(kind):
            if not name.endswith(".u_cell"):
                fail(f"clock gate {name} is not the cell of an RTL clock gate")
            port, parent = trace(pins.get("CLK"), name)
            gates[name[:-len(".u_cell")]] = {"port": port, "parent": parent, "registers": 0}
        elif REGISTER_CELLS.fullmatch(kind):
            if "CLK" not in pins:
                fail(f"register {name} ({cell}) has no CLK pin")
            registers[name] = trace(pins["CLK"], name)
        elif not cell.startswith(KIT) and "clk0" in pins:
            if not name.endswith(".u_macro"):
                fail(f"macro {name} is not the u_macro of an SRAM view")
            port, gate = trace(pins["clk0"], name)
            macros[name[:-len(".u_macro")]] = {"port": port, "gate": gate}
    for name, (port, gate) in registers.items():
        if gate:
            gates[gate[:-len(".u_cell")]]["registers"] += 1
    return gates, registers, macros


# =============================================================================
# Dump
# =============================================================================

class Signal:
    __slots__ = ("code", "width", "msb", "lsb")

    def __init__(self, code, width, msb, lsb):
        self.code, self.width, self.msb, self.lsb = code, width, msb, lsb

    def position(self, bit):
        low, high = min(self.msb, self.lsb), max(self.msb, self.lsb)
        if not low <= bit <= high:
            return None
        return self.width - 1 - abs(self.msb - bit)


UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def time_step(tokens, path):
    text = "".join(tokens)
    match = re.fullmatch(r"(1|10|100)(s|ms|us|ns|ps|fs)", text)
    if not match:
        fail(f"{path}: cannot read the time scale '{text}'")
    return int(match.group(1)) * UNITS[match.group(2)]


# Returns the signals by scope below the design instance, and the seconds of
# one time step.
def read_header(handle, path, scope):
    scopes = defaultdict(dict)
    stack = []
    step = None
    timescale = None
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$timescale":
            timescale, fields = [], fields[1:]
        if timescale is not None:
            if "$end" in fields:
                step = time_step(timescale + fields[:fields.index("$end")], path)
                timescale = None
            else:
                timescale += fields
            continue
        if fields[0] == "$scope":
            stack.append(fields[2])
        elif fields[0] == "$upscope":
            stack.pop()
        elif fields[0] == "$var":
            width, code, name = int(fields[2]), fields[3], fields[4]
            msb, lsb = width - 1, 0
            if len(fields) > 6 and fields[5].startswith("["):
                bounds = fields[5].strip("[]").split(":")
                msb, lsb = int(bounds[0]), int(bounds[-1])
            if stack[:len(scope)] == scope:
                scopes[tuple(stack[len(scope):])][name] = Signal(code, width, msb, lsb)
        elif fields[0] == "$enddefinitions":
            break
    else:
        fail(f"{path} ends inside its header")
    if () not in scopes:
        fail(f"{path} has no scope {'.'.join(scope)}")
    if step is None:
        fail(f"{path} gives no time scale")
    return scopes, step


def find_signal(scopes, path, name):
    signal = scopes.get(tuple(path), {}).get(name)
    if signal is None:
        fail(f"the dump has no signal {'.'.join(path + [name])}")
    return signal


# A register bit is a bit of a dumped vector, an element of a dumped array,
# or a one-bit signal of its own.
def register_bit(scopes, name):
    parts = split_path(REGISTER_SUFFIX.sub("", name))
    signals = scopes.get(tuple(parts[:-1]), {})
    base, indices = leaf_indices(parts[-1])
    for taken in range(len(indices), -1, -1):
        signal = signals.get(base + "".join(f"[{index}]" for index in indices[:taken]))
        if signal is None:
            continue
        rest = indices[taken:]
        if not rest and signal.width == 1:
            return signal.code, 0
        if len(rest) == 1:
            position = signal.position(rest[0])
            if position is not None:
                return signal.code, position
        return None
    return None


def bank_signals(scopes, bank):
    parts = split_path(bank)
    signals = scopes.get(tuple(parts[:-1]), {})
    return {signal.code for key, signal in signals.items() if key == parts[-1] or key.startswith(parts[-1] + "[")}


def value_of(text):
    try:
        return int(text.translate(XZ), 2), not any(char in text for char in "xXzZ")
    except ValueError:
        return 0, False


# =============================================================================
# Counting
# =============================================================================

def count(path, scope, clocks, gates, macros, banks, bits, window):
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    with handle:
        scopes, step = read_header(handle, path, scope)
        begin = round(window[0] * 1e-9 / step)
        end = None if window[1] is None else round(window[1] * 1e-9 / step)

        # codes of every signal watched
        clock_code = {port: find_signal(scopes, [], port).code for port in clocks}
        reset_code = {port: find_signal(scopes, [], reset).code for port, reset in clocks.items()}
        for gate, entry in gates.items():
            path_parts = split_path(gate)
            entry["enable"] = find_signal(scopes, path_parts, "enable").code
            entry["scan_en"] = find_signal(scopes, path_parts, "scan_en").code
            entry["gated"] = find_signal(scopes, path_parts, "gated_clk").code
            entry.update(edges=0, passes=0, gated_edges=0, toggles=0, high=0)
        for macro, entry in macros.items():
            path_parts = split_path(macro) + ["u_macro"]
            entry["select_n"] = find_signal(scopes, path_parts, "csb0").code
            entry.update(edges=0, selects=0)
        bank_of_code = defaultdict(list)
        for bank, entry in banks.items():
            entry["codes"] = bank_signals(scopes, bank)
            entry.update(edges=0, loads=0)
            for code in entry["codes"]:
                bank_of_code[code].append(bank)
        unmapped = []
        bits_of_code = defaultdict(list)
        for name in bits:
            found = register_bit(scopes, name)
            if found is None:
                unmapped.append(name)
                continue
            bits_of_code[found[0]].append((found[1], name))
            bits[name] = {"toggles": 0, "high": 0, "since": 0}

        watched = set(clock_code.values()) | set(reset_code.values()) | set(bank_of_code) | set(bits_of_code)
        for entry in gates.values():
            watched |= {entry["enable"], entry["scan_en"], entry["gated"]}
        for entry in macros.values():
            watched.add(entry["select_n"])
        gates_by_port = defaultdict(list)
        for entry in gates.values():
            gates_by_port[entry["port"]].append(entry)
        macros_by_port = defaultdict(list)
        for entry in macros.values():
            macros_by_port[entry["port"]].append(entry)
        banks_by_port = defaultdict(list)
        for entry in banks.values():
            banks_by_port[entry["port"]].append(entry)
        gated_codes = {entry["gated"]: entry for entry in gates.values()}

        values = {code: (0, False) for code in watched}
        cycles = defaultdict(int)
        first = None
        now = 0
        pending = {}

        def inside(time):
            return begin <= time and (end is None or time < end)

        def overlap(start, stop):
            low = max(start, begin)
            high = stop if end is None else min(stop, end)
            return max(0, high - low)

        def settle(time):
            changed = {}
            for code, text in pending.items():
                new = value_of(text)
                if new != values[code]:
                    changed[code] = new
            pending.clear()
            if not changed:
                return

            # Samples are taken before the changes of the edge's own time step.
            for port, code in clock_code.items():
                if code not in changed or changed[code] != (1, True) or values[code] != (0, True):
                    continue
                if values[reset_code[port]] != (1, True) or not inside(time):
                    continue
                cycles[port] += 1
                for entry in gates_by_port[port]:
                    entry["edges"] += 1
                    if values[entry["enable"]][0] | values[entry["scan_en"]][0]:
                        entry["passes"] += 1
                for entry in macros_by_port[port]:
                    entry["edges"] += 1
                    if values[entry["select_n"]] == (0, True):
                        entry["selects"] += 1
                loaded = set()
                for code_changed in changed:
                    loaded.update(bank_of_code.get(code_changed, ()))
                for entry in banks_by_port[port]:
                    entry["edges"] += 1
                for bank in loaded:
                    if banks[bank]["port"] == port:
                        banks[bank]["loads"] += 1

            for code, new in changed.items():
                old = values[code]
                if code in gated_codes and new[1] and old[1]:
                    entry = gated_codes[code]
                    if inside(time):
                        entry["toggles"] += 1
                        if new[0] == 1 and values[reset_code[entry["port"]]] == (1, True):
                            entry["gated_edges"] += 1
                    if old[0] == 1:
                        entry["high"] += overlap(entry["since"], time)
                    entry["since"] = time
                elif code in gated_codes:
                    gated_codes[code]["since"] = time
                if code in bits_of_code:
                    flipped = old[0] ^ new[0]
                    for position, name in bits_of_code[code]:
                        if flipped >> position & 1 or not old[1]:
                            state = bits[name]
                            if old[1] and new[1] and inside(time):
                                state["toggles"] += 1
                            if old[1] and old[0] >> position & 1:
                                state["high"] += overlap(state["since"], time)
                            state["since"] = time
                values[code] = new

        for entry in gates.values():
            entry["since"] = 0
        for line in handle:
            head = line[:1]
            if head == "#":
                settle(now)
                now = int(line[1:])
                if first is None:
                    first = now
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in watched:
                    pending[code] = head
            elif head in "bB":
                fields = line[1:].split()
                if len(fields) != 2:
                    fail(f"{path}: cannot read the change '{line.strip()}'")
                if fields[1] in watched:
                    pending[fields[1]] = fields[0]
            elif head in "rR" or head == "$" or not line.strip():
                continue
            else:
                fail(f"{path}: cannot read the line '{line.strip()[:60]}'")
        settle(now)
        last = now

    # open high spans end with the dump or the window
    for entry in gates.values():
        if values[entry["gated"]] == (1, True):
            entry["high"] += overlap(entry["since"], last)
    for code, members in bits_of_code.items():
        for position, name in members:
            if values[code][1] and values[code][0] >> position & 1:
                bits[name]["high"] += overlap(bits[name]["since"], last)
    span = overlap(first or 0, last)
    if span <= 0:
        fail(f"{path}: the window holds no time")
    for port in clocks:
        if cycles[port] == 0:
            fail(f"{path}: no rising edge of {port} after reset in the window")
    return cycles, span, step, unmapped, (begin, end)


# The idle window runs from the release of the later reset to the first
# rise of a port, such as the first slot beat of the workload.
def idle_window(path, scope, clocks, port):
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    with handle:
        scopes, step = read_header(handle, path, scope)
        resets = {find_signal(scopes, [], reset).code for reset in clocks.values()}
        marker = find_signal(scopes, [], port).code
        values = {code: "x" for code in resets | {marker}}
        released = {}
        now = 0
        for line in handle:
            head = line[:1]
            if head == "#":
                now = int(line[1:])
                continue
            if head in "01xzXZ":
                code, value = line[1:].strip(), head
            elif head in "bB":
                fields = line[1:].split()
                if len(fields) != 2:
                    continue
                value, code = fields[0].lstrip("0") or "0", fields[1]
            else:
                continue
            if code not in values:
                continue
            if code in resets and values[code] == "0" and value == "1":
                released[code] = now
            if code == marker and values[code] == "0" and value == "1" and len(released) == len(resets):
                return max(released.values()) * step * 1e9, now * step * 1e9
            values[code] = value
    fail(f"{path}: {port} never rises after the release of every reset")


# =============================================================================
# Report
# =============================================================================

def report(out, cycles, gates, macros, banks, clocks, window, unmapped, bits):
    def line(text=""):
        print(text, file=out)

    begin, end = window
    extent = f"{begin:.1f} ns to {'the end' if end is None else f'{end:.1f} ns'}"
    line(f"Duty from {extent} of the dump, counted at rising edges after the reset release")
    line()
    for port in clocks:
        line(f"{port:<12}{cycles[port]:>8} cycles")

    line()
    line("Free register banks, idle clocked bits first")
    line()
    line(f"{'bank':<52}{'clock':<12}{'width':>6}{'load rate':>11}{'idle bits':>11}")
    rows = []
    for bank, entry in banks.items():
        if not entry["codes"]:
            continue
        rate = entry["loads"] / entry["edges"] if entry["edges"] else 0.0
        rows.append((entry["width"] * (1 - rate), bank, entry, rate))
    for idle, bank, entry, rate in sorted(rows, key=lambda row: (-row[0], row[1])):
        line(f"{bank + '[*]':<52}{entry['port']:<12}{entry['width']:>6}{rate:>11.4f}{idle:>11.1f}")
    free = sum(entry["width"] for entry in banks.values())
    missing = [bank for bank, entry in banks.items() if not entry["codes"]]
    line()
    line(f"{free} free registers in {len(banks)} banks. Idle bits are the width times the share of cycles without a load.")
    if missing:
        line(f"{len(missing)} banks have no signal in the dump: {', '.join(sorted(missing)[:6])}")

    line()
    line("Clock gates, clocked registers first")
    line()
    line(f"{'gate':<48}{'clock':<12}{'registers':>10}{'duty':>8}{'clocked':>10}")
    rows = sorted(gates.items(), key=lambda item: (-item[1]["registers"] * item[1]["passes"] / max(item[1]["edges"], 1),
                                                   item[0]))
    for gate, entry in rows:
        duty = entry["passes"] / entry["edges"] if entry["edges"] else 0.0
        line(f"{gate:<48}{entry['port']:<12}{entry['registers']:>10}{duty:>8.4f}{entry['registers'] * duty:>10.1f}")
    gated = sum(entry["registers"] for entry in gates.values())
    line()
    line(f"{gated} registers behind {len(gates)} gates. Clocked is the registers times the duty, per cycle.")
    mismatched = [gate for gate, entry in gates.items() if entry["passes"] != entry["gated_edges"]]
    if mismatched:
        line(f"{len(mismatched)} gates pass a number of edges other than their sampled enables: "
             f"{', '.join(sorted(mismatched)[:4])}")
    else:
        line("Every gate output rose at exactly the edges at which its enable was sampled high.")

    line()
    line("SRAM selects, idle clock edges first")
    line()
    line(f"{'macro':<48}{'clock':<12}{'select duty':>12}")
    for macro, entry in sorted(macros.items(), key=lambda item: (item[1]["selects"] / max(item[1]["edges"], 1), item[0])):
        duty = entry["selects"] / entry["edges"] if entry["edges"] else 0.0
        line(f"{macro:<48}{entry['port']:<12}{duty:>12.4f}")
    line()
    line("Every macro clock pin takes each edge of its clock, selected or not.")
    mapped = len(bits) - len(unmapped)
    line()
    line(f"Register bits found in the dump: {mapped} of {len(bits)}.")
    if unmapped:
        line(f"Not found: {', '.join(sorted(unmapped)[:6])}")


def write_activity(path, span, step, gates, bits, unmapped):
    missing = set(unmapped)
    try:
        out = open(path, "w", encoding="utf-8")
    except OSError as error:
        fail(f"{path} cannot be written: {error.strerror}")
    seconds = span * step
    with out:
        print("kind\tname\tdensity\tduty", file=out)
        for gate, entry in sorted(gates.items()):
            print(f"gate\t{gate}\t{entry['toggles'] / seconds:.6g}\t{entry['high'] / span:.6g}", file=out)
        for name, state in sorted(bits.items()):
            if name in missing:
                continue
            print(f"register\t{name}\t{state['toggles'] / seconds:.6g}\t{state['high'] / span:.6g}", file=out)


def main():
    parser = argparse.ArgumentParser(description="clock gate, register bank and SRAM duty from a dump")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="design instance in the dump, such as top.bench.dut")
    parser.add_argument("--netlist", required=True, help="flat synthesized netlist, for the clock of every register")
    parser.add_argument("--clock", action="append", required=True, help="PORT=RESET, the reset active low")
    parser.add_argument("--from-ns", type=float, default=0.0)
    parser.add_argument("--to-ns", type=float)
    parser.add_argument("--idle-until", metavar="PORT", help="window from the reset release to the first rise of PORT")
    parser.add_argument("--window-file", help="write the window here, begin and end in dump time steps")
    parser.add_argument("--report", help="also write the report here")
    parser.add_argument("--activity", help="table of gated clock and register activity for the layout tool")
    arguments = parser.parse_args()

    clocks = {}
    for text in arguments.clock:
        port, _, reset = text.partition("=")
        if not reset:
            fail(f"--clock {text} names no reset")
        clocks[port] = reset
    scope = arguments.scope.split(".")
    if arguments.idle_until:
        window = idle_window(arguments.vcd, scope, clocks, arguments.idle_until)
    else:
        window = (arguments.from_ns, arguments.to_ns)

    instances = read_netlist(arguments.netlist)
    gates, registers, macros = clock_structure(instances, set(clocks))
    if not gates:
        fail(f"{arguments.netlist} holds no clock gate")

    banks = {}
    for name, (port, gate) in registers.items():
        if gate:
            continue
        parts = split_path(REGISTER_SUFFIX.sub("", name))
        base, _ = leaf_indices(parts[-1])
        bank = ".".join(parts[:-1] + [base])
        entry = banks.setdefault(bank, {"port": port, "width": 0})
        if entry["port"] != port:
            fail(f"bank {bank} has registers on {entry['port']} and on {port}")
        entry["width"] += 1
    bits = {name: None for name in registers}

    cycles, span, step, unmapped, ticks = count(arguments.vcd, scope, clocks, gates, macros, banks, bits, window)
    report(sys.stdout, cycles, gates, macros, banks, clocks, window, unmapped, bits)
    if arguments.report:
        with open(arguments.report, "w", encoding="utf-8") as out:
            report(out, cycles, gates, macros, banks, clocks, window, unmapped, bits)
    if arguments.activity:
        write_activity(arguments.activity, span, step, gates, bits, unmapped)
    if arguments.window_file:
        with open(arguments.window_file, "w", encoding="utf-8") as out:
            print(ticks[0], "" if ticks[1] is None else ticks[1], file=out)


if __name__ == "__main__":
    main()
