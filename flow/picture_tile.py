# -----------------------------------------------------------------------------
# picture_tile.py : small floorplan picture of the tile for the README
# -----------------------------------------------------------------------------
import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# Pin groups, first match wins
PIN_GROUPS = [
    ("acc ports", r"^acc\d_", 0xe67e22),
    ("drain", r"^drn_", 0x8e44ad),
    ("AXI", r"^s_axi_", 0x1690a8),
    ("clock, reset, scan", r".", 0x606060),
]

# Fill colour, frame colour, dither pattern (0 solid, 1 hollow, 5 hatched)
STYLES = {
    "die": (0xf3f3f3, 0x404040, 0),
    "partition": (0xdde4f0, 0x2c3e60, 0),
    "memory": (0x3d5fb0, 0x2c4680, 0),
    "keepout": (0xd62728, 0xd62728, 5),
    "norows": (0xd4d4d4, 0xd4d4d4, 0),
    "backdrop": (0xffffff, 0xffffff, 0),
    "label": (0x202020, 0x202020, 0),
}
DENSITY_COLOURS = [0xc4e0bc, 0x8cc47e, 0x52a046, 0x2c6e22]
DENSITY_LIMITS = [0.05, 0.2, 0.4, 0.6]

# Cells left out of the density
PHYSICAL_CELLS = r"^(FILLER|DECAP|TAPCELL)"

# Partition labels by master, else from the instance name
PARTITION_LABELS = {"gab_drain": "drain engine"}

# Sizes in um
BIN_UM = 4.0
BAND_UM = 3.0
TEXT_UM = 8.0
MARGIN_UM = 20.0
PAD_UM = 1.5


def fail(message):
    sys.exit(f"picture_tile: {message}")


# -----------------------------------------------------------------------------
# LEF and DEF reading
# -----------------------------------------------------------------------------
def read_lef_sizes(paths):
    # Size of every macro and site, and the names of the blocks among them
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        try:
            lef = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        with lef:
            for line in lef:
                words = line.split()
                if len(words) == 2 and words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                elif macro and len(words) >= 2 and words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK":
                    blocks.add(macro)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    if not sizes:
        fail("no macro sizes read from the LEF files")
    return sizes, blocks


def statements(text):
    # One DEF statement at a time, as its words, up to the closing ';'.
    # Section ends carry no ';'.
    words = []
    for line in text:
        line_words = line.split()
        if not words and line_words[:1] == ["END"]:
            yield line_words
            continue
        words.extend(line_words)
        if words and words[-1] == ";":
            yield words
            words = []
    if words:
        yield words


def placed_at(words):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            index = words.index(status)
            return int(words[index + 2]), int(words[index + 3]), words[index + 5]
    return None


def read_def(path, want_pins=True):
    design = {"components": [], "pins": [], "blockages": [], "rows": []}
    section = None
    try:
        text = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with text:
        for words in statements(text):
            head = words[0]
            if section is None:
                if head == "DESIGN":
                    design["name"] = words[1]
                elif head == "UNITS":
                    design["units"] = int(words[3])
                elif head == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif head == "ROW" and "DO" in words:
                    index = words.index("DO")
                    design["rows"].append((words[2], int(words[3]), int(words[4]), int(words[index + 1]),
                                           int(words[index + 3]), int(words[index + 5]), int(words[index + 6])))
                elif head in ("COMPONENTS", "PINS", "BLOCKAGES"):
                    section = head
                elif head in ("SPECIALNETS", "NETS") or (head == "END" and words[1] == "DESIGN"):
                    break
                continue
            if head == "END":
                section = None
                continue
            if section == "COMPONENTS":
                place = placed_at(words)
                if place:
                    design["components"].append((words[1], words[2]) + place)
            elif section == "PINS" and want_pins and "SPECIAL" not in words:
                place = placed_at(words)
                if place and "LAYER" in words:
                    design["pins"].append((words[1].replace("\\", ""), place[0], place[1]))
            elif section == "BLOCKAGES":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if "RECT" in words and len(numbers) >= 4:
                    kind = words[words.index("LAYER") + 1] if "LAYER" in words else "PLACEMENT"
                    design["blockages"].append((kind, tuple(numbers[-4:])))
    for key in ("name", "units", "die"):
        if key not in design:
            fail(f"no {key} read from {path}")
    return design


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------
ORIENTATIONS = {
    "N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
    "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M45, "FE": db.DTrans.M135,
}


def placement(x, y, orientation, width, height):
    # DEF places the lower left corner of the turned outline
    turn = db.DTrans(ORIENTATIONS[orientation])
    corner = (turn * db.DBox(0, 0, width, height)).p1
    return db.DTrans(db.DVector(x - corner.x, y - corner.y)) * turn


