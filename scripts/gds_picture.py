#!/usr/bin/env python3
# Layout picture from a GDS, layers in colour

import argparse
import os

import klayout.db as db
import klayout.lay as lay


# Solid, distinct colours for the metal layers
COLOURS = {
    "M1": 0x3060FF, "M2": 0xE03030, "M3": 0x30C030, "M4": 0xE0A020,
    "M5": 0xB040E0, "M6": 0x20C0C0, "M7": 0xF0F0F0,
}


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS with the kit's layer colours")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--width", type=int, default=1400, help="picture width in pixels")
    parser.add_argument("--show", default="M1,M2,M3,M4,M5,M6,M7",
                        help="comma-separated layers whose drawing is shown, all others hidden")
    args = parser.parse_args()

    for path in (args.gds, args.layers):
        if not os.path.isfile(path):
            raise SystemExit(f"gds_picture: no file {path}")

    # Load the layout with the kit's colours
    print(f"gds_picture: reading {args.gds}")
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    view.max_hier()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Show the drawing of the named layers alone
    shown = {name.strip() for name in args.show.split(",") if name.strip()}
    count = 0
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        words = node.name.split()
        visible = len(words) >= 2 and words[-2] in shown and words[-1] == "drawing"
        node.visible = visible
        if visible and words[-2] in COLOURS:
            node.fill_color = COLOURS[words[-2]]
            node.frame_color = COLOURS[words[-2]]
            node.dither_pattern = 0
            node.width = 0
        count += visible
        layer.next()
    if count == 0:
        raise SystemExit(f"gds_picture: none of the layers {sorted(shown)} is in {args.layers}")

    # Fit the top cell and save at the requested width
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"gds_picture: wrote {args.out}, {args.width} x {height} pixels")


if __name__ == "__main__":
    main()
