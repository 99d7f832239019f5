#!/usr/bin/env python3
"""compare_sums.py : two files must have equal SHA-256 sums.

The east-west block's routed DEF of a release is compared with the one
built from an earlier release's commit in the same conditions. Both files
must exist and be non-empty; the report gives both sums and sizes, and on a
difference the first line that differs.
"""

import argparse
import hashlib
import sys


def digest(path):
    hasher = hashlib.sha256()
    size = 0
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
            size += len(block)
    return hasher.hexdigest(), size


def first_difference(reference, present):
    with open(reference, "rb") as left, open(present, "rb") as right:
        for number, (line_a, line_b) in enumerate(zip(left, right), start=1):
            if line_a != line_b:
                return number, line_a.decode(errors="replace").rstrip(), line_b.decode(errors="replace").rstrip()
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True, help="file built from the earlier release")
    parser.add_argument("--present", required=True, help="file built from this checkout")
    parser.add_argument("--label", default="reference", help="name of the earlier release in the report")
    args = parser.parse_args()

    sums = {}
    for role, path in (("reference", args.reference), ("present", args.present)):
        try:
            sums[role] = digest(path)
        except OSError as error:
            print(f"compare_sums: FAIL {role} {path} cannot be read: {error.strerror}")
            return 1
        if sums[role][1] == 0:
            print(f"compare_sums: FAIL {role} {path} is empty")
            return 1
        print(f"compare_sums: {role:9s} {sums[role][0]}  {sums[role][1]} bytes  {path}")

    if sums["reference"][0] != sums["present"][0]:
        found = first_difference(args.reference, args.present)
        if found:
            number, line_a, line_b = found
            print(f"compare_sums: first difference at line {number}:")
            print(f"  {args.label}: {line_a[:160]}")
            print(f"  present: {line_b[:160]}")
        print(f"compare_sums: FAIL the sums differ from {args.label}")
        return 1
    print(f"compare_sums: PASS equal to {args.label}, SHA-256 {sums['present'][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
