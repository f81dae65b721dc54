#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_views.py : differences between two timing views of one partition
# -----------------------------------------------------------------------------
# Reads two Liberty files written by write_timing_model for the same cell
# (an early view and the final one), pairs their arcs by pin, related pin,
# timing type and table, and reports the difference of each table's first
# value (final minus early, in the library's time unit), the median and the
# range by timing type. A report, not a check: it fails only when a file
# can't be read or the two share no arc.
import argparse
import re
import statistics
import sys


def arcs(path):
    with open(path) as file:
        text = file.read()
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'pin\("([^"]+)"\)\s*\{', text)]
    starts.append((len(text), None))
    result = {}
    for (start, pin), (end, _) in zip(starts, starts[1:]):
        for timing in re.finditer(r'timing\(\)\s*\{(.*?)\n      \}', text[start:end], re.S):
            body = timing.group(1)
            related = re.search(r'related_pin : "([^"]+)"', body)
            kind = re.search(r'timing_type : (\w+)', body)
            if kind is None:
                sys.exit(f"{path}: an arc of {pin} has no timing type")
            for table in re.finditer(r'(cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{(.*?)\}',
                                     body, re.S):
                values = re.findall(r'values\("([^"]+)"\)', table.group(2))
                if not values:
                    sys.exit(f"{path}: a table of {pin} has no values")
                key = (pin, related.group(1) if related else "", kind.group(1), table.group(1))
                result[key] = float(values[0].split(",")[0])
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("early")
    parser.add_argument("final")
    parser.add_argument("--worst", type=int, default=6)
    args = parser.parse_args()
    early = arcs(args.early)
    final = arcs(args.final)
    shared = sorted(set(early) & set(final))
    if not shared:
        sys.exit("the two views share no arc")
    diffs = sorted(((final[k] - early[k], k) for k in shared), key=lambda d: -abs(d[0]))
    print(f"arcs: {len(early)} early, {len(final)} final, {len(shared)} shared")
    print(f"median |final - early|: {statistics.median(abs(d) for d, _ in diffs):.1f}")
    for kind in sorted({k[2] for k in shared}):
        values = [d for d, k in diffs if k[2] == kind]
        print(f"  {kind:22s} {len(values):5d} arcs  from {min(values):+7.1f} to {max(values):+7.1f}")
    for diff, key in diffs[:args.worst]:
        print(f"  {diff:+7.1f}  {' '.join(key)}")


if __name__ == "__main__":
    main()
