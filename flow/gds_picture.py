#!/usr/bin/env python3
# ===========================================================================
# gds_picture.py  Layout picture of a GDS or DEF
# ===========================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

# The merge script beside this one is imported, and leaves no compiled copy
# in the checkout.
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from merge_gds import check_warnings, def_options, mapped, read_logged  # noqa: E402

# Device layers are left out unless asked for, because at block scale they
# hide the wiring.
WIRING = [f"M{level}" for level in range(1, 10)] + [f"V{level}" for level in range(1, 10)]
OUTLINES = ["BOUNDARY", "DIEAREA"]


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS or DEF into a PNG.")
    parser.add_argument("layout_file", metavar="GDS_OR_DEF")
    parser.add_argument("image_file", metavar="PNG")
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lyp", help="layer colours; default: KLayout's own")
    parser.add_argument("--lef", action="append", default=[], help="LEF file for a DEF, the technology LEF first")
    parser.add_argument("--layers", nargs="+", help="LEF names (M5) or numbers (50/0), or 'all'; default: metal, vias and outlines")
    parser.add_argument("--depth", type=int, help="levels of hierarchy drawn in full, the rest as frames; default: all")
    parser.add_argument("--width", type=int, default=1600, help="width in pixels")
    args = parser.parse_args()

    # Layout
    options = def_options(args.lyt, args.lef, "VIA_")
    layout = db.Layout()
    if args.layout_file.endswith((".def", ".def.gz")):
        faults = check_warnings(read_logged(layout, args.layout_file, options))
        for fault in faults:
            print(f"Error: {fault}")
        if faults:
            sys.exit(f"Error: {args.layout_file} was not read whole")
    else:
        layout.read(args.layout_file)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"Error: {args.layout_file} has {len(tops)} top cells")
    top = tops[0]

    # Layers shown
    layer_map = options.lefdef_config.layer_map

    def numbers(name):
        info = db.LayerInfo.from_string(name) if "/" in name else mapped(layer_map, name)
        if info is None:
            sys.exit(f"Error: no layer {name} in the kit's layer map")
        return (info.layer, info.datatype)

    shown = None if args.layers == ["all"] else {numbers(name) for name in args.layers or WIRING + OUTLINES}
    outlines = {numbers(name) for name in OUTLINES}

    # View
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("inst-visible", "false" if args.depth is None else "true")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    if args.lyp:
        view.load_layer_props(args.lyp)
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        key = (properties.source_layer, properties.source_datatype)
        properties.visible = shown is None or key in shown
        if key in outlines:
            properties.dither_pattern = 1
        node.next()
    view.max_hier_levels = top.hierarchy_levels() if args.depth is None else args.depth
    view.zoom_fit()

    # Image
    box = top.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    view.save_image_with_options(args.image_file, args.width, height, 0, 2, 0, box.enlarged(box.width() * 0.01), False)
    print(f"picture: {args.image_file}, {args.width} x {height} px, {top.name} {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
