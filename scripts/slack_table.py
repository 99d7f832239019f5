#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# slack_table.py : slack by mode and corner from a sign-off report
# -----------------------------------------------------------------------------

import json
import re
import sys

LATE = ("setup", "output_setup", "recovery")
EARLY = ("hold", "output_hold", "removal")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slack_table.py REPORT.json")
    try:
        with open(sys.argv[1]) as handle:
            report = json.load(handle)
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit("slack_table: cannot read the slack items of %s: %s" % (sys.argv[1], error))

    worst = {}
    plain = {}
    for item in items:
        parts = item["name"].split("/")
        if len(parts) != 3 or parts[0] not in LATE + EARLY:
            continue
        match = re.match(r"([-0-9.eE+]+) ns", item["text"])
        if not match:
            sys.exit("slack_table: unparsed item %s: %s" % (item["name"], item["text"]))
        side = "late" if parts[0] in LATE else "early"
        key = (parts[1], parts[2], side)
        worst[key] = min(worst.get(key, float("inf")), float(match.group(1)))
        if parts[0] in ("setup", "hold"):
            plain[key] = min(plain.get(key, float("inf")), float(match.group(1)))
    if not worst:
        sys.exit("slack_table: no setup or hold item in %s" % sys.argv[1])

    # setup and hold items alone, then the worst of every check of each side
    rule = "=======  ==============  ==========  ==========  ==========  =========="
    print(rule)
    print("Mode     Corner          Setup ns    Hold ns     Late ns     Early ns")
    print(rule)
    order = {"ss": 0, "tt": 1, "ff": 2}
    for mode, corner in sorted({key[:2] for key in worst}, key=lambda pair: (pair[0] != "func", order.get(pair[1][:2], 3))):
        row = [plain.get((mode, corner, "late")), plain.get((mode, corner, "early")),
               worst.get((mode, corner, "late")), worst.get((mode, corner, "early"))]
        if None in row:
            sys.exit("slack_table: %s %s lacks setup or hold items" % (mode, corner))
        print("%-7s  %-14s  %+10.3f  %+10.3f  %+10.3f  %+10.3f" % ((mode, corner) + tuple(row)))
    print(rule)


if __name__ == "__main__":
    main()
