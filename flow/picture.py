# -----------------------------------------------------------------------------
# picture.py : small PNG of a placed level with KLayout
# -----------------------------------------------------------------------------
import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# Layer colours: cell outlines, memory obstructions, straps and pins
COLOURS = {
    "OUTLINE": (0xa0a0a0, 1),
    "M4.OBS": (0x4060c0, 0),
    "M5": (0xe04040, 1),
    "M6": (0xa040e0, 1),
    "M6.PIN": (0xa040e0, 1),
    "M8": (0xe0a040, 1),
    "M9": (0x40a0a0, 1),
    "M4.PIN": (0x000000, 0),
    "M5.PIN": (0x000000, 0),
    "PLACEMENT_BLK": (0xe02020, 0),
}
GRID_LAYERS = ("M5", "M6", "M6.PIN", "M8", "M9")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=400)
    parser.add_argument("--no-grid", action="store_true", help="leave out the supply straps")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    # KLayout looks for relative LEF paths beside the DEF
    options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 1
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.cell_outline_layer = "OUTLINE"
    options.lefdef_config.produce_labels = False
    options.lefdef_config.produce_lef_labels = False
    options.lefdef_config.produce_lef_pins = False
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.def_file, options, True)
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None or top.bbox().empty():
        sys.exit(f"picture: nothing read from {args.def_file}")
    top.flatten(-1, True)

    # Layers shown
    iterator = view.begin_layers()
    while not iterator.at_end():
        index = iterator.current().layer_index()
        properties = iterator.current().dup()
        name = layout.get_info(index).name if index >= 0 else ""
        if name in COLOURS and not (args.no_grid and name in GRID_LAYERS):
            colour, dither = COLOURS[name]
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = dither
            properties.visible = True
        else:
            properties.visible = False
        view.set_layer_properties(iterator, properties)
        iterator.next()

    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"picture: {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    main()