def text_region(layout, string, x, y, height, vertical=False, centre=True):
    generator = db.TextGenerator.default_generator()
    region = generator.text(string, layout.dbu, 1.0)
    size = region.bbox()
    scale = height / (size.height() * layout.dbu)
    region = region.transformed(db.ICplxTrans(scale, 0, False, 0, 0))
    size = region.bbox()
    shift = db.Vector(-size.center().x, -size.center().y) if centre else db.Vector(-size.left, -size.center().y)
    region = region.moved(shift)
    if vertical:
        region = region.transformed(db.ICplxTrans(1.0, 90, False, 0, 0))
    return region.moved(db.Vector(round(x / layout.dbu), round(y / layout.dbu)))


# -----------------------------------------------------------------------------
# Picture
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the tile's final DEF")
    parser.add_argument("--partition-def", nargs="+", required=True, help="each partition's final DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=640)
    args = parser.parse_args()

    sizes, block_masters = read_lef_sizes(args.lef)
    tile = read_def(args.def_file)
    scale = 1.0 / tile["units"]
    partitions = {}
    for path in args.partition_def:
        design = read_def(path, want_pins=False)
        memories = [item for item in design["components"] if item[1] in block_masters]
        partitions[design["name"]] = (design, memories)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(
        ["die", "norows", "partition", "memory", "keepout", "backdrop", "label"]
        + [f"density{level}" for level in range(len(DENSITY_COLOURS))]
        + [f"pins{index}" for index in range(len(PIN_GROUPS))])}

    def add(layer, box):
        top.shapes(layers[layer]).insert(box)

    die = db.DBox(*(value * scale for value in tile["die"]))
    add("die", die)

    # Partitions and their memories
    blocks = []
    for name, master, x, y, orientation in tile["components"]:
        if master not in partitions:
            continue
        if master not in sizes:
            fail(f"no LEF size for partition {master}")
        width, height = sizes[master]
        place = placement(x * scale, y * scale, orientation, width, height)
        outline = place * db.DBox(0, 0, width, height)
        blocks.append((name, master, outline))
        add("partition", outline)
        design, memories = partitions[master]
        if not memories:
            fail(f"no memories read from the DEF of {master}")
        for _, memory, mx, my, morientation in memories:
            mwidth, mheight = sizes[memory]
            local = placement(mx / design["units"], my / design["units"], morientation, mwidth, mheight)
            add("memory", place * (local * db.DBox(0, 0, mwidth, mheight)))
    if not blocks:
        fail(f"no partition of {', '.join(partitions)} placed in {args.def_file}")

    # Keep-out
    keepout = db.DBox()
    for kind, rect in tile["blockages"]:
        if kind == "PLACEMENT":
            box = db.DBox(*(value * scale for value in rect))
            add("keepout", box)
            keepout += box
    if keepout.empty():
        fail(f"no placement blockage read from {args.def_file}")

    # Halos and channels, where the rows stop around the partitions
    rows = db.Region()
    for site, x, y, across, up, step_x, step_y in tile["rows"]:
        if site not in sizes:
            fail(f"no LEF size for site {site}")
        width = (across - 1) * step_x * scale + sizes[site][0]
        height = (up - 1) * step_y * scale + sizes[site][1]
        rows.insert(db.DBox(x * scale, y * scale, x * scale + width, y * scale + height).to_itype(layout.dbu))
    if rows.is_empty():
        fail(f"no rows read from {args.def_file}")
    rows.merge()
    norows = db.Region(rows.bbox()) - rows
    for _, _, outline in blocks:
        norows -= db.Region(outline.to_itype(layout.dbu))
    top.shapes(layers["norows"]).insert(norows.merged())

    # Top-level cell density
    columns = int(die.width() / BIN_UM) + 1
    lines = int(die.height() / BIN_UM) + 1
    area = [[0.0] * columns for _ in range(lines)]
    cells = 0
    for name, master, x, y, orientation in tile["components"]:
        if master in partitions or re.match(PHYSICAL_CELLS, master):
            continue
        if master not in sizes:
            fail(f"no LEF size for cell {master}")
        width, height = sizes[master]
        column = int((x * scale + width / 2 - die.left) / BIN_UM)
        line = int((y * scale + height / 2 - die.bottom) / BIN_UM)
        area[min(line, lines - 1)][min(column, columns - 1)] += width * height
        cells += 1
    if cells == 0:
        fail(f"no top-level cells read from {args.def_file}")
    for level in range(len(DENSITY_COLOURS)):
        region = db.Region()
        for row in range(lines):
            for column in range(columns):
                share = area[row][column] / (BIN_UM * BIN_UM)
                upper = DENSITY_LIMITS[level + 1] if level + 1 < len(DENSITY_LIMITS) else 1e9
                if DENSITY_LIMITS[level] <= share < upper:
                    box = db.DBox(die.left + column * BIN_UM, die.bottom + row * BIN_UM,
                                  die.left + (column + 1) * BIN_UM, die.bottom + (row + 1) * BIN_UM) & die
                    region.insert(box.to_itype(layout.dbu))
        top.shapes(layers[f"density{level}"]).insert(region.merged())

    # Pin sides
    sides = {}
    for pin, x, y in tile["pins"]:
        x, y = x * scale, y * scale
        distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        side = min(distances, key=distances.get)
        group = next(index for index, (_, pattern, _) in enumerate(PIN_GROUPS) if re.match(pattern, pin))
        along = x if side in ("north", "south") else y
        low, high, count = sides.get((group, side), (along, along, 0))
        sides[(group, side)] = (min(low, along), max(high, along), count + 1)
    if not sides:
        fail(f"no signal pins read from {args.def_file}")
    labels = []
    for group, (text, _, _) in enumerate(PIN_GROUPS):
        spans = {side: span for (index, side), span in sides.items() if index == group}
        if not spans:
            continue
        for side, (low, high, _) in spans.items():
            low, high = low - PAD_UM, high + PAD_UM
            band = {
                "north": db.DBox(low, die.top, high, die.top + BAND_UM),
                "south": db.DBox(low, die.bottom - BAND_UM, high, die.bottom),
                "east": db.DBox(die.right, low, die.right + BAND_UM, high),
                "west": db.DBox(die.left - BAND_UM, low, die.left, high),
            }[side]
            add(f"pins{group}", band)
        side, (low, high, _) = max(spans.items(), key=lambda item: item[1][2])
        length = 0.85 * TEXT_UM * len(text)
        extent = (die.left, die.right) if side in ("north", "south") else (die.bottom, die.top)
        middle = min(max((low + high) / 2, extent[0] + length / 2), extent[1] - length / 2)
        offset = BAND_UM + 1.0 + TEXT_UM / 2
        labels.append({
            "north": (text, middle, die.top + offset, False, True),
            "south": (text, middle, die.bottom - offset, False, True),
            "east": (text, die.right + offset, middle, True, True),
            "west": (text, die.left - offset, middle, True, True),
        }[side])

    # Labels of the partitions and the keep-out
    for name, master, outline in blocks:
        text = PARTITION_LABELS.get(master, re.sub(r"(\d+)$", r" \1", re.sub(r"^u_", "", name)))
        labels.append((text, outline.center().x, outline.center().y, False, True))
    labels.append(("keep-out", keepout.right + 2.0, keepout.center().y, False, False))

    for text, x, y, vertical, centre in labels:
        region = text_region(layout, text, x, y, TEXT_UM, vertical, centre)
        top.shapes(layers["label"]).insert(region)
        top.shapes(layers["backdrop"]).insert(region.bbox().enlarged(round(1.0 / layout.dbu)))

    # Legend below the south-west corner
    x = die.left
    y = die.bottom - BAND_UM - 1.0 - TEXT_UM
    legend = [(["memory"], "memory"),
              ([f"density{level}" for level in range(len(DENSITY_COLOURS))], "top cells"),
              (["norows"], "no rows")]
    for swatches, text in legend:
        for swatch in swatches:
            add(swatch, db.DBox(x, y, x + TEXT_UM, y + TEXT_UM))
            x += TEXT_UM
        region = text_region(layout, text, x + 3.0, y + TEXT_UM / 2, TEXT_UM, centre=False)
        top.shapes(layers["label"]).insert(region)
        x = region.bbox().right * layout.dbu + 2 * TEXT_UM

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    order = (["die", "norows"] + [f"density{level}" for level in range(len(DENSITY_COLOURS))]
             + ["partition", "memory", "keepout"] + [f"pins{index}" for index in range(len(PIN_GROUPS))]
             + ["backdrop", "label"])
    for name in order:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layers[name])
        properties.source = f"{info.layer}/{info.datatype}"
        if name.startswith("density"):
            colour = DENSITY_COLOURS[int(name[7:])]
            frame, dither = colour, 0
        elif name.startswith("pins"):
            colour = PIN_GROUPS[int(name[4:])][2]
            frame, dither = colour, 0
        else:
            colour, frame, dither = STYLES[name]
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)

    box = top.dbbox().enlarged(db.DVector(MARGIN_UM / 4, MARGIN_UM / 4))
    box = box + die.enlarged(db.DVector(MARGIN_UM, MARGIN_UM))
    height = max(1, round(args.width * box.height() / box.width()))
    view.max_hier()
    view.zoom_box(box)
    view.save_image_with_options(args.png, args.width, height, 0, 3, 0, box, False)
    mark_generated(args.png)
    print(f"picture_tile: {args.png} ({args.width} x {height}), {len(blocks)} partitions, {cells} top cells")


def mark_generated(path):
    # PNG text chunk after the header naming the generator
    with open(path, "rb") as png:
        data = png.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        fail(f"{path} is not a PNG")
    header_end = 8 + 8 + struct.unpack(">I", data[8:12])[0] + 4
    body = b"Comment\x00Generated by flow/picture_tile.py (make picture-readme)"
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as png:
        png.write(data[:header_end] + chunk + data[header_end:])


if __name__ == "__main__":
    main()
