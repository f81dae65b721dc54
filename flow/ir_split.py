#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_split.py : static IR drop split by layer along the worst path
# -----------------------------------------------------------------------------
"""Split the IR check's worst drop into its layers.

The check writes, for each supply net, the current in every resistor of its
grid model (NET.current.csv, amperes, without a sign) and the voltage at every
instance (NET.voltage.csv). Each resistor is given a value here from the
check's sheet and cut resistances (its NET.tcl), the strap widths of the grid
and the cut counts of the via arrays in the layout's DEF. From an instance's
worst node the path is followed upstream, always along the edge that carries
the most current, until it reaches a feed point. The drops of its resistors
are summed by layer. The sum is compared with the voltage that the check gives
for that instance. The check splits a via array into several resistors whose
cuts are not in its files, so an array is taken here as one resistor of all
its cuts and the path's sum comes out low: the rest is printed as unresolved.
A path that comes out more than 10% above the check, or explains less than
60% of it, fails the run, because then its resistances are not the check's.
"""
import argparse
import collections
import csv
import heapq
import math
import re
import sys


def fail(message):
    print(f"ir_split: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_check_script(path):
    text = open(path).read()
    ohms = re.search(r'set ::so::ohms \[list ([^\]]*)\]', text)
    volts = re.search(r'set ::so::volts "([0-9.eE+-]+)"', text)
    sources = re.findall(r'\[list "(M\d)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', text)
    if not ohms or not volts or not sources:
        fail(f"{path}: resistances, voltage or sources not found")
    items = re.findall(r'"([^"]*)"', ohms.group(1))
    table = {items[index]: float(items[index + 1]) for index in range(0, len(items), 2)}
    boxes = [(layer, *(int(value) / 1000.0 for value in box)) for layer, *box in sources]
    return table, float(volts.group(1)), boxes


def read_def(path, net):
    """Straps by layer and cut counts by via layer, of one special net."""
    widths = collections.defaultdict(collections.Counter)
    straps = collections.defaultdict(list)
    cuts = {}
    section = None
    current_net = None
    units = 1000.0
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("UNITS DISTANCE MICRONS"):
            units = float(stripped.split()[3])
        elif stripped.startswith("VIAS "):
            section = "vias"
        elif stripped.startswith("SPECIALNETS "):
            section = "special"
        elif stripped.startswith("END "):
            section = None
        elif section == "vias" and stripped.startswith("- "):
            name = stripped.split()[1]
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", stripped)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", stripped)
            if layers and rowcol:
                cuts[name] = (layers.group(2), int(rowcol.group(1)) * int(rowcol.group(2)))
            else:
                count = collections.Counter(re.findall(r"\+ RECT (V\d)", stripped))
                if count:
                    cuts[name] = count.most_common(1)[0]
        elif section == "special":
            if stripped.startswith("- "):
                current_net = stripped.split()[1]
            if current_net != net:
                continue
            for layer, width, xa, ya, xb, yb in re.findall(
                    r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", stripped):
                if int(width) == 0:
                    continue
                widths[layer][int(width) / units] += 1
                xb = xa if xb == "*" else xb
                yb = ya if yb == "*" else yb
                straps[layer].append((int(width) / units, int(xa) / units, int(ya) / units,
                                      int(xb) / units, int(yb) / units))
    if not widths:
        fail(f"{path}: no special wires of {net}")
    return {layer: count.most_common(1)[0][0] for layer, count in widths.items()}, straps, cuts


def instance_box(def_file, lef_file, instance):
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", open(lef_file).read())
    if not size:
        fail(f"{lef_file}: no SIZE")
    units = 1000.0
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        found = re.match(rf"\s*- {re.escape(instance)} \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if found:
            x, y = int(found.group(1)) / units, int(found.group(2)) / units
            width, height = float(size.group(1)), float(size.group(2))
            if found.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            return x, y, x + width, y + height
    fail(f"{instance} not placed in {def_file}")


def via_cuts(cuts):
    """Most common cut count of each via layer's arrays."""
    by_layer = collections.defaultdict(collections.Counter)
    for layer, count in cuts.values():
        by_layer[layer][count] += 1
    return {layer: count.most_common(1)[0][0] for layer, count in by_layer.items()}


def cheapest_path(start, edges, is_source, resistance):
    """Path to a feed point with the least sum of |I| R, and its drop by layer.

    Every feed point is at the supply voltage, and along a path that follows
    the current upstream the drops add up to the node's drop, so no path has
    a smaller sum: the cheapest path is the worst node's real path.
    """
    best = {start: 0.0}
    back = {}
    heap = [(0.0, start)]
    while heap:
        cost, node = heapq.heappop(heap)
        if cost > best.get(node, math.inf):
            continue
        if is_source(node):
            path = collections.OrderedDict()
            while node != start:
                previous, key, drop = back[node]
                path[key] = path.get(key, 0.0) + drop
                node = previous
            return cost, path
        for other, current in edges[node]:
            key, value = resistance(node, other)
            step = cost + current * value
            if step < best.get(other, math.inf):
                best[other] = step
                back[other] = (node, key, current * value)
                heapq.heappush(heap, (step, other))
    fail(f"no feed point reached from {start}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir-dir", required=True, help="the check's ir folder")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--instance", required=True, help="instance whose worst node starts the path")
    parser.add_argument("--pin-width", type=float, required=True,
                        help="width of the instance's supply pin straps, um")
    parser.add_argument("--pin-layer", default="M6")
    parser.add_argument("--lef", required=True, help="abstract of the instance's master")
    args = parser.parse_args()

    ohms, volts, sources = read_check_script(f"{args.ir_dir}/{args.net}.tcl")
    widths, straps, cuts = read_def(args.def_file, args.net)
    widths[args.pin_layer + "_pin"] = args.pin_width
    cut_counts = via_cuts(cuts)

    # Width of the strap under a segment, else the layer's usual width
    def strap_width(layer, node0, node1, usual):
        if layer + "_pin" in widths and usual == widths[layer + "_pin"]:
            return usual
        best = None
        for width, xa, ya, xb, yb in straps.get(layer, ()):
            half = width / 2.0
            inside = all(min(xa, xb) - half - 1e-3 <= node[1] <= max(xa, xb) + half + 1e-3
                         and min(ya, yb) - half - 1e-3 <= node[2] <= max(ya, yb) + half + 1e-3
                         for node in (node0, node1))
            if inside and (best is None or width > best):
                best = width
        return usual if best is None else best

    # Grid model
    edges = collections.defaultdict(list)
    with open(f"{args.ir_dir}/{args.net}.current.csv") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if not header or header[-1] != "Current":
            fail("current file without its header")
        for row in reader:
            if len(row) != 7:
                fail(f"unparsed line in current file: {row}")
            node0 = (row[0], float(row[1]), float(row[2]))
            node1 = (row[3], float(row[4]), float(row[5]))
            current = float(row[6])
            # Only the grid from the pins up: the rails below carry the
            # top's own cells, and their via arrays are split by the check.
            if min(int(row[0][1:]), int(row[3][1:])) < int(args.pin_layer[1:]):
                continue
            edges[node0].append((node1, current))
            edges[node1].append((node0, current))

    worst = None
    with open(f"{args.ir_dir}/{args.net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            if row["Instance"] == args.instance:
                voltage = float(row["Voltage"])
                worst = voltage if worst is None else min(worst, voltage)
    if worst is None:
        fail(f"{args.instance} not in the voltage file")
    check_drop = abs(volts - worst) if args.net != "VSS" else abs(worst)

    def is_source(node):
        layer, x, y = node
        return any(layer == box[0] and box[1] <= x <= box[3] and box[2] <= y <= box[4] for box in sources)

    def resistance(node0, node1, start_nodes):
        layer0, x0, y0 = node0
        layer1, x1, y1 = node1
        if layer0 != layer1:
            upper = max(int(layer0[1:]), int(layer1[1:]))
            via = f"V{upper - 1}"
            count = cut_counts.get(via)
            if count is None:
                fail(f"no via arrays of {via} in the DEF")
            return via, ohms[via] / count
        length = abs(x1 - x0) + abs(y1 - y0)
        key = layer0
        if layer0 == args.pin_layer and (node0 in start_nodes or node1 in start_nodes):
            key = args.pin_layer + "_pin"
        if key not in widths:
            fail(f"no strap width for {key}")
        return key, ohms[layer0] * length / strap_width(layer0, node0, node1, widths[key])

    # Injection nodes: pin-layer nodes joined only by pin-layer edges, inside
    # the instance's row of nodes that carry its current
    x0, y0, x1, y1 = instance_box(args.def_file, args.lef, args.instance)
    # The check feeds a block's current into the centre of each of its pin
    # shapes, which span the block's width.
    centre_x = (x0 + x1) / 2.0
    candidates = [node for node in edges
                  if node[0] == args.pin_layer and abs(node[1] - centre_x) < 0.01 and y0 <= node[2] <= y1]
    results = []
    for start in candidates:
        total_in = sum(current for _, current in edges[start])
        drop, path = cheapest_path(start, edges, is_source, lambda a, b: resistance(a, b, {start}))
        results.append((drop, start, total_in, path))
    if not results:
        fail("no injection nodes on the pin layer")
    results.sort(key=lambda item: item[0], reverse=True)
    drop, start, total_in, path = results[0]
    gap = (drop - check_drop) / check_drop
    print(f"IR split {args.net} {args.instance}: check {check_drop * 1e3:.2f} mV, "
          f"path {drop * 1e3:.2f} mV from {start[0]} ({start[1]:.3f}, {start[2]:.3f}), "
          f"{total_in * 1e3:.3f} mA in at that node")
    order = sorted(path, key=lambda key: (int(re.sub(r"\D", "", key)[:1] or 0), key), reverse=True)
    print(f"{'segment':<10} {'drop mV':>8} {'share':>6}")
    for key in order:
        print(f"{key:<10} {path[key] * 1e3:8.2f} {path[key] / check_drop * 100:5.1f}%")
    print(f"{'unresolved':<10} {(check_drop - drop) * 1e3:8.2f} {(check_drop - drop) / check_drop * 100:5.1f}%  "
          f"(of the check's {check_drop * 1e3:.2f} mV)")
    print(f"resistances: {', '.join(f'{layer} {value}' for layer, value in ohms.items())}")
    print(f"strap widths um: {', '.join(f'{layer} {value}' for layer, value in sorted(widths.items()))}")
    print(f"cuts per array: {', '.join(f'{layer} {value}' for layer, value in sorted(cut_counts.items()))}")
    if gap > 0.10 or gap < -0.40:
        fail(f"path drop differs from the check's by {gap * 100:+.0f}%")


if __name__ == "__main__":
    main()
