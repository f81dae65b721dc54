#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# cell_report.py : cell counts by threshold voltage from a netlist
# -----------------------------------------------------------------------------
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.MULTILINE)
STD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


def main():
    parser = argparse.ArgumentParser(description="Count cells of a netlist by kind and threshold voltage.")
    parser.add_argument("netlist")
    parser.add_argument("--macros", default="", help="macro cell names, space separated")
    parser.add_argument("--blocks", default="", help="hardened partition names, space separated")
    parser.add_argument("--slvt-max", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = set(args.macros.split())
    blocks = set(args.blocks.split())
    with open(args.netlist) as handle:
        text = handle.read()
    if "#(" in text:
        sys.exit("cell_report: parameters on an instance in " + args.netlist)

    by_vt = collections.Counter()
    kinds = collections.Counter()
    unknown = collections.Counter()
    for cell, _ in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        match = STD_CELL.match(cell)
        if match:
            base, vt = match.groups()
            by_vt[vt] += 1
            if base.startswith(("DFF", "SDF")):
                kinds["flops"] += 1
            if base.startswith("SDF"):
                kinds["scan flops"] += 1
            if base.startswith("ICG"):
                kinds["clock gates"] += 1
            if base.startswith(("BUF", "HB", "TIE")):
                kinds["buffers and ties"] += 1
        elif cell in macros:
            kinds["macros"] += 1
        elif cell in blocks:
            kinds["partitions"] += 1
        else:
            unknown[cell] += 1

    if unknown:
        sys.exit("cell_report: cells of no known kind: " + ", ".join(sorted(unknown)))

    total = sum(by_vt.values())
    if total == 0:
        sys.exit("cell_report: no standard cells in " + args.netlist)
    slvt_pct = 100.0 * by_vt["SL"] / total

    rows = [("standard cells", total), ("logic cells (no buffers, ties)", total - kinds["buffers and ties"])]
    for vt in ("L", "R", "SL", "SRAM"):
        if by_vt[vt]:
            rows.append((VT_NAMES[vt], by_vt[vt]))
    for kind in ("flops", "scan flops", "clock gates", "buffers and ties", "macros", "partitions"):
        rows.append((kind, kinds[kind]))

    lines = [f"netlist {args.netlist}", ""]
    lines += [f"{name:<32} {count:>8}" for name, count in rows]
    lines.append(f"{'SLVT share':<32} {slvt_pct:>7.1f}%")
    lines.append(f"{'SLVT limit':<32} {args.slvt_max:>7.1f}%")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if slvt_pct > args.slvt_max:
        sys.exit(f"cell_report: SLVT share {slvt_pct:.1f}% is above {args.slvt_max:.1f}%")


if __name__ == "__main__":
    main()
