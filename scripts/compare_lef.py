#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_lef.py : abstract LEF against the abstract of a release
# -----------------------------------------------------------------------------

import argparse
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_STATEMENTS = ("DIRECTION", "USE", "SHAPE")
ANTENNA_STATEMENTS = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA",
                      "ANTENNADIFFAREA", "ANTENNAGATEAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR",
                      "ANTENNAMAXCUTCAR")
SHOWN = 10

report_lines = []


class LefError(Exception):
    pass


def say(text):
    line = f"compare_lef:   {text}"
    print(line)
    report_lines.append(line)


def result(verdict, text):
    line = f"compare_lef: {verdict}, {text}"
    print(line)
    report_lines.append(line)


# =============================================================================
# Reading
# =============================================================================

def tokens(path):
    """Words of the file with their line numbers, comments removed."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LefError(f"{path} cannot be read: {getattr(error, 'strerror', None) or error}")
    words = []
    for number, line in enumerate(lines, 1):
        for word in line.replace(";", " ; ").split():
            if word.startswith("#"):
                break
            words.append((word, number))
    return words


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.position = 0

    def line(self):
        index = min(self.position, len(self.words) - 1)
        return self.words[index][1] if self.words else 0

    def fail(self, text, line=None):
        raise LefError(f"{self.path} line {line or self.line()}: {text}")

    def next(self):
        if self.position >= len(self.words):
            raise LefError(f"{self.path} ends inside a block")
        word = self.words[self.position][0]
        self.position += 1
        return word

    def statement(self, keyword):
        """Words of one statement up to its semicolon."""
        start, words = self.line(), []
        while True:
            word = self.next()
            if word == ";":
                return words
            if word in ("PIN", "PORT", "OBS", "END", "MACRO"):
                self.fail(f"{keyword} statement without a semicolon", start)
            words.append(word)


def number(reader, text, line):
    try:
        value = Decimal(text)
    except InvalidOperation:
        reader.fail(f"'{text}' is no number", line)
    if not value.is_finite():
        reader.fail(f"'{text}' is no number", line)
    return value


def show(value):
    return format(value.normalize(), "f") if isinstance(value, Decimal) else str(value)


def read_mask(reader, words, line):
    if words[:1] == ["MASK"]:
        if len(words) < 2 or not words[1].isdigit():
            reader.fail("MASK without a number", line)
        return words[1], words[2:]
    return "", words


def read_geometry(reader, keyword, layer, port):
    """One shape of a PORT or OBS, as (layer, shape) with the shape a tuple."""
    line = reader.line()
    words = reader.statement(keyword)
    if keyword == "LAYER":
        if not words:
            reader.fail("LAYER without a name", line)
        if len(words) > 1:
            reader.fail(f"cannot parse 'LAYER {' '.join(words)}'", line)
        return words[0], None
    if keyword == "CLASS" and port:
        if len(words) != 1:
            reader.fail(f"cannot parse 'CLASS {' '.join(words)}'", line)
        return layer, ("CLASS", words[0])
    if keyword not in ("RECT", "POLYGON", "VIA"):
        reader.fail(f"cannot parse '{keyword} {' '.join(words)}'", line)
    mask, values = read_mask(reader, words, line)
    if keyword == "VIA":
        if len(values) != 3:
            reader.fail(f"cannot parse 'VIA {' '.join(words)}'", line)
        point = tuple(number(reader, value, line) for value in values[:2])
        return "", ("VIA", mask, point, values[2])
    if layer is None:
        reader.fail(f"{keyword} before any LAYER", line)
    coordinates = [number(reader, value, line) for value in values]
    if keyword == "RECT":
        if len(coordinates) != 4:
            reader.fail(f"cannot parse 'RECT {' '.join(words)}'", line)
        x1, y1, x2, y2 = coordinates
        return layer, ("RECT", mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if len(coordinates) < 6 or len(coordinates) % 2:
        reader.fail(f"cannot parse 'POLYGON {' '.join(words)}'", line)
    return layer, ("POLYGON", mask, tuple(coordinates))


def read_shapes(reader, port):
    """Shapes of a PORT or OBS up to its END."""
    shapes, layer, port_class = Counter(), None, None
    while True:
        line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            return port_class, shapes
        name, shape = read_geometry(reader, keyword, layer, port)
        if shape is None:
            layer = name
        elif shape[0] == "CLASS":
            if port_class is not None:
                reader.fail("a second CLASS in one PORT", line)
            port_class = shape[1]
        else:
            shapes[(name, shape)] += 1


def read_antenna(reader, keyword, model, antenna):
    line = reader.line()
    words = reader.statement(keyword)
    if len(words) == 1:
        key = (model, keyword, "")
    elif len(words) == 3 and words[1] == "LAYER":
        key = (model, keyword, words[2])
    else:
        reader.fail(f"cannot parse '{keyword} {' '.join(words)}'", line)
    number(reader, words[0], line)
    antenna.setdefault(key, []).append(words[0])


def read_pin(reader, name):
    pin = {"statements": {}, "ports": Counter(), "antenna": {}}
    model = "OXIDE1"
    while True:
        line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            end = reader.next()
            if end != name:
                reader.fail(f"END {end} inside pin {name}", line)
            return pin
        if keyword == "PORT":
            port_class, shapes = read_shapes(reader, port=True)
            pin["ports"][(port_class, frozenset(shapes.items()))] += 1
        elif keyword == "ANTENNAMODEL":
            words = reader.statement(keyword)
            if len(words) != 1:
                reader.fail(f"cannot parse 'ANTENNAMODEL {' '.join(words)}'", line)
            model = words[0]
        elif keyword in ANTENNA_STATEMENTS:
            read_antenna(reader, keyword, model, pin["antenna"])
        elif keyword in PIN_STATEMENTS:
            if keyword in pin["statements"]:
                reader.fail(f"a second {keyword} in pin {name}", line)
            pin["statements"][keyword] = " ".join(reader.statement(keyword))
        else:
            reader.fail(f"cannot parse '{keyword}' in pin {name}", line)


def read_macro(reader, name):
    macro = {"name": name, "statements": {}, "pins": {}, "obstructions": Counter()}
    while True:
        line = reader.line()
        keyword = reader.next()
        if keyword == "END":
            end = reader.next()
            if end != name:
                reader.fail(f"END {end} inside macro {name}", line)

            # An abstract without ORIGIN has its origin at 0 0.
            macro["statements"].setdefault("ORIGIN", (Decimal(0), Decimal(0)))
            return macro
        if keyword == "PIN":
            pin = reader.next()
            if pin in macro["pins"]:
                reader.fail(f"pin {pin} is described twice", line)
            macro["pins"][pin] = read_pin(reader, pin)
        elif keyword == "OBS":
            _, shapes = read_shapes(reader, port=False)
            macro["obstructions"].update(shapes)
        elif keyword in MACRO_STATEMENTS:
            if keyword in macro["statements"]:
                reader.fail(f"a second {keyword} in macro {name}", line)
            words = reader.statement(keyword)
            values = []
            for word in words:
                try:
                    values.append(Decimal(word) if Decimal(word).is_finite() else word)
                except InvalidOperation:
                    values.append(word)
            numeric = [isinstance(value, Decimal) for value in values]
            if (keyword == "SIZE" and (numeric != [True, False, True] or words[1] != "BY")) \
                    or (keyword == "ORIGIN" and numeric != [True, True]):
                reader.fail(f"cannot parse '{keyword} {' '.join(words)}'", line)
            macro["statements"][keyword] = tuple(values)
        else:
            reader.fail(f"cannot parse '{keyword}' in macro {name}", line)


def read_lef(path):
    reader = Reader(path)
    macros = []

    # Property definitions are skipped, as they name MACRO as an object type.
    while reader.position < len(reader.words):
        word = reader.next()
        if word == "MACRO":
            macros.append(read_macro(reader, reader.next()))
        elif word == "PROPERTYDEFINITIONS":
            while reader.next() != "PROPERTYDEFINITIONS":
                pass
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    return macros[0]


# =============================================================================
# Comparison
# =============================================================================

def shape_text(entry):
    layer, shape = entry
    kind, mask = shape[0], f"MASK {shape[1]} " if shape[1] else ""
    if kind == "VIA":
        return f"VIA {mask}{' '.join(show(value) for value in shape[2])} {shape[3]}"
    return f"{layer} {kind} {mask}{' '.join(show(value) for value in shape[2])}"


def values_text(values):
    return "absent" if values is None else " ".join(show(value) for value in values)


def on_layer(shapes, layer):
    return Counter({entry: count for entry, count in shapes.items() if entry[0] == layer})


def flatten(ports):
    shapes = Counter()
    for (_, port_shapes), count in ports.items():
        for entry, times in port_shapes:
            shapes[entry] += times * count
    return shapes


def shape_difference(reference, present):
    """Text naming the shapes on one side only, or None if there are none."""
    lost, added = reference - present, present - reference
    if not lost and not added:
        return None
    parts = []
    if lost:
        parts.append(f"{sum(lost.values())} only in the reference ({shape_text(sorted(lost, key=str)[0])})")
    if added:
        parts.append(f"{sum(added.values())} only in the present abstract ({shape_text(sorted(added, key=str)[0])})")
    return " and ".join(parts)


def used_layers(macro):
    layers = {layer for layer, _ in macro["obstructions"]}
    for pin in macro["pins"].values():
        layers |= {layer for layer, _ in flatten(pin["ports"])}
    return layers - {""}


def compare(reference, present):
    faults = []

    # outline
    if reference["name"] != present["name"]:
        faults.append(f"the macro is {present['name']}, the reference {reference['name']}")
    for keyword in MACRO_STATEMENTS:
        old = reference["statements"].get(keyword)
        new = present["statements"].get(keyword)
        if old != new:
            faults.append(f"{keyword} is {values_text(new)}, the reference {values_text(old)}")

    # pins
    old_pins, new_pins = reference["pins"], present["pins"]
    for name in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {name} is not in the reference")
    for name in sorted(set(old_pins) & set(new_pins)):
        old, new = old_pins[name], new_pins[name]
        for keyword in PIN_STATEMENTS:
            before = old["statements"].get(keyword, "absent")
            after = new["statements"].get(keyword, "absent")
            if before != after:
                faults.append(f"pin {name} {keyword} is {after}, the reference {before}")
        if old["ports"] != new["ports"]:
            difference = shape_difference(flatten(old["ports"]), flatten(new["ports"]))
            if difference:
                faults.append(f"pin {name} shapes differ: {difference}")
            else:
                faults.append(f"pin {name} has its shapes grouped into other ports")

    # obstructions
    for layer in sorted({layer for layer, _ in reference["obstructions"] + present["obstructions"]}):
        difference = shape_difference(on_layer(reference["obstructions"], layer),
                                      on_layer(present["obstructions"], layer))
        if difference:
            faults.append(f"obstructions on {layer or 'vias'} differ: {difference}")

    # layers in use
    old_layers, new_layers = used_layers(reference), used_layers(present)
    if old_layers != new_layers:
        lost = " ".join(sorted(old_layers - new_layers)) or "none"
        added = " ".join(sorted(new_layers - old_layers)) or "none"
        faults.append(f"layers in use differ: dropped {lost}, added {added}")
    return faults, sorted(old_layers)


def antenna_changes(reference, present):
    """Per pin, the antenna entries whose values differ."""
    changes = {}
    for name in sorted(set(reference["pins"]) & set(present["pins"])):
        old = reference["pins"][name]["antenna"]
        new = present["pins"][name]["antenna"]
        rows = []
        for key in sorted(set(old) | set(new)):
            before, after = old.get(key), new.get(key)
            if [Decimal(text) for text in before or []] != [Decimal(text) for text in after or []]:
                model, keyword, layer = key
                rows.append((keyword, layer or "-", model, values_text(before), values_text(after)))
        if rows:
            changes[name] = rows
    return changes


def antenna_table(changes):
    rows = [("Pin", "Statement", "Layer", "Model", "Reference", "Present")]
    for name, entries in changes.items():
        rows += [(name, *entry) for entry in entries]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    ruler = "  ".join("=" * width for width in widths)
    lines = [ruler]
    for index, row in enumerate(rows):
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(ruler)
    lines.append(ruler)
    return lines


# =============================================================================
# Report
# =============================================================================

def write_report(path, reference_path, present_path, changes):
    lines = ["Abstract compared with the release abstract", "",
             f"Reference  {reference_path}", f"Present    {present_path}", "",
             "Result", ""] + report_lines
    if changes is not None:
        lines += ["", "Antenna data", ""]
        if changes:
            lines += ["The antenna statements below differ from the reference.", ""]
            lines += antenna_table(changes)
        else:
            lines.append("No antenna statement differs from the reference.")
        lines += ["", f"pins with changed antenna data: {len(changes)}"]
    try:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print(f"compare_lef: FAIL, the report {path} cannot be written: {error.strerror}")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="abstract of the release")
    parser.add_argument("--present", required=True, help="abstract under test")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    changes = None
    try:
        reference = read_lef(args.reference)
        present = read_lef(args.present)
    except LefError as error:
        result("FAIL", str(error))
        write_report(args.report, args.reference, args.present, changes)
        sys.exit(1)

    faults, layers = compare(reference, present)
    changes = antenna_changes(reference, present)
    outline = " ".join(show(value) for value in reference["statements"].get("SIZE", ("no size",)))
    say(f"{reference['name']}: SIZE {outline}, {len(reference['pins'])} pins, "
        f"{sum(reference['obstructions'].values())} obstruction shapes")
    say(f"layers in use: {' '.join(layers)}")
    for name, rows in list(changes.items())[:SHOWN]:
        say(f"pin {name}: antenna data changed in {len(rows)} statement{'s' if len(rows) > 1 else ''}")
    if len(changes) > SHOWN:
        say(f"and {len(changes) - SHOWN} more pins with changed antenna data")
    say(f"pins with changed antenna data: {len(changes)}")

    for text in faults[:20]:
        result("FAIL", text)
    if len(faults) > 20:
        result("FAIL", f"and {len(faults) - 20} more differences")
    if not faults:
        result("PASS", f"{args.present} keeps the outline, pins, obstructions and layers of {args.reference}, "
                       f"antenna data changed on {len(changes)} pins")
    written = write_report(args.report, args.reference, args.present, changes)
    sys.exit(1 if faults or not written else 0)


if __name__ == "__main__":
    main()
