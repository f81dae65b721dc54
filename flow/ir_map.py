#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_map.py : picture of the IR check's drop at each instance
# -----------------------------------------------------------------------------
"""Draw the static drop that the IR check reports at each instance.

Each instance of NET.voltage.csv is a point at its supply pin, and a hardened
block is a box in its outline, coloured by the one voltage that the check
gives for it. The colour runs from green at no drop through yellow to red at
the limit, and is magenta above it. A missing or unparsed input fails.
"""
import argparse
import csv
import re
import struct
import sys
import zlib


def fail(message):
    print(f"ir_map: error: {message}", file=sys.stderr)
    sys.exit(1)


def colour(drop, limit):
    if drop > limit:
        return (200, 0, 200)
    share = max(0.0, drop / limit)
    if share < 0.5:
        return (int(510 * share), 170, 0)
    return (255, int(170 * (2.0 - 2.0 * share)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row * width:(row + 1) * width] for value in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def read_blocks(def_file, lef_files):
    sizes = {}
    for lef in lef_files:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([0-9.]+) BY ([0-9.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    units = None
    die = None
    blocks = {}
    for line in open(def_file):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[2] / units, numbers[3] / units
        else:
            found = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", line)
            if found and found.group(2) in sizes:
                width, height = sizes[found.group(2)]
                x, y = int(found.group(3)) / units, int(found.group(4)) / units
                blocks[found.group(1).replace("\\", "")] = (x, y, x + width, y + height)
    if units is None or die is None:
        fail(f"{def_file}: no UNITS or DIEAREA")
    return die, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--voltage", required=True, help="the check's NET.voltage.csv")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the hardened blocks")
    parser.add_argument("--supply", type=float, required=True, help="the net's voltage, 0 for ground")
    parser.add_argument("--limit-mv", type=float, required=True)
    parser.add_argument("--um-per-pixel", type=float, default=0.8)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    (die_x, die_y), blocks = read_blocks(args.def_file, args.lef)
    scale = args.um_per_pixel
    width, height = int(die_x / scale) + 1, int(die_y / scale) + 1
    pixels = [(235, 235, 235)] * (width * height)
    drops = {}
    worst = (0.0, "")
    with open(args.voltage) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{args.voltage}: unexpected header {reader.fieldnames}")
        for row in reader:
            try:
                drop = abs(args.supply - float(row["Voltage"])) * 1e3
                x, y = float(row["X location"]), float(row["Y location"])
            except ValueError:
                fail(f"{args.voltage}: unparsed line {row}")
            name = row["Instance"]
            drops[name] = max(drop, drops.get(name, 0.0))
            worst = max(worst, (drop, name))
            if name not in blocks:
                column, line = int(x / scale), height - 1 - int(y / scale)
                if 0 <= column < width and 0 <= line < height:
                    pixels[line * width + column] = colour(drop, args.limit_mv)
    if not drops:
        fail(f"{args.voltage}: no instances")
    for name, (x0, y0, x1, y1) in blocks.items():
        if name not in drops:
            fail(f"block {name} has no voltage in {args.voltage}")
        fill = colour(drops[name], args.limit_mv)
        for line in range(height - 1 - int(y1 / scale), height - int(y0 / scale)):
            for column in range(int(x0 / scale), int(x1 / scale) + 1):
                edge = line in (height - 1 - int(y1 / scale), height - 1 - int(y0 / scale)) or \
                    column in (int(x0 / scale), int(x1 / scale))
                pixels[line * width + column] = (40, 40, 40) if edge else fill
    write_png(args.png, pixels, width, height)
    print(f"IR map {args.png}: worst {worst[0]:.2f} mV at {worst[1]}, limit {args.limit_mv:.1f} mV; "
          + ", ".join(f"{name} {drops[name]:.2f} mV" for name in sorted(blocks)))


if __name__ == "__main__":
    main()
