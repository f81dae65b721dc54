#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_table.py : pin order tables of each level from its DEF
# -----------------------------------------------------------------------------
import argparse
import csv
import io
import os
import re
import sys

SIDES = ("N", "E", "S", "W")
SIDE_NAMES = {"N": "north", "E": "east", "S": "south", "W": "west"}
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
BIT = re.compile(r"(.+)\[(\d+)\]")

# DEF orientation as a transform of a shape offset
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "W":  lambda x, y: (-y, x),
    "S":  lambda x, y: (-x, -y),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# DEF reading
# -----------------------------------------------------------------------------
def read_def(path):
    try:
        handle = open(path, encoding="utf-8", errors="replace")
    except OSError as error:
        raise DefError(f"cannot read the DEF: {error.strerror}") from None

    design = None
    units = None
    die = None
    declared = None
    statements = []
    with handle:
        in_pins = False
        pending = ""
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not in_pins:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                    if not match:
                        raise DefError(f"line {number}: unparsed UNITS: {text}")
                    units = int(match.group(1))
                elif text.startswith("DIEAREA"):
                    die = die_box(text, number)
                elif re.fullmatch(r"PINS \d+ ;", text):
                    declared = int(text.split()[1])
                    in_pins = True
                continue
            if text == "END PINS":
                break
            pending += " " + text
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                if statement.strip():
                    statements.append((number, statement.split()))
        else:
            if in_pins:
                raise DefError("the PINS section has no END PINS")

    if design is None:
        raise DefError("no DESIGN statement")
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS statement")
    if die is None:
        raise DefError("no DIEAREA statement")
    if declared is None:
        raise DefError("no PINS section")
    if len(statements) != declared:
        raise DefError(f"PINS declares {declared} pins, the section holds {len(statements)}")

    pins = []
    for number, tokens in statements:
        try:
            pins.append(parse_pin(tokens, number))
        except IndexError:
            raise DefError(f"line {number}: pin statement ends early: {' '.join(tokens[:6])}") from None
    return {"design": design, "units": units, "die": die, "pins": pins}


def die_box(text, number):
    values = [int(value) for value in re.findall(r"-?\d+", text)]
    if len(values) < 4 or len(values) % 2:
        raise DefError(f"line {number}: unparsed DIEAREA: {text}")
    xs = values[0::2]
    ys = values[1::2]
    return (min(xs), min(ys), max(xs), max(ys))


def point(tokens, index, number):
    try:
        if tokens[index] != "(" or tokens[index + 3] != ")":
            raise ValueError
        return int(tokens[index + 1]), int(tokens[index + 2]), index + 4
    except (IndexError, ValueError):
        raise DefError(f"line {number}: expected a point at '{' '.join(tokens[index:index + 4])}'") from None


def parse_pin(tokens, number):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"line {number}: unparsed pin statement: {' '.join(tokens[:6])}")
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": [], "placement": None}
    index = 2
    while index < len(tokens):
        if tokens[index] != "+":
            raise DefError(f"line {number}: pin {pin['name']}: unparsed token '{tokens[index]}'")
        keyword = tokens[index + 1] if index + 1 < len(tokens) else ""
        index += 2
        if keyword in ("NET", "MASK", "SPACING", "DESIGNRULEWIDTH", "GROUNDSENSITIVITY", "SUPPLYSENSITIVITY"):
            index += 1
        elif keyword == "DIRECTION":
            pin["direction"] = tokens[index]
            index += 1
        elif keyword == "USE":
            pin["use"] = tokens[index]
            index += 1
        elif keyword in ("SPECIAL", "PORT"):
            pass
        elif keyword == "LAYER":
            layer = tokens[index]
            index += 1
            while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            x0, y0, index = point(tokens, index, number)
            x1, y1, index = point(tokens, index, number)
            pin["shapes"].append((layer, x0, y0, x1, y1))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if pin["placement"] is not None:
                raise DefError(f"line {number}: pin {pin['name']} has more than one placement")
            x, y, index = point(tokens, index, number)
            orientation = tokens[index] if index < len(tokens) else ""
            if orientation not in ORIENTATIONS:
                raise DefError(f"line {number}: pin {pin['name']}: unknown orientation '{orientation}'")
            pin["placement"] = (x, y, orientation)
            index += 1
        else:
            raise DefError(f"line {number}: pin {pin['name']}: unsupported keyword '{keyword}'")
    if pin["direction"] not in DIRECTIONS:
        raise DefError(f"line {number}: pin {pin['name']} has no known direction")
    return pin


