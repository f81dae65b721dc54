#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# same_abstract.py : a partition's early abstract against its final one
# -----------------------------------------------------------------------------
# The tile is floorplanned, placed and routed on the partitions' early views
# (written from their clock tree databases), and its ECO stage, final stage
# and sign-off read the final views. Both abstracts carry an obstruction over
# the die on every layer up to the partition's top routing layer
# (flow/9_views.tcl), so they must be the same line for line; a difference
# means that the tile was laid out on another abstract than the one that
# sign-off reads, and the check fails. It also fails when a file can't be
# read or holds no MACRO.
import argparse
import sys


def lines(path):
    try:
        with open(path) as file:
            text = [line.rstrip() for line in file]
    except OSError as error:
        sys.exit(f"ABSTRACT-ERROR {path}: {error}")
    if not any(line.startswith("MACRO ") for line in text):
        sys.exit(f"ABSTRACT-ERROR {path}: no MACRO statement")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--early", required=True, help="abstract from the clock tree database")
    parser.add_argument("--final", required=True, help="abstract from the final database")
    args = parser.parse_args()
    early = lines(args.early)
    final = lines(args.final)
    differences = 0
    for number in range(max(len(early), len(final))):
        a = early[number] if number < len(early) else "<end of file>"
        b = final[number] if number < len(final) else "<end of file>"
        if a != b:
            differences += 1
            if differences <= 10:
                print(f"ABSTRACT-DIFF line {number + 1}: early '{a}' final '{b}'")
    if differences:
        print(f"ABSTRACT-MISMATCH {args.final}: {differences} lines differ from {args.early}")
        return 1
    print(f"ABSTRACT-MATCH {args.final}: {len(final)} lines, same as {args.early}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
