#!/usr/bin/env python3
import argparse
import pathlib

import klayout.db as db
import klayout.lay as lay

# Cell outlines, macros and the upper layers; M1 to M3 would hide the placement
SHOWN = {"M4": "#e0c000", "M5": "#ff6000", "M6": "#c040c0", "M7": "#00a0a0", "M8": "#808080", "M9": "#404040"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("png", type=pathlib.Path)
    parser.add_argument("lefs", nargs="+")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lefs
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.read_lef_with_def = False

    view = lay.LayoutView()
    view.load_layout(str(args.def_file), options, True)
    view.max_hier()
    view.clear_layers()
    layout = view.active_cellview().layout()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name.split(".")[0] if info.name else str(info)
        props = lay.LayerPropertiesNode()
        props.source_layer_index = index
        props.source_cellview = 0
        if name == "OUTLINE":
            props.frame_color = 0x000000
            props.fill_color = 0x6080ff
            props.dither_pattern = 2
        elif name in SHOWN:
            color = int(SHOWN[name][1:], 16)
            props.frame_color = color
            props.fill_color = color
            props.dither_pattern = 5
        else:
            continue
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    args.png.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(args.png), args.width, height)


if __name__ == "__main__":
    main()