# -----------------------------------------------------------------------------
# Sides and positions
# -----------------------------------------------------------------------------
def locate(pin, die, units):
    if pin["placement"] is None:
        raise DefError(f"pin {pin['name']} is not placed")
    if len(pin["shapes"]) != 1:
        raise DefError(f"pin {pin['name']} has {len(pin['shapes'])} shapes, the table takes one")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    x, y, orientation = pin["placement"]
    corners = [ORIENTATIONS[orientation](cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
    left = x + min(corner[0] for corner in corners)
    right = x + max(corner[0] for corner in corners)
    bottom = y + min(corner[1] for corner in corners)
    top = y + max(corner[1] for corner in corners)

    sides = []
    if top == die[3]:
        sides.append("N")
    if right == die[2]:
        sides.append("E")
    if bottom == die[1]:
        sides.append("S")
    if left == die[0]:
        sides.append("W")
    if len(sides) != 1:
        where = "on no edge of the die" if not sides else "on a corner of the die"
        raise DefError(f"pin {pin['name']} at ({left / units:.3f}, {bottom / units:.3f}) is {where}")
    side = sides[0]
    centre_x = (left + right) / 2 / units
    centre_y = (bottom + top) / 2 / units
    return {
        "name": pin["name"],
        "side": side,
        "layer": layer,
        "x": centre_x,
        "y": centre_y,
        "position": centre_x if side in ("N", "S") else centre_y,
        "direction": DIRECTIONS[pin["direction"]],
    }


def order(design):
    die = design["die"]
    units = design["units"]
    signals = [locate(pin, die, units) for pin in design["pins"] if pin["use"] not in ("POWER", "GROUND")]
    if not signals:
        raise DefError("no signal pins")
    signals.sort(key=lambda pin: (SIDES.index(pin["side"]), pin["position"], pin["name"]))
    return signals


def supplies(design):
    rows = []
    for pin in design["pins"]:
        if pin["use"] in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in pin["shapes"]})
            if not layers:
                raise DefError(f"supply pin {pin['name']} has no shapes")
            rows.append((pin["name"], pin["use"].lower(), "/".join(layers), len(pin["shapes"])))
    return rows


# -----------------------------------------------------------------------------
# Bus groups
# -----------------------------------------------------------------------------
def groups(signals):
    result = []
    for pin in signals:
        match = BIT.fullmatch(pin["name"])
        bus = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        last = result[-1] if result else None
        if (last and bus[1] is not None and last["bus"] == bus[0] and last["side"] == pin["side"]
                and last["layer"] == pin["layer"] and last["direction"] == pin["direction"]):
            step = bus[1] - last["bits"][-1]
            if abs(step) == 1 and (len(last["bits"]) == 1 or step == last["bits"][-1] - last["bits"][-2]):
                last["bits"].append(bus[1])
                last["positions"].append(pin["position"])
                continue
        result.append({"bus": bus[0], "bits": [] if bus[1] is None else [bus[1]], "side": pin["side"],
                       "layer": pin["layer"], "direction": pin["direction"], "positions": [pin["position"]]})
    return result


def group_row(group):
    bits = group["bits"]
    positions = group["positions"]
    if not bits:
        name = group["bus"]
    elif len(bits) == 1:
        name = f"{group['bus']}[{bits[0]}]"
    else:
        name = f"{group['bus']}[{bits[0]}:{bits[-1]}]"
    if len(positions) == 1:
        position = f"{positions[0]:.3f}"
        pitch = ""
    else:
        position = f"{positions[0]:.3f} to {positions[-1]:.3f}"
        steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        pitch = f"{min(steps):.3f}" if len(steps) == 1 else f"{min(steps):.3f} to {max(steps):.3f}"
    return [f"``{name}``", str(len(positions)), group["side"], group["layer"], position, pitch, group["direction"]]


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def side_rows(signals):
    rows = []
    for side in SIDES:
        pins = [pin for pin in signals if pin["side"] == side]
        if not pins:
            continue
        layers = ", ".join(sorted({pin["layer"] for pin in pins}))
        rows.append([SIDE_NAMES[side], str(len(pins)), layers,
                     f"{pins[0]['position']:.3f}", f"{pins[-1]['position']:.3f}"])
    return rows


