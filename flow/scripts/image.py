"""Placed block picture"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    # Read the DEF over the kit's and the macro's LEF views
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.produce_cell_outlines = True
    options.lefdef_config.produce_placement_blockages = True
    options.lefdef_config.produce_routing_blockages = True
    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.zoom_fit()

    # Draw the cells by their M1, the macros by their M4, the blockages and
    # the pins, and leave out the outlines and the supply mesh
    layout = view.active_cellview().layout()
    hidden = {index for index in layout.layer_indexes()
              if re.fullmatch(r"OUTLINE|M[235-9]|V\d|Pad", layout.get_info(index).name)}
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        if properties.layer_index() in hidden:
            properties.visible = False
            view.set_layer_properties(iterator, properties)
        iterator.next()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.png, args.width, height)
    print(f"wrote {args.png} ({args.width} x {height})")


if __name__ == "__main__":
    sys.exit(main())