def rst_text(level, source, csv_name, design, signals, supply_rows):
    die = design["die"]
    units = design["units"]
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    table_rows = [group_row(group) for group in groups(signals)]
    lines = [
        f".. Generated by flow/pin_table.py from {source}. Do not edit by hand.",
        "",
        f"``{level}`` is {width:.3f} x {height:.3f} um and has {len(signals):,} signal pins, read from",
        f"``{source}``. The pins on each side are given in the following table. Positions are",
        "pin centres in um, measured from the west edge on the north and south sides and from the south",
        "edge on the east and west sides.",
        "",
        simple_table(["Side", "Pins", "Layers", "First (um)", "Last (um)"], side_rows(signals)),
        "",
        "The pin order is given in the following table, side by side (north, east, south, west) and along",
        "each side from the lower coordinate up. A bus range lists its bits in that order and groups",
        "neighbouring pins of one bus on one side, layer and direction. The position of every pin is in",
        f"``{csv_name}``.",
        "",
        simple_table(["Pins", "Count", "Side", "Layer", "Position (um)", "Pitch (um)", "Direction"], table_rows),
        "",
        "The supply pins are given in the following table.",
        "",
        simple_table(["Net", "Use", "Layer", "Shapes"], [list(map(str, row)) for row in supply_rows]),
        "",
    ]
    return "\n".join(lines)


def csv_text(source, signals):
    buffer = io.StringIO()
    buffer.write(f"# Generated by flow/pin_table.py from {source}. Do not edit by hand.\n")
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(["order", "pin", "side", "layer", "position_um", "x_um", "y_um", "direction"])
    for index, pin in enumerate(signals, 1):
        writer.writerow([index, pin["name"], pin["side"], pin["layer"], f"{pin['position']:.3f}",
                         f"{pin['x']:.3f}", f"{pin['y']:.3f}", pin["direction"]])
    return buffer.getvalue()


def print_order(level, signals):
    print(f"PINS {level}: {len(signals)} signal pins, "
          + ", ".join(f"{sum(pin['side'] == side for pin in signals)} {SIDE_NAMES[side]}" for side in SIDES))
    for row in (group_row(group) for group in groups(signals)):
        name, count, side, layer, position, pitch, direction = row
        print(f"  {name.strip('`'):<24} {count:>4} {side} {layer:<3} {position:<20} {pitch:<14} {direction}")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Pin order tables of each level from its DEF.")
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DEF", help="level name and its DEF")
    parser.add_argument("--out-dir", required=True, help="folder for pins_LEVEL.rst and pins_LEVEL.csv")
    arguments = parser.parse_args()

    outputs = []
    failed = False
    for entry in arguments.levels:
        level, separator, path = entry.partition("=")
        if not separator or not level or not path:
            print(f"PIN-TABLE-ERROR {entry}: expected LEVEL=DEF", file=sys.stderr)
            failed = True
            continue
        try:
            design = read_def(path)
            if design["design"] != level:
                raise DefError(f"the DEF holds design {design['design']}, not {level}")
            signals = order(design)
            supply_rows = supplies(design)
        except DefError as error:
            print(f"PIN-TABLE-ERROR {path}: {error}", file=sys.stderr)
            failed = True
            continue
        outputs.append((level, path, design, signals, supply_rows))
    if failed:
        print("PIN-TABLE FAIL: no table written", file=sys.stderr)
        return 1

    os.makedirs(arguments.out_dir, exist_ok=True)
    for level, path, design, signals, supply_rows in outputs:
        csv_name = os.path.join(arguments.out_dir, f"pins_{level}.csv")
        with open(os.path.join(arguments.out_dir, f"pins_{level}.rst"), "w", encoding="utf-8") as handle:
            handle.write(rst_text(level, path, csv_name, design, signals, supply_rows))
        with open(os.path.join(arguments.out_dir, f"pins_{level}.csv"), "w", encoding="utf-8") as handle:
            handle.write(csv_text(path, signals))
        print_order(level, signals)
    print(f"PIN-TABLE PASS: {len(outputs)} levels written to {arguments.out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
